Tracker rebank for the memory release
=====================================

The memory release withdraws ``fakeregfile_64x64``, the 64-word by 64-bit
two-port register file that the tracker was first planned on. Each slice's
tracker now keeps the 64-bit records of its 64 entries in four
``fakeregfile_32x46`` macros. The entries are split into two banks of 32
words by ``txn_id[0]``, which is bit 0 of the entry number, and each bank is
two macros wide. The low macro of a bank holds record bits [45:0] and the high
macro holds bits [63:46] in its bits [17:0]. Its other 28 bits are never
written and stay masked. The place of the banks in the slice is given in the
plan (Sawatch-RNF plan, sections Memories and Floorplan).

.. list-table::
   :header-rows: 1

   * - bank
     - entries
     - record bits [45:0]
     - record bits [63:46]
     - column
   * - 0
     - even (``txn_id[0]`` = 0)
     - ``u_tracker.u_trk_b0_lo``
     - ``u_tracker.u_trk_b0_hi``
     - west
   * - 1
     - odd (``txn_id[0]`` = 1)
     - ``u_tracker.u_trk_b1_lo``
     - ``u_tracker.u_trk_b1_hi``
     - east

A record is written once, into the bank of its entry, when the entry is
allocated. It is read to reissue an entry that a home node retried, and to
issue an entry that could not go out at allocation, because it waited behind
an earlier request to its line or the issue stage was busy. The macro takes
the read address into its address register at one edge, and the record
register (``u_tracker.record``) takes the word of the selected bank at the
next. The bank is selected by ``read_entry_q[0]``, the registered entry bit.

