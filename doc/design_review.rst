Sawatch-RNF design review
=========================

The plan (Sawatch-RNF plan) was reviewed before design work by reviewers who
had no part in it and saw only the requirements and the plan. They worked
concrete cases through it and reported only faults that they could show. The
plan was fixed for every finding, and the table keeps the result. Figures in
the failing cases are the reviewers' estimates until a run replaces them.

Runs named ``test=`` are runs of the top-level testbench. The protocol models
are the message and slice models run by ``make model``, and their
counterexamples are replayed by the event scripts in ``tests/cases/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A ReadUnique's CompAck leaves as soon as its CompData is in the
       read-data buffer. The line then waits behind about 14 others, or
       behind a low ``cl_rdat_ready``, while the home node snoops the line
       for another cluster. The snoop misses the freed entry and reaches the
       cluster first, which answers invalid and then installs the line
       unique, so two agents own it. In reverse, a snoop taken before the
       CompData waits on ``cl_snp`` while the newer line passes on
       ``cl_rdat``.
     - high
     - CompAck is sent, and the entry freed, only after the cluster has taken
       beat 1. A snoop that hits in that window is deferred. A snoop taken
       before the first CompData beat reaches ``cl_snp`` before the line,
       and ``cl_rdat_ready`` never waits on a snoop.
     - Message model (with CompAck and the free at line completion it finds
       the failing case). ``test=snoop`` with ``cl_rdat_ready`` held low and a same-line
       snoop after CompData, and with ``cl_snp_ready`` low and a snoop before
       CompData (``snoop_during_return.hex``).
   * - R2
     - A WriteBackFull's DBIDResp (DBID, target, tag) has no path to the
       cluster, so the write hangs. On the data channel instead, alternating
       reads and writes need 1.5 transfers a cycle on a channel of one, and
       the engine runs at 0.67 of its rate.
     - high
     - A response lane, ``cl_rdat_rsp_``, beside the data lane, and a slice
       output for it.
     - ``test=mixed`` at one request a cycle, half reads, prints
       ``FIGURE requests_per_kcycle`` (goal at least 990) and checks one
       beat a cycle on ``cl_rdat``.
   * - R3
     - With ``chi_txreq_lcrdv`` low for 20 cycles, eight slices each offer a
       flit a cycle and the top has nowhere to put 160 flits. The same
       happens when ``cl_rdat_ready`` drops.
     - high
     - Every slice output is credited by the top, with per-slice staging
       queues sized to each credit loop.
     - ``test=backpressure`` withholds TXREQ link credits for 200 cycles and
       holds ``cl_rdat_ready`` low for 500, and the scoreboard checks that
       nothing is lost or duplicated.
   * - R4
     - 512 entries at one line every two cycles allow an entry lifetime of
       exactly 1,024 cycles, and the engine adds 13 to 20 cycles of its own.
       With random addresses and an in-order ingress, one full slice blocks
       the rest. A queue model gave 80 to 83% of full bandwidth at 1,024
       cycles and 89 to 94% at 900. Going to 96 entries would need 14 macros
       a slice against the 8 planned.
     - high
     - Entries stay at 64. The specification defines the round trip as the
       one the cluster sees and states the fabric latency that it leaves. The
       workload is a read stream spread over the slices at a 1,024-cycle
       round trip, and the random-address figure is measured and reported as
       a known limit.
     - ``test=workload`` prints ``FIGURE read_beats_per_kcycle`` (goal at
       least 990). ``test=random`` prints
       ``FIGURE random_read_beats_per_kcycle``, which the README records.
   * - R5
     - Protocol credits handed out by each slice's waiting status: slice 3
       waits on key (H, 2), slice 5's RetryAck with that key is in flight,
       and two grants arrive. Slice 3's status is stale for about six
       cycles, both grants go to slice 3, and slice 5's entry waits forever.
       Separately, a pool of 8 keys with 9 home nodes whose grants all come
       before their RetryAcks has no row for the ninth grant. Dropping it
       hangs a request, and stalling RXRSP deadlocks behind it.
     - high
     - A slice asks the pool only for an entry that has its RetryAck, naming
       the key. The pool only counts unclaimed grants by key, in 16 keys
       (stated in the integration notes), and never stalls RXRSP.
     - Message model with two home nodes, a grant before its RetryAck and two
       entries waiting on one key (with a pool that ignores the key it finds
       a reissue without a credit, ``pcrd_two_keys.hex``). ``test=retry``
       with retries from several home nodes, early grants and simultaneous
       grants, and an assertion that RXRSP never stalls on the pool.
   * - R6
     - A one-hot select of the matching entry's state: a snoop to line L hits
       entry 10 (CompData received) and entry 11 (chained behind it on L),
       and the AND-OR select returns the OR of two state codes, which is no
       state. Two lines share a 14-bit line hash in 11.6% of full slices.
     - high
     - Each CAM entry keeps a registered defer bit, and the decision is the
       OR over 64 entries of hit AND defer.
     - Slice model, whose snoop is decided against two entries of one line
       hash. ``test=snoop`` with a same-line chain and with two lines of
       one line hash, each hit by a snoop.
   * - R7
     - After ``rst_n`` rises the master drives NONSEQ in the next cycle while
       the engine is still in reset behind its synchronizer. The address
       phase completes on HREADYOUT's reset value and the write is lost.
     - high
     - The slave keeps HREADYOUT high during reset, captures the address
       phase in flops that reset does not clear, and inserts wait states
       while a transfer is pending and the internal reset is active.
     - ``test=reset`` writes and reads in the first cycle after ``rst_n``
       rises, on every port.
   * - R8
     - The engine is reset in mid-traffic while the mesh holds its RX
       credits and live TxnIDs. After the reset TxnID 0x085 is allocated
       again, and the old CompData, on a credit granted before the reset,
       fills the new request's line.
     - high
     - The CHI link partner shares ``rst_n``. The specification says so, and
       the testbench resets its fabric model with the engine.
     - ``test=reset`` resets in mid-traffic with flits in flight on every
       channel, then runs traffic with a clean scoreboard.
   * - R9
     - Four trackers and two read-data quarters on one edge of the slice need
       134.4 um of macro column, an even split 100.8 um, against a square
       slice of 90 to 97 um.
     - high
     - Each side edge holds one tracker bank and two read-data quarters, the
       west column mirrored (MY) and the east R0 with pins toward the core,
       so the slice is at least 101 um tall.
     - Slice floorplan run, its picture, and the floorplan check of macro
       orientation and placement.
   * - R10
     - A core sized at 54% of the synthesized area reads 64 to 67% after scan
       (3.4 points) and taps, repair and the clock tree (7 to 10 points).
     - medium
     - 54% is the routed figure. The floorplan is sized at about 44% of the
       synthesized area and corrected from the first routed slice.
     - Utilization script on the placed and the routed slice.
   * - R11
     - About 560 um from the north-east entry to ``u_slice0``'s pin at 45 to
       60 ps per 100 um, plus a slice tree of about 250 ps, is about 590 ps
       in LVT and over 700 ps in RVT, against 595 ps.
     - high
     - The slice's clock pin is at the middle of its north edge. Two balanced
       trunks (north band, row channel) of LVT buffers on wide M6 and M7, an
       LVT slice tree and clock gates, and the split set from a trial clock
       tree of the slice.
     - Trial clock tree of the slice, then the flat insertion and skew script
       on the whole hierarchy.
   * - R12
     - Hold into the macros at the fast corner: 50 ps plus the 10% derate plus
       8 ps uncertainty is 63 ps, and a flop's clock-to-output is 20 to
       30 ps. About 500 inputs a slice need 3 to 5 buffers each (1,500 to
       2,500 cells), and a halo leaves no rows for them.
     - medium
     - The macros are clocked from an early tap about 40 ps ahead, inside the
       100 ps window, and a partial placement blockage replaces the halo.
     - Hold at the fast corner after the slice's clock tree, with the count
       of hold buffers recorded in the runs.
   * - R13
     - M7 runs north to south, so a central return merge pulls about 1,450
       wires across the south band's midline and the TXREQ side about 1,200
       across the north band's. That needs bands of 58 and 48 um, or
       overflows 2.5 to 3 times in 20 um bands.
     - medium
     - Merges and broadcasts are spread along the bands: a central arbiter
       with one request and one grant wire a slice, and one AND-OR bus a
       channel that runs past each column.
     - Top routing (runs 011 and 012): detailed routing closes with no
       violation and sign-off's routing check passes. Global routing still
       leaves tracks over its adjusted capacity in the bands (1,598 on 1,464
       gcell edges after the denser mesh).

