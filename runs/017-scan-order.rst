Scan order by clock branch
==========================

The scan stitch orders each chain by place after global placement, before
the clock tree exists. In the release layouts 6,369 of the slice's 9,109 scan
hops and 15,914 of the top's 17,638 joined flops on different clock leaf nets,
and hold repair put buffers on 1,324 hops of each slice and 4,246 at the top
(run 013, The release layouts). Scan order is free within a chain, so we now
stitch every chain again once the tree is built.

Restitch
--------

The clock tree stage of each level calls ``restitch_scan_chains`` after the
tree and before ``repair_design`` and the setup and hold repairs. It reads
the chains of the stitch by place (``5_scan_stitch.chains``) and keeps each
chain's flops, its ``scan_in`` net and its scan-out buffer. The flops are
grouped by the net on their clock pin, and the leaf nets by the clock gate
above them. At the top a group's free registers are headed by their
``*_registers_clock_driver`` instead, and an ungated leaf net in the slice
heads its own group. Groups, leaf nets and flops are each visited in a greedy
nearest-neighbour tour, starting at the old chain's first flop. Every SI then
joins the QN net of the flop before it, and any buffer that repair had put on
an old hop and that now drives nothing is taken out. The new order goes to
``7_clock_tree.chains``, which the scan shift check reads. The top's chains
through the slices are not touched.

On the release slice's clock tree database we first tried the order of the
stitch by place, with groups and flops sorted by their mean place along the
old snake. It crossed the same 774 leaf nets but took 39.1 mm of hop wire
against 13.8 mm before. The tours bring that to 22.2 mm. At the top they shorten the hops
from 175.2 mm to 46.8 mm, since the stitch by angle there made long hops.

.. list-table:: Hops of the restitch, from the clock tree stages' logs
   :header-rows: 1

   * - level
     - chains
     - leaf nets crossed, before
     - after
     - hop wire before (mm)
     - after (mm)
   * - slice
     - 0 to 3
     - 6,369
     - 774
     - 13.8
     - 22.2
   * - top
     - 32 to 35
     - 16,005
     - 1,043
     - 175.2
     - 46.8

Each log line has the figures of one chain, for example::

    scan_order: chain 2, 2278 flops on 238 leaf nets under 233 branches, hops across leaf nets 1913 before, 237 after, across branches 1911 before, 232 after, hop wire 3326 um before, 5048 um after
    scan_order: chain 33, 4495 flops on 217 leaf nets under 103 branches, hops across leaf nets 4111 before, 216 after, across branches 4049 before, 102 after, hop wire 47967 um before, 10950 um after

Results
-------

Both levels were built at 8 threads from the release build, the slice from
its clock tree stage and the top from its floorplan, since the slice's new
timing views are inputs of every top stage (its abstract is byte for byte
the release one). Hold buffers were counted on the final layouts with
``make build/reports/hold.rnf_slice.txt build/reports/hold.sawatch_rnf.txt``,
before on the release build and after on the new one.

.. list-table::
   :header-rows: 1

   * - figure
     - slice, release
     - slice, restitched
     - top, release
     - top, restitched
   * - hold buffers on scan hops
     - 1,324
     - 127
     - 4,246
     - 110
   * - on input ports
     - 384
     - 688
     - 4,698
     - 4,404
   * - from slice outputs
     -
     -
     - 1,766
     - 1,955
   * - on output ports
     - 25
     - 57
     - 42
     - 469
   * - other causes
     - 14
     - 22
     - 26
     - 13
   * - hold buffers in all
     - 1,747
     - 894
     - 10,778
     - 6,951
   * - cells without fill and taps
     - 33,770
     - 32,929
     - 68,332
     - 65,903
   * - scan hops across leaf nets in the final layout
     - 6,369
     - 765
     - 15,914
     - 964
   * - flow's final setup at SS (ps)
     - +115.9
     - +78.2
     - +5.4
     - -0.8
   * - flow's final hold at FF (ps)
     - +12.6
     - +10.6
     - +5.5
     - +13.6

The engine holds 8 x 894 + 6,951 = 14,103 hold buffers, against 24,754 in
the release layouts. The hold repair after the slice's tree inserted 320
buffers where the release's inserted 735, and the top's 1,517 where the
release's inserted 2,333. Its first ECO round inserted 1,680 where the
release's inserted 3,599, and moved 18 clock branches instead of 24.

The slice's ECO repair put 337 buffers on input ports (29 in the release)
and 28 on scan hops (279). It repairs to a 5 ps margin, and on the routed
slice ``rst_n`` into ``reset_n`` held by 1.99 ps and ``dat_in_data[26]`` by
3.68 ps, where the release's worst path before its ECO held by 9.25 ps. The
slice's worst setup path at SS, ``u_entry.state[4]`` to
``u_entry.state[141]``, is a functional one whose launching flop stayed
SDFHx1, where in the release setup repair had sized the corresponding flop to
SDFHx4.

The top's final setup at SS misses by 0.77 ps on ``ahb_haddr[11]`` into
``u_regs.read_error``, an AHB input path (+5.38 ps on the same endpoint in
the release). The top was placed afresh, and its placed layout already
differs from the release one (its worst placed setup path is -148.8 ps
against -0.75 ps) before the restitch runs, so this is not traced to the scan
order.

The scan shift check passed at both levels on the flow's final netlists and
the new listings, with the sign-off runs' netlists kept out
(``make scan-shift SIGNOFF_RUNS=build/no-signoff-run``). Every one of the 40
chains shifted through exactly as many flops as it was stitched with, and
gave no wrong bit.

What was not checked
--------------------

- Sign-off was not run on these layouts, nor the flat timing, the flat hold
  margin of each cause (``make hold-buffers``), the equivalence check or the
  other own checks.
- The top's setup miss of 0.77 ps at SS is open. It sits on an input path
  that the restitch does not touch, and was not traced further.
- The rise in the slice's input-port buffers at its ECO, and in the top's
  output-port buffers at its first ECO round (459), was not traced beyond the
  worst paths above.
- One comment of ``flow/scan_order.tcl`` was corrected after the run, so
  the clock tree stages of both levels will run again on the next make.