Every figure in this note comes from run 016, the release run at commit
afa9130 for both levels (``make rebank-report`` on its build gives the macro
counts and the tracker's paths). Release 1.1 (run 019) changes neither the
RTL nor the macros. The same report on its build gives the same macro counts
and no withdrawn macro, and the tracker's read paths at SS keep 708.8 ps of
slack or more, its read enable and address 104.3 ps or more.
Figures that rest on the register files are estimates, because both macros
have a typical timing view only. Sign-off times them with a 10% derate, so
the macro's 218 ps from clock to read data is taken as 239.8 ps.

No withdrawn macro
------------------

The flow builds each level's memory list with ``scripts/memory_list.tcl``. It
takes every ``fakeram*`` and ``fakeregfile*`` LEF of the kit, drops the names
in ``flow/withdrawn_memories.txt`` (only ``fakeregfile_64x64`` at present) and
writes the rest to ``released.txt``. The released memories that the level's
RTL instantiates go to ``memories.txt``, the only list from which synthesis
and the layout stages take the macros' LEF and Liberty. If the RTL
instantiates a withdrawn memory, the script stops the build.

In run 016, ``released.txt`` of both levels holds 17 of the kit's 18
memories, all but ``fakeregfile_64x64``. ``memories.txt`` of both levels holds
``fakeregfile_128x64`` and ``fakeregfile_32x46``.

We counted the macros in the final layouts of both levels, by master name in
``final.v``, in the COMPONENTS of ``final.def``, and as cell references by name
in ``final.gds`` with KLayout's Python module. The top's netlist and DEF hold
the eight slices as blocks, so their register files are counted at the slice
level. The top's GDS has the slice merged in, where the slice's cell
references each register file four times and is itself placed eight times.

.. list-table:: Register-file instances in the final layouts of run 016
   :header-rows: 1

   * - level and file
     - ``fakeregfile_32x46``
     - ``fakeregfile_128x64``
     - ``fakeregfile_64x64``
     - ``rnf_slice``
   * - slice, ``final.v`` and ``final.def``
     - 4
     - 4
     - 0
     -
   * - slice, ``final.gds``
     - 4
     - 4
     - 0 (no such cell)
     -
   * - top, ``final.v`` and ``final.def``
     - 0
     - 0
     - 0
     - 8
   * - top, ``final.gds`` with the slices merged
     - 32
     - 32
     - 0 (no such cell)
     - 8

That is 64 register files in the engine, 32 of each listed macro, and none of
the withdrawn one. The 128x64 macros are the read-data buffer's, which the
release leaves as it was. No cell of either GDS has ``64x64`` in its name.

The project's check ``scripts/check_withdrawn.tcl``, run on the final netlist,
DEF, ``memories.txt`` and ``released.txt`` of both levels, passes::

    check_withdrawn: PASS, 8 files free of fakeregfile_64x64

That check reads lists, netlists and DEFs only, so the GDS files are covered
by the count above.

Tracker read
------------

We timed the slice in a session of the layout tool on sign-off's netlist of
the slice, with sign-off's SS parasitics and the constraints that sign-off
applied. The session finds the slice's worst path where sign-off does
(``u_entry.state[0]`` to ``u_entry.state[174]``), at 124.4 ps against
sign-off's 125.2 ps. For each bank we took the worst setup path through the
read data of its two macros. Both end at ``u_tracker.record[36]`` and start
from the low macro.

.. list-table:: Worst read path of each bank at SS, run 016 (ps)
   :header-rows: 1

   * - step
     - bank 0
     - bank 1
   * - clock at the macro (early tap)
     - 160.8
     - 160.3
   * - clock to ``rdata_out[36]`` (estimate)
     - 239.8
     - 239.8
   * - bank select (``_37443_``, AO33x2, with its wire)
     - 69.3
     - 86.7
   * - load enable of the record register (``_37444_``, AO21x1)
     - 38.2
     - 38.2
   * - data arrival at ``u_tracker.record[36]/D``
     - 508.1
     - 525.0
   * - required time
     - 1,239.3
     - 1,239.3
   * - slack (estimate)
     - 731.2
     - 714.3
   * - slack after detailed placement, ideal clock, at ``record[14]``
       (estimate)
     - 696.7
     - 676.6

From the macro's clock pin to the record register the read takes 347.3 ps
from bank 0 and 364.7 ps from bank 1 of the 1,111 ps period, so it stays one
cycle with room to spare. The bank select's own share is 69.3 ps from the
west column and 86.7 ps from the east one, against about 60 ps in the plan
(Sawatch-RNF plan, Timing budgets). These are SS cells on sign-off's wires,
but their input slew is the macro's, from its typical view, so they are
estimates too. The select bit itself fans out through two buffers to the 53
record bits that are read back. Its worst path, from ``read_entry_q[0]`` to
``u_tracker.record[36]``, has 656.4 ps of slack and rests on no macro.

The paths that load the macros' address registers end at a macro's setup
time, which also comes from the typical view. Their worst slacks at sign-off
are 149.9 ps into a read address pin and 151.3 ps into the read enable of
bank 0, and 141.4 ps and 132.4 ps for bank 1 (estimates). All four start at
``u_entry.state`` and run through the pick of entries waiting to issue.

Reissue path
------------

A reissue crosses the tracker in three register stages. The reissue register
in the retry unit (``u_retry.reissue_valid`` and ``reissue_entry``), loaded
by a PCrdGrant, goes through the issue stage's read pick, which puts a
reissue ahead of entries waiting to issue, and then through the bank select
(``read_entry[0]`` gated by the read launch) to the read enable of one bank.
The read follows as above. From the record register, ``record_valid`` makes
the issue stage take the record instead of a new request from the allocation
register. The record's address is folded to its home index and added to
``HN_BASE``, and for a reissue the RetryAck's SrcID replaces that target
before the TXREQ flit register (``u_issue.req_out_flit``).

.. list-table:: Reissue path at SS, run 016 (slack in ps)
   :header-rows: 1

   * - stage
     - from
     - to
     - placed
     - signed off
   * - launch, bank 0
     - ``u_retry.reissue_valid``
     - ``u_trk_b0_hi.u_macro/ren_in``
     - 446.2 (estimate)
     - 456.3 (estimate)
   * - launch, bank 1
     - ``u_retry.reissue_valid``
     - ``u_trk_b1_hi.u_macro/ren_in``
     - 467.7 (estimate)
     - 477.6 (estimate)
   * - read, bank 0
     - ``u_trk_b0_lo.u_macro``
     - ``u_tracker.record[14]`` placed, ``[36]`` signed off
     - 696.7 (estimate)
     - 731.2 (estimate)
   * - read, bank 1
     - ``u_trk_b1_lo.u_macro``
     - ``u_tracker.record[14]`` placed, ``[36]`` signed off
     - 676.6 (estimate)
     - 714.3 (estimate)
   * - issue
     - ``u_tracker.record_valid``
     - ``u_issue.req_out_flit[10]``
     - 65.9
     - 135.4

The placed figures come from a session on the slice's database after
detailed placement (``6_detail_place``), with the flow's SDC, an ideal clock
and parasitics estimated from placement, in the same way as the flow's placed
report. That session gives the same worst path as the flow's report
(``placed_setup.rpt``, 65.87 ps), which is the issue stage of the reissue. The
signed-off figures come from the sign-off session above. The macros are
clocked from an early tap (Sawatch-RNF plan, Clock), which in this session
reaches them 82.3 ps (bank 0) and 81.7 ps (bank 1) before the reissue
register, OCV included. The launch stages still gain about 10 ps after the
clock tree, because repair after placement upsized their cells and made the
logic about 92 ps faster. The issue stage gains 69.5 ps after the clock tree
and is the only stage whose slack does not rest on the macros' view.

Request latency
---------------

The specification bounds the request latency at seven cycles, counted from
the ``cl_req`` handshake to the edge at which the link partner samples
``chi_txreq_flitv`` (Sawatch-RNF interface, Request path). A new request is
issued straight from the issue stage's allocation register and does not read
the tracker, so the rebank touches this path only through the tracker write at
allocation, which goes to one bank by the entry's bit 0.

The testbench's ``test=latency`` sends 32 requests without contention, each
of the 16 request opcodes twice, four in every slice so that both rows and
every column are used, with NODE and HNMAP changed from their reset values. The
run fails if any of them reaches TXREQ in other than six cycles, and it
reports the worst of them.

.. list-table:: Request latency, sign-off runs of run 016 (cycles, bound 7)
   :header-rows: 1

   * - design simulated
     - slice's run (afa9130)
     - top's run (afa9130)
   * - RTL
     - 6
     - 6
   * - synthesized netlist of the level, four start states
     - 6
     - 6
   * - final netlist of the level, four start states
     - 6
     - 6

In the netlist runs the level being signed off is a netlist and the other
level is RTL. The four start states are three random ones and all ones. Best
and worst were six cycles in every run, and ``bench_request_latency_cycles``
is 6 in both levels' sign-off reports. Reissues and entries released from a
wait are not covered by the bound, which is for requests without contention.
