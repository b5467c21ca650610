Tracker slice ports
===================

The tracker slice ``rnf_slice`` is hardened once and placed eight times
(``u_slice0`` to ``u_slice7``). Slice *k* owns the lines whose slice hash is *k*.
The slice has no parameter and does not know its own number: the top adds the
slice number to TxnIDs on the way out and routes by it on the way in.

Every slice input and output is registered inside the slice next to its pin,
so the top's wires between slices and bands have most of a cycle. Every slice
output is credited: the top keeps a staging queue per slice and channel, and
the slice sends only while it holds a credit of that queue. The top never
back-pressures a slice input except through the credits below, so no ready
signal crosses the die.

Conventions are those of the engine interface. A ``_valid`` is a one-cycle
pulse that carries one item; a ``credit_`` signal is a one-cycle pulse that
returns one credit.

Credits
-------

.. list-table::
   :header-rows: 1

   * - channel
     - direction
     - credits after reset
     - returned by
   * - requests (``req_in_``)
     - top to slice
     - 64 (one a free entry), held by the top
     - ``credit_out_entry`` when an entry is freed
   * - snoops (``snp_in_``)
     - top to slice
     - 1, held by the top
     - ``credit_out_snp`` when the slice forwards the snoop
   * - TXREQ flits (``req_out_``)
     - slice to top
     - 4, held by the slice
     - ``credit_in_req``
   * - TXRSP flits (``rsp_out_``)
     - slice to top
     - 4, held by the slice
     - ``credit_in_rsp``
   * - data beats (``ret_out_dat_``)
     - slice to top
     - 4, held by the slice
     - ``credit_in_ret_dat``
   * - responses (``ret_out_rsp_``)
     - slice to top
     - 4, held by the slice
     - ``credit_in_ret_rsp``
   * - forwarded snoops (``snp_out_``)
     - slice to top
     - 2, held by the slice
     - ``credit_in_snp``

A slice starts a line return only when it holds two data-beat credits, and
sends the two beats in consecutive cycles. The top sends a line to the
cluster only when both of its beats are staged.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     -
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from a register of the top
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains; ``scan_out`` is 0 in the RTL
   * - ``cfg_node_id``, ``cfg_ns``, ``cfg_qos``
     - in
     - 7, 1, 4
     - from NODE
   * - ``cfg_hn_base``, ``cfg_hn_mask``
     - in
     - 7, 4
     - from HNMAP
   * - ``req_in_valid``
     - in
     - 1
     - a request for this slice
   * - ``req_in_record``
     - in
     - 64
     - ``cl_req_payload[63:0]``
   * - ``req_in_hash``
     - in
     - 14
     - line hash ``H``
   * - ``snp_in_valid``
     - in
     - 1
     - a snoop for this slice
   * - ``snp_in_slot``
     - in
     - 3
     - snoop slot
   * - ``snp_in_hash``
     - in
     - 14
     - line hash ``H`` of the snoop address
   * - ``rsp_in_valid``
     - in
     - 1
     - an RXRSP flit for an entry of this slice (never a PCrdGrant)
   * - ``rsp_in_entry``, ``rsp_in_opcode``, ``rsp_in_srcid``, ``rsp_in_dbid``,
       ``rsp_in_pcrdtype``, ``rsp_in_resp``, ``rsp_in_resperr``
     - in
     - 6, 5, 7, 12, 4, 3, 2
     - its fields
   * - ``dat_in_valid``
     - in
     - 1
     - an RXDAT flit for an entry of this slice
   * - ``dat_in_entry``, ``dat_in_opcode``, ``dat_in_beat``, ``dat_in_homenid``,
       ``dat_in_dbid``, ``dat_in_resp``, ``dat_in_resperr``, ``dat_in_data``
     - in
     - 6, 4, 1, 7, 12, 3, 2, 256
     - its fields; ``beat`` is DataID[1]
   * - ``pcrd_out_valid``
     - out
     - 1
     - asks the pool for a protocol credit; at most one question outstanding
   * - ``pcrd_out_entry``, ``pcrd_out_srcid``, ``pcrd_out_pcrdtype``
     - out
     - 6, 7, 4
     - the entry and its RetryAck's key
   * - ``pcrd_in_valid``
     - in
     - 1
     - the pool's answer
   * - ``pcrd_in_entry``, ``pcrd_in_grant``
     - in
     - 6, 1
     - the entry asked for; 1 if a credit was taken for it, 0 to ask again later
   * - ``req_out_valid``, ``req_out_flit``
     - out
     - 1, 100
     - a TXREQ flit, TxnID[8:6] zero (the top fills them)
   * - ``rsp_out_valid``, ``rsp_out_flit``
     - out
     - 1, 59
     - a CompAck flit
   * - ``ret_out_dat_valid``
     - out
     - 1
     - a data beat for the cluster
   * - ``ret_out_dat_entry``, ``ret_out_dat_tag``, ``ret_out_dat_beat``,
       ``ret_out_dat_resp``, ``ret_out_dat_resperr``, ``ret_out_dat_data``
     - out
     - 6, 11, 1, 3, 2, 256
     -
   * - ``ret_out_rsp_valid``
     - out
     - 1
     - a response for the cluster
   * - ``ret_out_rsp_entry``, ``ret_out_rsp_tag``, ``ret_out_rsp_kind``,
       ``ret_out_rsp_resp``, ``ret_out_rsp_resperr``, ``ret_out_rsp_dbid``,
       ``ret_out_rsp_srcid``
     - out
     - 6, 11, 2, 3, 2, 12, 7
     -
   * - ``snp_out_valid``, ``snp_out_slot``
     - out
     - 1, 3
     - a snoop that may go to the cluster now
   * - ``delivered_in_line_valid``, ``delivered_in_line_entry``
     - in
     - 1, 6
     - the cluster took beat 1 of this entry's line
   * - ``delivered_in_rsp_valid``, ``delivered_in_rsp_entry``
     - in
     - 1, 6
     - the cluster took a response of this entry
   * - ``delivered_in_snp_valid``
     - in
     - 1
     - the cluster took a snoop that this slice forwarded
   * - ``credit_in_req``, ``credit_in_rsp``, ``credit_in_ret_dat``,
       ``credit_in_ret_rsp``, ``credit_in_snp``
     - in
     - 1 each
     - credits returned by the top
   * - ``credit_out_entry``, ``credit_out_snp``
     - out
     - 1 each
     - an entry freed; the snoop register emptied
   * - ``stat_occupancy``
     - out
     - 7
     - entries in use
   * - ``stat_unexpected``, ``stat_opcode``
     - out
     - 1 each
     - one-cycle pulses for the ERROR register

