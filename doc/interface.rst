Sawatch-RNF interface
=====================

Sawatch-RNF connects one four-core cluster to the mesh. The cluster hands it
line requests on a valid/ready channel; the engine tracks up to 512 of them in
eight tracker slices, issues them as AMBA CHI requests, retries them when a home
node asks, collects the read data that memory returns straight to it, and hands
whole lines back to the cluster. Incoming snoops are checked against the
requests in flight and passed to the cluster in fabric order. Write data and
snoop data do not pass through the engine: they travel on the cluster's own
path.

Everything runs on one clock, ``clk`` (900 MHz in the product). This document
states what is seen at the ports and in the registers. A testbench must be
able to check the engine from it alone.

Conventions
-----------

* A valid/ready transfer happens at a rising edge of ``clk`` where both are
  high. Once ``valid`` is high it stays high, with the payload unchanged, until
  the transfer. ``ready`` may depend on nothing that the other side drives in
  the same cycle.
* Cycle numbers count rising edges. "Cycle *n* after an event at edge *e*"
  means edge *e + n*.
* The line address ``A`` is the byte address bits [47:6] (42 bits). Every
  request is for one whole 64-byte line, so CHI addresses leave the engine
  with bits [5:0] at zero and with Size 6.
* Reserved fields are driven 0 and ignored on input.
* The transaction ID (TxnID) of a request that the engine sends is
  ``{slice[2:0], entry[5:0]}`` in bits [8:0] of the 12-bit CHI field. Bits
  [11:9] are 0.

Address hashes
--------------

Three XOR folds of ``A`` are used. They are part of the interface because they
decide which requests and snoops serialize against each other.

