Release 1.4: one make signoff from a clean checkout of f95d9a5
==============================================================

Release 1.4 is commit f95d9a5. We cloned it into a fresh folder, made
``build/`` an empty folder under ``/var/cache``, and ran ``make signoff`` once.
Against release 1.3 (run 024) the top's bands have their vertical power
straps on M3 instead of M5, and both band strap layers step 10.8 um (run 025);
the slice, the RTL, the constraints and the bench are unchanged.

The figures recorded before the run come from the build of run 025 (layout
3), with ``--record`` at the top; the slice's recorded figures are those of
run 023, which its sign-off run here matched. The final DEFs of both levels
in this run are byte for byte those of that build. From about 15:18 to 15:48
a landing check (``.ci/run`` at the same commit) ran beside the top's sign-off
run, and passed in 29 min 29 s.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 14:36:19
     - 3 min 22 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 14:39:41
     - 30 min 33 s
   * - top sign-off run
     - 15:10:14
     - 1 h 20 min 50 s
   * - own checks
     - 16:31:04
     - 1 min 36 s
   * - in all
     -
     - 1 h 56 min 21 s

The verdict lines::

    SIGNOFF PASS rnf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_rnf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    clock_tree: PASS
    layout_targets: PASS
    scan_shift: PASS
    reset_sim: PASS

The top's record check passed on all 22 of its figures and the slice's on
all 21. The top's mutants: 28 of 30 caught, 20 of 20 control; the slice's 30
of 30 and 19 of 20. The survivors are those of release 1.3: the lost resets
of ``ack_sent`` and ``dispatch`` at the top and the early clock gate of an
entry's first response slot in the slice (see the testbench notes). The
bench's runs took 50 s in the slice's run and 42 s in the top's. ``make
cell-counts hold-buffers`` and ``make handoff`` ran after the run on the same
build. Sign-off's timing of the top gave +18.6 ps of hold at SS in both
modes, and the slice's +14.5 ps.

.. list-table:: Figures of the two releases
   :header-rows: 1

   * - figure
     - release 1.3, run 024
     - release 1.4, this run
   * - slice setup at SS / hold at FF (sign-off)
     - +100.8 / +6.1 ps
     - +100.8 / +6.1 ps
   * - top setup at SS / hold at FF (sign-off)
     - +12.2 / +5.5 ps
     - +14.0 / +5.1 ps
   * - flat setup / hold over both levels
     - +19.2 / +4.5 ps
     - +15.5 / +5.1 ps
   * - hold buffers, slice / top / engine
     - 372 / 2,255 / 5,231
     - 372 / 2,280 / 5,256
   * - placed cells without fill, slice / top / engine
     - 34,071 / 62,934 / 335,502
     - 34,071 / 62,215 / 334,783
   * - insertion at the latest flop / skew over 90,887 flops (SS)
     - 524.7 / 67.7 ps
     - 531.5 / 74.8 ps
   * - port registers from the mean arrival, top (functional, SS)
     - 34.1 ps
     - 41.1 ps
   * - drop, top VDD / VSS
     - 1.57 / 1.39%
     - 1.68 / 1.58%
   * - engine power at the workload
     - 521.3 mW
     - 521.4 mW
   * - top wire length
     - 1.510 m
     - 1.498 m
   * - top global route, tracks over the reserve (first / after the repair)
     - 43 / 28
     - 16 / 7

The flat check could spare 583 of the top's 2,280 hold buffers and, as
before, 348 of a slice's 372 (``make hold-buffers``).

What this run leaves open, and what it did not check:

- The top's global route still leaves tracks over the reserve, now 16 and 7,
  no longer gathered on the power straps (run 025).
- The worst drop is now at the top's own cells (1.68%), with 0.32 points of
  the top's share left (run 025).
- The skew over all flops rose from 67.7 to 74.8 ps at SS, inside the 100 ps
  limit; the top's clock tree was built anew on the new grid and was not
  compared branch by branch with the release's.