The top sends ``rsp_in_`` and ``dat_in_`` for unknown opcodes too, and the
slice raises ``stat_opcode`` for them. A snoop is held in the slice's snoop
register from ``snp_in_valid`` until the slice forwards it, and ``credit_out_snp``
pulses in the cycle of ``snp_out_valid``. ``delivered_in_snp_valid`` lets the
slice hold its line returns until every snoop it forwarded has reached the
cluster; the top sends it when a snoop from this slice is taken on ``cl_snp``.

Port budgets
------------

Every functional port has 667 ps outside the slice (60% of the period), and
the scan ports have half the shift period. Those are the setup budgets. The
hold budgets are the minimum delays, and they are taken from what the top
presents at the fast corner, where hold binds. Like the setup budgets they
count from the mean clock arrival at the slice's registers.

.. list-table::
   :header-rows: 1

   * - ports
     - maximum delay
     - minimum delay
   * - inputs (``dat_in_``, ``rsp_in_``, ``snp_in_``, ``pcrd_in_``, ``credit_in_``, ``req_in_``, ``delivered_in_``, ``cfg_``, ``rst_n``)
     - 667 ps
     - 25 ps
   * - data outputs (``req_out_``, ``rsp_out_``, ``pcrd_out_``, ``credit_out_``, ``ret_out_``, ``snp_out_``)
     - 667 ps
     - -13 ps
   * - status outputs (``stat_``)
     - 667 ps
     - -20 ps
   * - scan (``scan_``)
     - 5 ns
     - 0

The top drives each slice input from one of its own registers. Those
registers are balanced to the slices' registers, and the earliest of them is
clocked up to about 20 ps before a slice's mean arrival. Their clock-to-output
at FF is about 38 ps, so the data can't reach a slice pin much before 18 ps
even over a short wire. On the routed hierarchy the earliest arrival at any
of the 3,848 functional inputs of the eight slices is 30.4 ps after that
slice's mean arrival (``u_slice1/delivered_in_snp_valid``). The next are
``dat_in_data`` pins at 32.7 ps and the configuration inputs at 47.4 ps. In
the slice's own timing the driving cell adds 0.7 ps at the pin, so the top
presents at least 29.7 ps, and the budget keeps 25 ps of it. The remaining
4.7 ps is for changes in the top's layout.

The top samples each slice output in one of its own registers, some of which
are clocked after the slice's mean arrival. The hold requirement at a pin is
the path's arrival there less its flat hold slack. It is at most 15.7 ps
after the slice's mean arrival on the data outputs
(``u_slice5/req_out_flit[12]``) and 22.6 ps on the status outputs
(``u_slice4/stat_occupancy[1]``), with the 8 ps hold uncertainty included. In
the slice's own timing a minimum output delay *d* asks for the data at
8 - *d* ps, so the top needs *d* = -7.7 ps on the data outputs and -14.6 ps
on the status outputs. The budgets keep 5 ps more and round to whole
picoseconds. A minimum of 0 would pass these paths only on the slice's own
clock-to-output, which no check of the slice holds to.

The scan inputs are fed by the previous chain's last flop or the top's
``scan_in`` ports, the earliest at 4.5 ps in shift mode
(``u_slice4/scan_in[2]``), so they keep 0. The scan outputs have room
(their requirement is 21.2 ps before the mean arrival) and keep 0 as well.

These figures were measured on the sign-off netlists and parasitics of both
levels of run 012 with the project's flat timing. A change of the top's
floorplan or clock balance must measure them again. The release layouts (run
016) moved the top's ports and were not measured pin by pin, but the flat
hold check passes on them at +5.5 ps at FF. Release 1.1 (run 019) moved the
north clock trunk and buffers the top's nets that cross a slice at their
driving end. Its budgets were not measured again pin by pin either, and the
flat hold check passes on it at +6.1 ps at FF.