.. list-table::
   :header-rows: 1

   * - name
     - width
     - definition
     - use
   * - slice hash ``S``
     - 3
     - XOR of ``A[3k+2:3k]`` for k = 0 to 13
     - slice that owns the line
   * - line hash ``H``
     - 14
     - ``A[13:0] ^ A[27:14] ^ A[41:28]``
     - conflict CAM key in the slice
   * - home index ``N``
     - 4
     - XOR of ``A[4k+3:4k]`` for k = 0 to 9, XOR ``{2'b00, A[41:40]}``
     - home node selection

Two requests *collide* when they have the same ``S`` and the same ``H``. Lines
that differ but collide are treated exactly like one line: they serialize, and
a snoop to one is ordered against requests to the other. This costs cycles and
never changes a result.

The target home node of a request is ``TgtID = (HN_BASE + (N & HN_MASK)) mod 128``
with ``HN_BASE`` and ``HN_MASK`` from the ``HNMAP`` register.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - fabric clock, rising edge
   * - ``rst_n``
     - in
     - 1
     - asynchronous reset, active low; may be asserted at any time, deasserted
       with setup to ``clk``; ``clk`` must run for at least four cycles while it is low
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; held 0 in functional operation
   * - ``scan_in``
     - in
     - 36
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - scan chain outputs; 0 in the RTL, driven by the chains once they are stitched

Cluster request (``cl_req_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cl_req_valid``
     - in
     - 1
     -
   * - ``cl_req_ready``
     - out
     - 1
     - driven from a register
   * - ``cl_req_payload``
     - in
     - 128
     - request, fields below

.. list-table:: ``cl_req_payload``
   :header-rows: 1

   * - bits
     - field
     - description
   * - [10:0]
     - tag
     - the cluster's own tag, returned with every response to the request
   * - [14:11]
     - opcode
     - request kind, table below
   * - [17:15]
     - size
     - kept in the tracker record but not sent; the cluster should send 6
   * - [21:18]
     - memattr
     - CHI MemAttr, passed through
   * - [63:22]
     - line address ``A``
     -
   * - [127:64]
     - reserved
     -

Bits [63:0] are the request record that the tracker keeps. The cluster must
not have two requests with one tag outstanding.

The engine sends Size 6 in every request flit, whatever the size field holds.
The interface has no byte address within a line, and a CHI read of 32 bytes
or less returns a single data flit on a 256-bit port, which the read-data
buffer would wait for in vain.

.. list-table:: Request opcodes
   :header-rows: 1

   * - opcode
     - request
     - CHI opcode
     - class
     - ExpCompAck
     - SnpAttr
   * - 0
     - ReadNoSnp
     - 0x04
     - read
     - 1
     - 0
   * - 1
     - ReadOnce
     - 0x03
     - read
     - 1
     - 1
   * - 2
     - ReadClean
     - 0x02
     - read
     - 1
     - 1
   * - 3
     - ReadShared
     - 0x01
     - read
     - 1
     - 1
   * - 4
     - ReadUnique
     - 0x07
     - read
     - 1
     - 1
   * - 5
     - CleanUnique
     - 0x0B
     - dataless, acknowledged
     - 1
     - 1
   * - 6
     - MakeUnique
     - 0x0C
     - dataless, acknowledged
     - 1
     - 1
   * - 7
     - Evict
     - 0x0D
     - dataless
     - 0
     - 1
   * - 8
     - CleanShared
     - 0x08
     - dataless
     - 0
     - 1
   * - 9
     - CleanInvalid
     - 0x09
     - dataless
     - 0
     - 1
   * - 10
     - MakeInvalid
     - 0x0A
     - dataless
     - 0
     - 1
   * - 11
     - WriteNoSnpFull
     - 0x1D
     - write
     - 0
     - 0
   * - 12
     - WriteUniqueFull
     - 0x19
     - write
     - 0
     - 1
   * - 13
     - WriteBackFull
     - 0x1B
     - write
     - 0
     - 1
   * - 14
     - WriteCleanFull
     - 0x17
     - write
     - 0
     - 1
   * - 15
     - WriteEvictFull
     - 0x15
     - write
     - 0
     - 1

Read data return (``cl_rdat_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cl_rdat_valid``
     - out
     - 1
     -
   * - ``cl_rdat_ready``
     - in
     - 1
     - must not wait on ``cl_snp_valid``, on any snoop, or on the acceptance
       of any ``cl_req`` transfer
   * - ``cl_rdat_data``
     - out
     - 256
     - one half line
   * - ``cl_rdat_tag``
     - out
     - 11
     - the request's tag
   * - ``cl_rdat_beat``
     - out
     - 1
     - 0 for bytes 0 to 31, 1 for bytes 32 to 63
   * - ``cl_rdat_resp``
     - out
     - 3
     - CHI Resp of the CompData (final cache state)
   * - ``cl_rdat_resperr``
     - out
     - 2
     - CHI RespErr of the CompData

Every read returns exactly two transfers (the request's size field does not
change this), beat 0 and then beat 1, and the
engine keeps ``cl_rdat_valid`` high between them, so with ``cl_rdat_ready``
high the two beats take two consecutive cycles. Beats of different lines never
interleave. When the two CompData beats of a line carry different Resp or
RespErr values, the engine returns each beat with its own.

Response return (``cl_rdat_rsp_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cl_rdat_rsp_valid``
     - out
     - 1
     -
   * - ``cl_rdat_rsp_ready``
     - in
     - 1
     - must not wait on any snoop, or on the acceptance of any ``cl_req``
       transfer
   * - ``cl_rdat_rsp_tag``
     - out
     - 11
     - the request's tag
   * - ``cl_rdat_rsp_kind``
     - out
     - 2
     - 0 Comp, 1 DBIDResp, 2 CompDBIDResp
   * - ``cl_rdat_rsp_resp``
     - out
     - 3
     - CHI Resp of the response
   * - ``cl_rdat_rsp_resperr``
     - out
     - 2
     - CHI RespErr of the response
   * - ``cl_rdat_rsp_dbid``
     - out
     - 12
     - DBID of the response
   * - ``cl_rdat_rsp_srcid``
     - out
     - 7
     - SrcID of the response (where a write's data must go)

Dataless requests get one Comp. Writes get either one CompDBIDResp, or a
DBIDResp and a Comp in the order in which the fabric sent them. The cluster
sends write data on its own path to ``srcid`` with ``dbid``.

Snoop forward (``cl_snp_``) and snoop response (``cl_snprsp_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``cl_snp_valid``
     - out
     - 1
     -
   * - ``cl_snp_ready``
     - in
     - 1
     - must not wait on ``cl_rdat_valid`` or on any line
   * - ``cl_snp_tag``
     - out
     - 3
     - snoop slot, returned in the response
   * - ``cl_snp_opcode``
     - out
     - 5
     - CHI snoop opcode, passed through
   * - ``cl_snp_addr``
     - out
     - 45
     - CHI Addr[47:3]
   * - ``cl_snp_ns``
     - out
     - 1
     -
   * - ``cl_snp_donotgotosd``
     - out
     - 1
     -
   * - ``cl_snp_rettosrc``
     - out
     - 1
     -
   * - ``cl_snp_fwdnid``
     - out
     - 7
     -
   * - ``cl_snp_fwdtxnid``
     - out
     - 12
     -
   * - ``cl_snprsp_valid``
     - in
     - 1
     -
   * - ``cl_snprsp_ready``
     - out
     - 1
     - driven from a register
   * - ``cl_snprsp_tag``
     - in
     - 3
     - slot of the snoop answered; at most one response per forwarded snoop
   * - ``cl_snprsp_resp``
     - in
     - 3
     - CHI Resp
   * - ``cl_snprsp_fwdstate``
     - in
     - 3
     - CHI FwdState
   * - ``cl_snprsp_fwded``
     - in
     - 1
     - 1: answer with SnpRespFwded, else SnpResp
   * - ``cl_snprsp_datasent``
     - in
     - 1
     - 1: the cluster answered with data on its own path; the engine sends nothing

The snoop opcode is not interpreted by the engine.

CHI request-node port (``chi_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``chi_txlinkactivereq``
     - out
     - 1
     -
   * - ``chi_txlinkactiveack``
     - in
     - 1
     -
   * - ``chi_rxlinkactivereq``
     - in
     - 1
     -
   * - ``chi_rxlinkactiveack``
     - out
     - 1
     -
   * - ``chi_txreq_flitpend``, ``chi_txreq_flitv``
     - out
     - 1
     -
   * - ``chi_txreq_flit``
     - out
     - 100
     - REQ flit
   * - ``chi_txreq_lcrdv``
     - in
     - 1
     -
   * - ``chi_txrsp_flitpend``, ``chi_txrsp_flitv``
     - out
     - 1
     -
   * - ``chi_txrsp_flit``
     - out
     - 59
     - RSP flit
   * - ``chi_txrsp_lcrdv``
     - in
     - 1
     -
   * - ``chi_rxrsp_flitpend``, ``chi_rxrsp_flitv``
     - in
     - 1
     -
   * - ``chi_rxrsp_flit``
     - in
     - 59
     - RSP flit
   * - ``chi_rxrsp_lcrdv``
     - out
     - 1
     -
   * - ``chi_rxdat_flitpend``, ``chi_rxdat_flitv``
     - in
     - 1
     -
   * - ``chi_rxdat_flit``
     - in
     - 318
     - DAT flit
   * - ``chi_rxdat_lcrdv``
     - out
     - 1
     -
   * - ``chi_rxsnp_flitpend``, ``chi_rxsnp_flitv``
     - in
     - 1
     -
   * - ``chi_rxsnp_flit``
     - in
     - 95
     - SNP flit
   * - ``chi_rxsnp_lcrdv``
     - out
     - 1
     -

The ``chi_rx*_flitpend`` inputs are not used. The RXRSP, RXDAT and RXSNP
payload registers are clock gated by the flit's own ``chi_rx*_flitv``. The
engine ignores the QoS of every received flit, the TgtID and TxnID bits [11:9]
of RSP and DAT flits, a data flit's SrcID, CCID and DataID bit 0, and a
response's FwdState. A snoop's TxnID is kept whole and returned in its
response. ``chi_txreq_flitpend`` and ``chi_txrsp_flitpend`` are high from the
cycle after the transmit link starts to run.

Flit fields follow CHI Issue E widths with 7-bit node IDs. Fields that the
engine does not use are left out, so the flits are packed as follows.

.. list-table:: REQ flit (100 bits)
   :header-rows: 1

   * - bits
     - field
     - value sent
   * - [3:0]
     - QoS
     - ``NODE.qos``
   * - [10:4]
     - TgtID
     - from the home index; on a reissue, the SrcID of the RetryAck
   * - [17:11]
     - SrcID
     - ``NODE.node_id``
   * - [29:18]
     - TxnID
     - ``{3'b000, slice, entry}``
   * - [36:30]
     - Opcode
     - from the request opcode table
   * - [39:37]
     - Size
     - 6 (a whole line)
   * - [87:40]
     - Addr
     - ``{A, 6'b0}``
   * - [88]
     - NS
     - ``NODE.ns``
   * - [89]
     - AllowRetry
     - 1 on the first issue, 0 on a reissue
   * - [93:90]
     - PCrdType
     - 0 on the first issue, the RetryAck's on a reissue
   * - [97:94]
     - MemAttr
     - request memattr
   * - [98]
     - SnpAttr
     - from the request opcode table
   * - [99]
     - ExpCompAck
     - from the request opcode table

.. list-table:: RSP flit (59 bits)
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - QoS
   * - [10:4]
     - TgtID
   * - [17:11]
     - SrcID
   * - [29:18]
     - TxnID
   * - [34:30]
     - Opcode
   * - [36:35]
     - RespErr
   * - [39:37]
     - Resp
   * - [42:40]
     - FwdState
   * - [54:43]
     - DBID
   * - [58:55]
     - PCrdType

RSP opcodes: 0x1 SnpResp, 0x2 CompAck, 0x3 RetryAck, 0x4 Comp, 0x5
CompDBIDResp, 0x6 DBIDResp, 0x7 PCrdGrant, 0x8 ReadReceipt, 0x9 SnpRespFwded.
The engine sends only CompAck, SnpResp and SnpRespFwded. In a CompAck, TgtID is
the HomeNID of the line's CompData (or the SrcID of the Comp), TxnID is that
message's DBID, SrcID is ``NODE.node_id`` and Opcode is 0x2. In a SnpResp or
SnpRespFwded, TgtID and TxnID are the snoop's SrcID and TxnID, SrcID is
``NODE.node_id``, and Resp and FwdState are the cluster's. In all three, QoS is
``NODE.qos`` and every other field is 0.

.. list-table:: DAT flit (318 bits)
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - QoS
   * - [10:4]
     - TgtID
   * - [17:11]
     - SrcID
   * - [29:18]
     - TxnID
   * - [36:30]
     - HomeNID
   * - [40:37]
     - Opcode (0x4 CompData)
   * - [42:41]
     - RespErr
   * - [45:43]
     - Resp
   * - [57:46]
     - DBID
   * - [59:58]
     - CCID
   * - [61:60]
     - DataID (0 for bytes 0 to 31, 2 for bytes 32 to 63)
   * - [317:62]
     - Data

.. list-table:: SNP flit (95 bits)
   :header-rows: 1

   * - bits
     - field
   * - [3:0]
     - QoS
   * - [10:4]
     - SrcID
   * - [22:11]
     - TxnID
   * - [29:23]
     - FwdNID
   * - [41:30]
     - FwdTxnID
   * - [46:42]
     - Opcode
   * - [91:47]
     - Addr[47:3]
   * - [92]
     - NS
   * - [93]
     - DoNotGoToSD
   * - [94]
     - RetToSrc

AHB-Lite register port (``ahb_``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A 32-bit AHB-Lite slave on ``clk``: ``ahb_hsel``, ``ahb_haddr[11:0]``,
``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``
and ``ahb_hready`` in; ``ahb_hreadyout``, ``ahb_hresp`` and
``ahb_hrdata[31:0]`` out. HBURST, HPROT and HMASTLOCK are not needed and are
not ports. Only ``ahb_htrans[1]`` is read, since SEQ and NONSEQ transfers are treated
alike. Word accesses (HSIZE 2) to a listed register complete with OKAY.
Any other access (another size, or an address that is not listed) gets the
two-cycle ERROR response and changes nothing. Outside reset, accesses have no
wait state.

Operation
---------

Request path
~~~~~~~~~~~~

A request is taken into the ingress register at its handshake edge (edge 0),
where its slice hash and line hash are computed on the way in. It is sent to
its slice if the top holds a free-entry credit for that slice. Each slice has
64 entries, and the top holds one credit for each free one. The slice
registers the request at edge 1, compares its line hash against all 64
entries and allocates an entry at edge 2, and loads its TXREQ flit register
at edge 3. The top merges the eight slices round-robin at edge 4 and loads
the port's flit register at edge 5 if it holds a TXREQ link credit, so the
link partner samples ``chi_txreq_flitv`` high at edge 6. We count the request
latency from the handshake edge to that edge: six cycles without contention,
against a bound of seven.

The ingress holds two requests. ``cl_req_ready`` is low while both places are
full. A request for a slice that has no free entry waits at the head of the
ingress and blocks those behind it, so with random addresses one full slice
can hold up the others (this is the main limit of the random-address
throughput).

Entries are freed only after the cluster has taken their lines and
responses, so the cluster must take them without waiting for ``cl_req``.
For example, a cluster that holds ``cl_rdat_ready`` low until its WriteBack
of a dirty victim is accepted deadlocks as soon as that WriteBack, or a
request ahead of it, maps to a slice whose 64 entries all hold lines that
wait on ``cl_rdat``. This is why ``cl_rdat_ready`` and ``cl_rdat_rsp_ready``
must not depend on the acceptance of any ``cl_req`` transfer.

Read data
~~~~~~~~~

CompData beats may come from the home node or straight from memory. Each beat
is written to the slice's read-data buffer when it arrives. When both beats
of a line are in, the line queues for return, and the two beats go to the
cluster back to back. After the cluster has taken beat 1, the engine queues
CompAck for TXRSP, to the CompData's HomeNID with TxnID equal to its DBID, and
then frees the entry. While TXRSP is short of link credits, a CompAck flit can
therefore leave after its entry has been reused and after a colliding request
has been issued.

Memory round trip. We define the memory round trip as the one the cluster
sees: from the ``cl_req`` handshake to the transfer of beat 1 on ``cl_rdat``.
An entry lives a few cycles longer (the CompAck and the credit back to the
ingress). With 512 entries, one line every two cycles needs entry lifetimes of
at most 1,024 cycles. Without contention, the engine's own share of the round
trip is the six-cycle request latency plus the return path from the first
CompData beat to beat 1 on ``cl_rdat`` (16 cycles in all), so a fabric latency
(TXREQ flit to first CompData beat) of 1,008 cycles gives a 1,024-cycle round
trip. In the sustained read stream the engine's share grows to about 30
cycles. A fabric latency of about 994 cycles then gives the 1,024-cycle round
trip and 993 beats per 1,000 cycles, while 1,008 cycles gives about 1,038
cycles and 977 beats per 1,000 cycles. The workload measures the round trip
and reports it.

Dataless requests and writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each response that the fabric sends for a dataless request or a write (Comp,
DBIDResp, CompDBIDResp) is passed to the cluster on ``cl_rdat_rsp`` with the
request's tag. A CleanUnique or MakeUnique entry then sends CompAck to the
Comp's SrcID with TxnID equal to its DBID after the cluster has taken the Comp.
An entry is freed once every response it expects has been taken by the
cluster and its CompAck, if any, is queued for TXRSP, as for a read. A write
expects either CompDBIDResp, or both DBIDResp and Comp.

Retries and protocol credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A RetryAck to a request that was sent with AllowRetry 1 puts the entry into
retry. The entry keeps the RetryAck's SrcID and PCrdType. PCrdGrants are
counted in a credit pool by (SrcID, PCrdType) key, whether or not a RetryAck
with that key has arrived yet. An entry in retry takes one credit of its key
from the pool when one is there, and is then reissued to that SrcID with
AllowRetry 0 and the PCrdType. A slice asks the pool about one of its entries
in retry at a time, in the round robin of the Requests that meet table, and
asks nothing while its last reissue waits for TXREQ. A question takes about 12
cycles, or up to 20 while other slices ask. Before its entry is asked about, a
grant in the pool therefore waits for at most m + (m + 1)k questions about
other entries, where m is the number of other entries in retry in the entry's
group of eight and k the number of other groups of the slice with an entry in
retry. Every grant is used by exactly one entry. When
several entries wait on one key, which of them gets a grant is free. The pool
never stalls RXRSP. It holds 16 keys, with up to 511 unclaimed grants each;
the integration notes state what the system must keep within that. A grant
that finds no room sets ``ERROR.pool_overflow`` and is lost.

Snoops
~~~~~~

A snoop is held in one of eight snoop slots from its arrival until its
response is sent (or the cluster reports that it answered with data). It is
passed to its slice (by slice hash), which decides in one cycle, against the
registered state of all 64 entries, whether it can go to the cluster now or
must wait:

.. list-table:: Snoop against an entry with the same line hash
   :header-rows: 1

   * - state of the entry
     - outcome
   * - free, or no entry with the same line hash
     - forwarded
   * - allocated, waiting behind an earlier request to the line, waiting to
       issue, issued, or in retry
     - forwarded; any line that this slice returns later reaches ``cl_rdat``
       only after the snoop has been taken on ``cl_snp``
   * - a read after its first CompData beat arrived, until the entry is freed
     - deferred
   * - CleanUnique or MakeUnique after its Comp arrived, until the entry is freed
     - deferred
   * - a write, Evict, CleanShared, CleanInvalid or MakeInvalid, in any state
     - forwarded

The decision is taken again every cycle while a snoop is deferred, and the
snoop is forwarded in the first cycle in which no entry with its line hash is
in a deferring state. Several entries may match (a chain of requests to one
line, or colliding lines): the snoop is deferred if any of them defers. A
deferred snoop always ends without a message from the home nodes, since it
waits only for ``cl_rdat`` or ``cl_rdat_rsp`` transfers and a CompAck, which
needs only TXRSP link credits. A slice decides one
snoop at a time, so later snoops to the same slice wait behind a deferred one.
Snoops to different slices may reach the cluster in an order other than the
fabric's: the top sends the oldest waiting snoop whose slice can take one, so
a snoop held for one slice does not hold up snoops to the others. Snoops with
one slice hash keep the fabric's order. The slices' forwarded snoops are
merged onto ``cl_snp`` round-robin, so while one slice has a forwarded snoop
waiting for ``cl_snp``, no other slice sends two.

A snoop that is forwarded when it arrives reaches ``cl_snp`` seven cycles after
its RXSNP flit, whatever entries it meets, while its slice holds a snoop credit
and ``cl_snp`` is free. A deferred snoop reaches ``cl_snp`` at most two cycles
after the CompAck flit of the last entry that deferred it, while TXRSP has
credits.

A slice holds its line returns while a snoop that it forwarded has not yet
been taken on ``cl_snp``. So every forwarded snoop briefly holds that slice's
returns, even for a line that no entry holds. In a read stream at full rate
this costs at most about one beat for each such snoop.

For the cluster, the outcome is: a line's data and the snoops to that line are
seen in the order in which the home node ordered them.

When a snoop and a request to one line reach a slice's compare in the same
cycle, the snoop is ordered first: it sees no entry for the request and is
forwarded, and the request is allocated as usual.

The response to a forwarded snoop is sent on TXRSP as SnpResp (or
SnpRespFwded) to the snoop's SrcID with the snoop's TxnID, the cluster's Resp
and FwdState, and the slot is freed. A response with ``datasent`` set frees the
slot and sends nothing. A response for a slot that holds no forwarded snoop sets
``ERROR.snprsp_tag`` and is dropped.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two requests to one line (or colliding lines)
     - the later is allocated and waits until the earlier entry is freed;
       they are issued in the order in which the cluster sent them
   * - a request whose earlier request to the line is freed in the same cycle
       as the compare
     - the freed entry does not count; the request is not held
   * - a snoop and a request to one line at the compare in the same cycle
     - the snoop is first, as above
   * - a reissue (or a request released from a wait) and a new request ready
       to issue in the same cycle in one slice
     - the reissue goes first; the new request is issued later; the order of
       the two flits is free
   * - entries of one slice that wait at the same time to issue their request,
       to pass a response to the cluster on ``cl_rdat_rsp``, to send CompAck,
       or to ask the credit pool for a grant
     - round-robin in two levels, over the groups of eight entries (entry bits
       [5:3]) that have a waiting entry and over the waiting entries of each
       group; the issue pick comes after any reissue as above; order free,
       but no entry waits for more than 63 grants to other entries of its
       slice
   * - requests of different slices ready in the same cycle
     - round-robin at the TXREQ merge; order free
   * - lines of different slices ready to return in the same cycle
     - round-robin; order free, beats never interleave
   * - forwarded snoops of different slices waiting for ``cl_snp``
     - round-robin; order free, but no slice sends two while another waits
   * - a read and a write of one word of a slice's memories in the same cycle
     - cannot occur; an entry's words are written before the entry is read
   * - two PCrdGrants with one key while entries of several slices wait on it
     - each grant goes to exactly one waiting entry; which one is free

Unexpected messages
~~~~~~~~~~~~~~~~~~~

A response or data flit for a TxnID whose entry is free, or that the entry's
state does not expect (for example CompData for a write, or a RetryAck to a
reissue), sets ``ERROR.unexpected`` and is dropped. So does a ReadReceipt,
since the engine never sends an ordered request, and so does an RXRSP flit
with an opcode that only travels the other way (SnpResp, CompAck,
SnpRespFwded). Any other RSP opcode (0x0, and 0xA and above) and any DAT opcode
but CompData sets ``ERROR.opcode`` and is dropped.

The engine takes read data as CompData only. CHI also lets a home node
answer a read with separate data and response (DataSepResp from memory and
RespSepData from the home), which this engine does not support: both set
``ERROR.opcode`` and are dropped, and the read never completes. The home
nodes must therefore answer this engine's reads with CompData.

Link layer
~~~~~~~~~~

After reset the engine raises ``chi_txlinkactivereq``. The transmit link runs
while ``chi_txlinkactivereq`` and ``chi_txlinkactiveack`` are both high. The
engine counts TXREQ and TXRSP link credits (one for each cycle in which
``chi_tx*_lcrdv`` is high, at most 15 on each channel, counted whenever
``chi_txlinkactivereq`` is high) and sends a flit only while the link runs and
it holds a credit of that channel.

The engine raises ``chi_rxlinkactiveack`` one or two cycles after it first
samples ``chi_rxlinkactivereq`` high (the request is registered at the port),
never before the reset table allows, and then grants 15 credits on RXRSP and on RXDAT
and 8 on RXSNP, at most one a cycle on each channel. RXRSP and RXDAT are
never stalled, so each of their flits is followed by a new credit within three
cycles of the flit, or of the channel's previous credit if that is later. An
RXSNP credit is given back when a snoop slot is freed. The engine never
deactivates its links, and the link partner must not deactivate its own:
the link is reset only with ``rst_n`` (below).

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ID
     - RO
     - 0x524E4601
     - engine identity
   * - 0x004
     - NODE
     - RW
     - 0x00000001
     - [6:0] node_id (SrcID of every flit sent), [7] ns, [11:8] qos
   * - 0x008
     - HNMAP
     - RW
     - 0x00000320
     - [6:0] hn_base, [11:8] hn_mask
   * - 0x00C
     - STATUS
     - RO
     - 0
     - [0] transmit link running, [1] receive link running
   * - 0x010
     - ERROR
     - RW1C
     - 0
     - [0] unexpected, [1] opcode, [2] pool_overflow, [3] snprsp_tag; sticky
   * - 0x020 + 4k (k = 0 to 7)
     - OCCUPANCY_k
     - RO
     - 0
     - [6:0] entries in use in slice k

Bits not listed read 0 and ignore writes. NODE and HNMAP must be written
before traffic starts. A write to them takes effect for flits built after it,
and the engine does not track which flits used the old values.

A read of STATUS, ERROR or OCCUPANCY returns the value at one of the edges
from three before its address phase to its data phase. An error shows in
ERROR within 12 cycles of its message. A write of 1 to an ERROR bit never
clears an error whose message arrives at or after the edge at which the write
completes. For a message that arrives in the eight cycles before that edge,
the error may or may not survive the write.

Reset
-----

``rst_n`` resets the whole engine, which has one clock domain. Every request,
snoop and credit in flight is lost, and the cluster must treat every request
outstanding at the reset as lost. The CHI link partner shares ``rst_n``, so no
flit or link credit on the link survives a reset.

The home nodes and memory are not reset with the engine, since they serve
other engines, so answers to the engine's earlier transactions can still be
on their way after a reset. The link partner must keep the links down after
a reset (``chi_txlinkactiveack`` and ``chi_rxlinkactivereq`` low) until every
transaction that the engine issued before the reset has completed in the
system. Meanwhile it completes them on the engine's behalf: it takes and
discards their responses, data and PCrdGrants, sends the CompAck that a read,
CleanUnique or MakeUnique owes, and answers snoops to the engine with SnpResp
and an invalid state. No message of an earlier transaction then reaches the
engine, and a TxnID that is used again after the reset never matches one.
Requests taken from the cluster meanwhile wait in their entries until the
transmit link runs.

While ``rst_n`` is low, and from the first edge of ``clk`` after it falls,
``cl_req_ready`` and ``cl_snprsp_ready`` are low, all ``valid``, ``flitv``,
``lcrdv`` and link activation outputs are low, and ``ahb_hreadyout`` is high
with ``ahb_hresp`` OKAY. The AHB-Lite master must drive HTRANS IDLE while
``rst_n`` is low.

Let edge 0 be the first rising edge of ``clk`` at which ``rst_n`` is high.

.. list-table:: First cycles after reset
   :header-rows: 1

   * - port
     - first edge at which it can transfer
   * - ``cl_req``
     - edge 4 (``cl_req_ready`` rises just after edge 3)
   * - ``cl_snprsp``
     - edge 4
   * - ``chi_txlinkactivereq``
     - high just after edge 3
   * - ``chi_rxlinkactiveack``
     - high just after edge 3 if ``chi_rxlinkactivereq`` is high from reset,
       otherwise just after edge 3 at the earliest and never before the edge
       after ``chi_rxlinkactivereq`` is seen high
   * - ``ahb`` address phase
     - taken at any edge, also during reset; see below

The AHB-Lite slave keeps ``ahb_hreadyout`` high during reset, as the protocol
requires, and captures an address phase at any edge at which ``ahb_hsel``,
``ahb_htrans[1]`` and ``ahb_hready`` are high, even during reset. A transfer
captured while the engine is still in reset (edges up to 3) gets wait states:
``ahb_hreadyout`` is low from just after the capture until the data phase
completes at edge 4 at the earliest. A transfer whose address phase is at edge
0, 1, 2 or 3 therefore completes at edge 4. If it gets the ERROR response,
the response has its first cycle at edge 4 and completes at edge 5. A
transfer whose address phase is at edge 4 or later has no wait state. A
write so delayed takes effect and a read returns the register's reset value.

Protocol model results
----------------------

We checked the ordering and retry rules in two Murphi models before the RTL
(``make model``): one of the engine's messages with the cluster, two home
nodes and memory, and one of a slice's pipeline cycle by cycle. Both pass with
the rules above. They clarify the following.

The outcome that the cluster sees a line's data and the snoops to that line in
the home node's order rests on two CHI rules of the home node. It does not
snoop a requester for a line while that requester's transaction to the line
waits for its CompAck, and it does not send the data or Comp of a request while
a snoop of a transaction that it ordered earlier on the line is unanswered.
Under these rules either of the engine's measures would be enough alone
(CompAck only after the cluster has taken the line or Comp, and the deferral).
We keep both, so a same-line snoop that arrives between the CompAck and the
free of the entry is deferred as the table says. Note that only lines wait
for forwarded snoops. A Comp on ``cl_rdat_rsp`` is not held, and under the
second rule it cannot overtake a snoop ordered before it.

In the deferral table "arrived" means written into the slice's read-data
buffer (or, for a Comp, into the entry). The decision reads the entries as
registered at the start of the cycle, so a snoop decided in the cycle in which
the first beat of its line is written is forwarded, and the line then waits
for it. Only a fabric that breaks the second rule can bring a snoop and the
first beat of its line that close. Because the snoop path to the slice is
longer than the data path, a testbench that does so must treat the order as
free for a snoop that arrives within a few cycles of the first CompData beat
of its line. A snoop is forwarded only while the slice holds a
forwarded-snoop credit, so a snoop that is no longer deferred may still wait
for ``cl_snp``.

We also checked MakeUnique, which a cluster may send without holding the
line, with the cluster taking its Comp late on ``cl_rdat_rsp``. The model
passes with the rules above. An engine that sends CompAck when the Comp
arrives, and does not defer the snoop, leaves two owners: the other agent's
snoop reaches the cluster before the Comp. A cluster that holds
``cl_rdat_ready`` until ``cl_req`` accepts its WriteBack deadlocks once a full
slice holds ``cl_req_ready`` low, and the cluster as specified does not. For
this the model's second slice has one entry and the ingress one place.

Two rules above were shown to be needed, not only sufficient. With a pool that
hands a grant to an entry retried by another key, a request is reissued to a
home node that has granted it nothing. Without the bypass for an entry freed
in the cycle of a compare, a request waits forever behind a freed entry.
