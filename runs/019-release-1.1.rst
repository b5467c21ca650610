Release 1.1: one make signoff from a clean checkout of 035a7d9
==============================================================

Release 1.1 is commit 035a7d9. We cloned it into a fresh folder, made
``build/`` an empty folder under ``/var/cache``, and ran ``make signoff`` once.
Against release 1.0 (run 016) it carries the scan order by clock branch (run
017), the buffers at the driving end of the nets that cross a slice, the
north trunk between two M6 straps, the routability-driven second placement,
the wider row of ``cl_rdat`` ports and the full global route after the
repair (run 018).

A first attempt at 8ef53d2 built the slice and then stopped: with the slice's
sign-off and the top's layout running side by side, make looked for a rule
for the stitch's chain listing, which the clock tree stage's stamp names,
before the stitch had written it. Commit 035a7d9 gives each listing a rule
that follows its stitch database, and the run below is the second attempt.

The figures recorded before the run come from a build of 9bf6ffa, with
sign-off's size, layout, timing and power checks run on it with
``--record`` (run 018). The final DEFs of both levels in this run are byte
for byte those of that build, and its record check passed on all 22 of
the top's figures and all 21 of the slice's.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 22:12:31
     - 2 min 50 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 22:15:21
     - 29 min 54 s
   * - top sign-off run
     - 22:45:15
     - 1 h 30 min 35 s
   * - own checks
     - 00:15:50
     - 1 min 49 s
   * - in all
     -
     - 2 h 5 min 8 s
   * - ``make handoff`` afterwards
     -
     - 2 min 44 s

The verdict lines::

    SIGNOFF PASS rnf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_rnf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    clock_tree: PASS
    layout_targets: PASS
    scan_shift: PASS
    reset_sim: PASS

.. list-table:: Figures of the two releases
   :header-rows: 1

   * - figure
     - release 1.0, run 016
     - release 1.1, run 019
   * - slice setup at SS / hold at FF
     - +125.2 / +9.4 ps
     - +89.7 / +11.4 ps
   * - slice hold buffers, placed cells without fill
     - 1,747 of 35,434
     - 894 of 34,593
   * - top setup at SS / hold at FF
     - +8.9 / +5.5 ps
     - +28.9 / +13.4 ps
   * - flat setup / hold over both levels
     - +3.0 / +5.5 ps
     - +36.6 / +6.1 ps
   * - top hold buffers, placed cells without fill
     - 10,778 of 73,091
     - 6,753 of 67,550
   * - hold buffers in the engine
     - 24,754
     - 13,905
   * - top first global route, tracks over the adjusted capacity
     - 1,367
     - 1
   * - top wire length
     - 1.728 m
     - 1.537 m
   * - insertion at the latest flop / skew over 90,887 flops (SS)
     - 537.6 / 51.3 ps
     - 525.9 / 63.0 ps
   * - port registers from the mean arrival, top (functional, SS)
     - 18.7 ps
     - 28.1 ps
   * - drop, top VDD / VSS
     - 1.57 / 1.39%
     - 1.57 / 1.40%
   * - engine power at the workload
     - 524.7 mW
     - 522.3 mW
   * - slice utilization
     - 54.02%
     - 53.42%
   * - mutants caught, top (all, control)
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants caught, slice (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - bench on the RTL, slice run
     - 42 s
     - 45.5 s

The skew over all flops grew by 12 ps, because the north row's slices are
now clocked about 21 ps before the south row's (462.9 to 492.0 ps against
483.9 to 512.4 ps at SS), and the window of the top's port registers grew
from 18.7 to 28.1 ps. Both stay inside their limits (100 ps and 55.6 ps).
The slice's utilization fell by 0.6 points with the hold buffers that the
scan order took out, and stays within a point of the plan's 54%.

What this run leaves open, and what it did not check:

- The top's global route leaves 1 track over the adjusted capacity at the
  first route and 12 after the repair (run 018).
- The ECO rounds' 4,724 hold buffers at the top, of which the flat check
  finds 4,319 spare, stay in (R21).
- The two lost resets at the top and the early clock gate in the slice
  survive the mutation check, argued in the testbench's notes and not
  proved.
- Sign-off ran without ``--release``, which bars any open item; the bench's
  listed miss ``separate_data`` stands in the pending list.