Second review
-------------

A second reading of the plan against the requirements gave five more cases.
Each was run on the design as it then stood, and all five held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R14
     - A reset clears the engine and its link partner but not the home nodes
       and memory, which serve other engines. A read of line A is at memory
       when the engine resets. After the reset the first request to the same
       slice reads line B in entry 0, with TxnID 0 again, and A's late
       CompData then matches it and is returned as B.
     - high
     - The specification requires the link partner to keep both links down
       after a reset until the engine's earlier transactions have completed
       in the system, and to complete them itself (discard their answers,
       send the CompAcks they owe, answer snoops). The engine needs no
       change.
     - The last phase of ``test=reset``, in which the home nodes and memory
       run through the reset with reads outstanding. With the drain turned
       off the scoreboard reports the stale line.
   * - R15
     - A MakeUnique's Comp waits on a low ``cl_rdat_rsp_ready``. If CompAck
       left and the entry were freed on the Comp's arrival, the home would
       snoop the line for another cluster, the snoop would reach the cluster
       first, and both would then own the line.
     - high
     - Already in the specification: CompAck only after the cluster has
       taken the Comp, a same-line snoop deferred from the Comp's arrival
       until the entry is freed, and ``cl_rdat_rsp_ready`` independent of
       snoops. The design passed and was left alone.
     - ``test=snoop`` with a CleanUnique and a MakeUnique whose Comp waits
       1,000 cycles while a same-line snoop waits behind it. Message model
       with MakeUnique; its early-CompAck variant ends with two owners.
   * - R16
     - A read whose size field is 32 bytes or less went out with that Size,
       and on a 256-bit port the fabric answers it with one data flit. The
       read-data buffer waits for two, so the entry is never freed.
     - high
     - The cluster interface carries line addresses only, so the engine now
       sends Size 6 in every request flit and every read returns two beats.
       The size field stays in the tracker record and is not sent.
     - ``test=latency`` with every read opcode and every size field 0 to 7,
       against a fabric that answers a Size of 5 or less with one flit (the
       former RTL hangs there).
   * - R17
     - A home may answer a read with DataSepResp from memory and RespSepData
       from itself. The engine takes CompData only, so such a read never
       completes, and had it completed on the data alone, the entry could be
       reused while RespSepData was still on its way.
     - high
     - Open. The specification and the integration notes require the home
       nodes to answer this engine's reads with CompData. The ReadReceipt
       part of the case cannot occur, since the engine sends no ordered
       request, and a ReadReceipt is dropped as unexpected.
     - ``test=separate_data``, which fails and is listed as pending.
       ``test=registers`` sends a ReadReceipt to live reads, which then
       complete normally.
   * - R18
     - A cluster that holds ``cl_rdat_ready`` low until its WriteBack is
       accepted deadlocks with a full slice: the WriteBack waits for an entry
       and the entries wait for their lines to be taken.
     - high
     - The specification and the integration notes require
       ``cl_rdat_ready`` and ``cl_rdat_rsp_ready`` not to depend on the
       acceptance of any ``cl_req`` transfer.
     - Message model: its variant cluster that takes a line only while
       ``cl_req`` can accept ends in a deadlock; the cluster as specified
       does not.

