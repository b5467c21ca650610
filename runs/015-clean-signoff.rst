One make signoff from a clean checkout of run 012's design
==========================================================

We ran ``make signoff`` once in a fresh clone at commit 9fc533a, whose design,
constraints and flow are those of run 012, with ``build/`` an empty folder
under ``/var/cache``. It built both levels from RTL to GDS, ECO rounds
included, ran the sign-off command on the slice and then on the top, and then
the project's own checks. Other runs shared the machine's 15 cores for most of
its time, so its durations are upper bounds.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 13:55:37
     - 3 min 14 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 13:58:51
     - 38 min 56 s
   * - top sign-off run
     - 14:37:47
     - 99 min 41 s
   * - own checks
     - 16:17:28
     - 1 min 40 s
   * - in all
     -
     - 2 h 23 min 32 s

The verdict lines::

    SIGNOFF PASS rnf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_rnf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    clock_tree: PASS
    flat_timing: PASS
    layout_targets: PASS
    reset_sim: PASS
    scan_shift: PASS

Every recorded figure of both levels came out equal to run 012's, not merely
within the record check's 2%: setup +102.5 ps and hold +11.5 ps in the slice,
setup +22.4 ps and hold +8.0 ps at the top, 1.58% drop, 1.696 m of wire
and 524.45 mW at the top. The flow is pinned at 8 threads, every stage is
redone by the content of its inputs, and a clean build reproduces the recorded
one exactly.

Nothing failed or was left out. The top's sign-off run took most of the time,
and its DRC the last 14 minutes of it.
