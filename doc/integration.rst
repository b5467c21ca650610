Sawatch-RNF integration notes
=============================

Sawatch-RNF is placed 32 times on the chip, once between each four-core
cluster and its mesh stop. It is a hard block of about 552 x 295 um with the
cluster interface on the south edge, the CHI port on the north edge, and
AHB-Lite, reset and scan on the west edge. Everything runs on ``clk``. The
ports and registers are in the specification (Sawatch-RNF interface), and this
note covers what the chip around the engine must provide.

Clock
-----

``clk`` enters at the north-east corner, where the mesh clock spine drops,
and must be connected there. The insertion delay from that pin to any flop or
macro of the engine is at most 595 ps, so that the engine stays balanced with
the mesh stop and the cluster. Skew inside the engine is at most 100 ps over all flops, measured flat
through the slices. The scan shift clock is ``clk`` at 100 MHz.

Reset
-----

``rst_n`` is asynchronous and active low. It may be asserted at any time and
must be deasserted with setup to ``clk``, and ``clk`` must run for at least
four cycles while it is low. Inside, ``rst_n`` goes through a two-flop
synchronizer, so the engine leaves reset a few cycles after the pin rises.
The specification gives the edge at which each port first transfers (edge 4
after the first rising edge with ``rst_n`` high for ``cl_req`` and
``cl_snprsp``).

A reset loses every request, snoop and credit in flight. The chip must
therefore:

* drive the engine's CHI link partner (the mesh stop's request-node port)
  with the same ``rst_n``, so that no flit or link credit from before a reset
  survives it;
* have the link partner keep both links down after a reset until every
  transaction that the engine issued before it has completed at the home
  nodes and memory, which are not reset with the engine. The partner
  completes those transactions itself, as the specification's reset section
  lists, so that none of their messages reaches the engine and a reused
  TxnID never meets a late answer;
* have the cluster treat every request outstanding at the reset as lost;
* have the AHB-Lite master drive HTRANS IDLE while ``rst_n`` is low.

The link partner must not deactivate its link, since the engine never
deactivates its own, and the link is reset only with ``rst_n``.

Protocol credits
----------------

The engine counts PCrdGrants in a pool of 16 keys, where a key is a pair of
SrcID and PCrdType, with up to 511 unclaimed grants for each key. A grant
that finds no room is lost and sets ``ERROR.pool_overflow``, and the request
that needed it then never completes. The system must keep within the pool:

* at most 16 distinct pairs of home node and PCrdType may ever retry a
  request of one engine (for example 8 home nodes with two PCrdTypes each);
* at most 511 grants of one pair may have overtaken their RetryAcks at any
  time. A grant waits in the pool only until its RetryAck arrives, so this
  fails only if nearly all of the engine's 512 requests are retried with one
  key and their grants all overtake.

Home nodes must answer the engine's reads with CompData. The engine does not
take separate data and response (DataSepResp with RespSepData), so a home
node that would send a read to memory as ReadNoSnpSep must not do so for
this engine's requests.

Home nodes must also follow two CHI rules on which the engine's snoop order
rests (see Protocol model results in the specification). A home node does not
snoop a requester for a line while that requester's transaction to the line
waits for its CompAck, and it does not send the data or Comp of a request
while a snoop of a transaction that it ordered earlier on the line is
unanswered.

Cluster
-------

The cluster's request size is not sent: every request is for a whole line,
and every read returns two beats. The cluster must take lines on
``cl_rdat`` and responses on ``cl_rdat_rsp`` without waiting for a snoop or
for the acceptance of any of its own requests on ``cl_req``, such as the
WriteBack of a victim. Entries are freed only after their lines and
responses are taken, so such a wait can deadlock once a slice is full.

Home node map
-------------

A request goes to the home node ``(HN_BASE + (N & HN_MASK)) mod 128``, where
``N`` is the home index of the line address and ``HN_BASE`` and ``HN_MASK``
come from ``HNMAP``. The reset value sends lines to node IDs 0x20 to 0x23.
Software must write ``NODE`` and ``HNMAP`` for the chip's node map before
traffic starts.

Power
-----

The 3% static drop of each rail is shared as 1% inside a slice and 2% at the
top. The top's IR analysis feeds its M7 to M9 mesh from the chip's bump
array, modeled as 16 um pads on M9 at a 40 um pitch for each rail, with VSS
offset from VDD by half a pitch in both directions. That bump array is an assumption. A
chip whose bumps over the engine are sparser, or farther from its outline,
must recheck the drop. The macro powers used are 1.5 mW for each 32x46 macro
and 3 mW for each 128x64 macro, 144 mW for the engine's 64 macros.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - minimum delay
   * - cluster side (``cl_``)
     - 390 ps
     - 0
   * - CHI (``chi_``)
     - 555 ps
     - 0
   * - AHB-Lite (``ahb_``)
     - 610 ps
     - 0
   * - scan (``scan_``)
     - 5 ns (half the shift period)
     - 0

Delays are taken against the mean clock arrival at the engine's flops. Every
port is assumed driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, so
the chip's drivers and loads at the engine's pins must be no weaker and no
heavier. The engine's port registers are within 30 ps, or 5% of the period,
of that mean arrival.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the top with the eight slices merged in
   * - LEF
     - abstract of the engine, pins on M4 and M5, routing up to M7, power on
       M8 and M9
   * - Liberty
     - timing of the engine's ports, one library for each corner
   * - netlist
     - Verilog of the top and of ``rnf_slice``, with scan stitched
   * - SPEF
     - parasitics of the top and of the slice
   * - SDC
     - constraints by mode (functional and scan shift)

The views are built by ``make`` from the routed databases. At the time of
writing the flow reaches detailed placement at both levels, so none of them
has been built yet.