Closure findings
----------------

Counting the layouts of run 012 by cause, and the top's global route by
place, gave four more findings, and the top's clock at global route a
fifth. They touch the plan's budgets, floorplan and clock tree, not its
function.

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 28 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - The slice's minimum input delay of 0 asks each input to hold against
       a launch at the slices' mean clock arrival with no clock-to-output,
       about 30 ps harsher than anything the top presents. Hold repair
       answered with 1,450 buffers a slice, 11,600 in the engine.
     - low
     - Hold budgets taken from what the top presents at FF: inputs +25 ps,
       data outputs -13 ps and status outputs -20 ps from the mean arrival
       (Tracker slice ports, Port budgets).
     - Hold-buffer count (run 013): 1,747 a slice instead of 2,645. The
       project's flat hold check on the release layouts passes at +5.5 ps
       (run 016).
   * - R20
     - The scan stitch orders each chain by place before the clock tree
       exists, so about 6,400 of the slice's 9,088 hops join flops on
       different clock branches. With up to 59 ps between gated branches,
       hold repair puts buffers on 1,177 hops of a slice and 4,085 at the
       top, about 13,500 in the engine, most of which the flat check shows
       to be spare.
     - low
     - Each chain is stitched again after the tree, before hold repair, by
       leaf net and clock branch. The scan-hop buffers fell to 127 in a
       slice and 116 at the top in the release 1.1 layouts (runs 017 to
       019).
     - Hold-buffer count (runs 013, 017 and 018). Scan shift through every
       chain passes on the restitched layouts (run 019).
   * - R21
     - The top's ECO moves clock branches toward the slices' latency and
       then repairs hold on estimates of wires that it routes afterwards.
       Its two rounds added 4,699 hold buffers, of which the flat check
       shows about 3,600 to be spare.
     - low
     - The hold repair kept slack in hand at ends that met the margin
       narrowly: 4,420 buffers for 340 failing ends in release 1.1's first
       round, 406 when it padded only failing ends (run 020). The ECO now pads
       only failing ends, times the ports' hold budgets from the register
       near the mean that is hardest on them (R24), and ends with a round
       that moves no clock branch. The
       slice's hold repairs and the top's clock tree stage now also pad only
       failing ends (run 023).
     - Hold-buffer count (runs 013, 018, 020 and 023): a slice holds 372
       hold buffers instead of 894 and the top 2,255 instead of 6,753, and
       sign-off passes at both levels (run 024).
   * - R22
     - The top's global route left 1,490 tracks over its adjusted capacity
       in run 012, all but 18 of them horizontal. Most (1,076) sit at the
       mouth of the row channel, where the column-0 buses leave the row
       channel into the west band and run north or south there instead of
       over the slices on M7. The rest sit where the return lines meet the
       ``cl_rdat`` ports, which stood east of the middle, and under the
       ``chi_rxdat`` ports. M7 over the slices was not short.
     - medium
     - ``cl_rdat`` ports over the middle column channel, scan outputs beside
       the north row, ports four tracks apart, and a sixth of M4 and M5 kept
       in global routing instead of a quarter took the bands' overflow from
       413 to 156 tracks (run 014). The mouth's cause was repair buffers on
       nets that cross a slice, put in the west band as the nearest free
       rows: such nets now get a buffer at their driving end, and their wire
       over the slice stays whole. The ``cl_rdat`` ports spread over 96 um,
       the second placement pass is routability-driven, and the repaired
       layout is routed again in full.
     - Top routing (runs 014 and 018): the first global route leaves 1 track
       over the adjusted capacity instead of 1,367, and the route after the
       repair 12, all with free tracks. Detailed routing closes with no
       violation.
   * - R23
     - The north clock trunk ran in the middle of the north band, on the row
       of one of its M6 straps, so global routing took it onto M4 beside
       full M6 rows. On those routes the north registers' clock came 130 ps
       late at FF, and the repair after global routing added 3,934 hold
       buffers that the routed clock did not need, most of the release's
       input-port hold buffers at the top.
     - low
     - The trunk runs in the gap between two M6 straps two thirds of the way
       up the band's free part, and global routing keeps it on M6.
     - Top routing (run 018): 8 hold buffers from that repair on the same
       placement, 206 on the final one.
   * - R24
     - The port budgets count from the register nearest the mean clock
       arrival, which turns on a few ps: the layout's timer and sign-off's
       put the mean at FF 5.2 ps apart and took different registers, whose
       early and late arrivals differ by up to 47 ps, and the choice moved
       the inputs' hold by 7 ps. For an output's hold check the layout's
       timer and the flat check take the register's late arrival, sign-off
       its early one.
     - medium
     - The ECO rounds and the final reports time port hold from the
       register within 10 ps of the FF mean that is hardest on each side:
       inputs from the earliest early arrival, outputs from the latest late
       arrival (``flow/top/port_hold.tcl``). Sign-off's own choice is
       unchanged and decides.
     - Run 020: sign-off's timing of the top passes at hold +5.1 ps (FF),
       where padding failing ends alone had failed at -5.2 ps; a version
       that read outputs as sign-off does passed sign-off and failed the
       flat check by 6.0 ps on 18 outputs.
   * - R25
     - The top's bands joined their rails to vertical straps on M5 every
       5.4 um, through a via stack at every rail, and each stack put an M4
       pad on the row. Along every strap part of M4, the bands' main
       horizontal layer, was closed, so each strap was a narrow place that
       every horizontal wire of the band had to pass. All 41 gcell edges that
       release 1.3's first global route left over the reserve stood on or
       within 0.2 um of such a strap.
     - medium
     - The bands' vertical straps are on M3, which a rail reaches through
       one via, three tracks wide so that the pins beside them keep their
       way up, and both band strap layers step 10.8 um.
     - Top routing (run 025): the first route leaves 16 tracks over the
       reserve instead of 43 and the route after the repair 7 instead of
       28, one of the 16 within 0.2 um of a strap, and detailed routing
       closes with no violation. The rails now reach 5.4 um, and the worst
       drop of the top's own cells rose from 4.7 to 11.8 mV (1.68%), inside
       the top's 2% share.
   * - R26
     - Three lanes of a slice (the issue of waiting requests, responses to
       ``cl_rdat_rsp`` and CompAcks to TXRSP) and the freeing of done
       entries took the lowest entry first, and freed entries are
       reallocated lowest first. Under sustained traffic new requests keep
       the low entries busy, so an entry with a high index could wait as
       long as the traffic lasted. Before the change, ``test=backpressure``
       saw a Comp of slice 4 passed by 497 later ones on its way to the
       cluster, and a request passed by 605 later ones on its way to TXREQ.
     - high
     - Each of the four picks is the two-level round robin
       ``rnf_entry_arbiter``, whose pointers move only when the grant is
       taken, so an entry waits for at most 63 grants to other entries of
       its slice. A reissue still goes before a waiting entry.
     - ``test=backpressure``: a response, a CompAck and a request each kept
       waiting while entries below it are refilled, with the number of later
       ones that pass each entry held to 63.
   * - R27
     - ``ahb_hreadyout`` was cleared through gates by the synchronized
       reset, which ``rst_n`` sets at once. A reset that falls between two
       edges while a transfer taken at edge 0 waits raised the port at no
       clock edge, where the master and the other slaves may disagree on
       whether the transfer ended.
     - medium
     - A second two-stage synchronizer gives a reset that is released at
       the same edge but asserted only at an edge, and that reset holds the
       transfer, so ``ahb_hreadyout`` is an AND of flops.
     - ``test=reset``: every change of the control outputs within 0.1 of a
       period after a rising edge, with a reset 0.7 ns after edge 1.
