Release 1.5: one make signoff from a clean checkout of ae839ca
==============================================================

Release 1.5 is commit ae839ca. We cloned it into a fresh folder, made
``build/`` an empty folder under ``/var/cache``, and ran ``make signoff`` once.
Against release 1.4 (run 026) the RTL has the slices' round-robin picks and
the flop-driven ``ahb_hreadyout`` (R26, R27), the slice's outline follows from
the frozen RTL's synthesized area, and the bench checks the picks' bounds and
the control outputs' edges (run 027).

The figures recorded before the run come from the build of run 027. The
final DEFs of both levels in this run are byte for byte those of that build,
and the own checks' reports agree with it line for line. A landing check at
ae839ca, beside the top's sign-off run, failed its file-list check (the
other steps that ran passed, and we stopped it after them), since ``rnf_entry_arbiter.v`` stood after the modules that use it in
``design.json`` and ``designs/rnf_slice.json``. Commit bc28ebb puts it first,
both levels synthesize from the new order to byte-identical netlists in the
build of run 027 with no layout stage rerun, and the landing check at bc28ebb
passed all seven steps in 33 min 28 s beside the top's sign-off run.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 05:07:21
     - 2 min 54 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 05:10:15
     - 33 min 36 s
   * - top sign-off run
     - 05:43:51
     - 1 h 36 min 57 s
   * - own checks
     - 07:20:48
     - 2 min 9 s
   * - in all
     -
     - 2 h 15 min 36 s

The verdict lines::

    SIGNOFF PASS rnf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_rnf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    clock_tree: PASS
    layout_targets: PASS
    scan_shift: PASS
    reset_sim: PASS

The top's record check passed on all 22 of its figures and the slice's on
all 21. The slice's mutants: 30 of 30 caught, 19 of 20 control, with release
1.4's survivor (the early clock gate of an entry's first response slot). The
top's: 27 of 30 and 20 of 20. Two survivors are release 1.4's lost resets
(``ack_sent`` and ``dispatch``). The third changes slice 1's response pick::

    survivor 0 (all): rtl/rnf_entry_arbiter.v:28: u_slice1.u_response_pick.group_request[1] stuck at 0 in 'bits & mask', in the logic of u_slice1.u_response_pick.group_above (Yosys's $and, pin A, bit 1 of 8)

The bench checks the response lane's bound in slice 4 only, so it does not
exercise a change confined to slice 1. This survivor was not run in a copy
and has no better test yet. The bench's runs took 63 s in the slice's run and
70 s in the top's, with the top's layout beside the first and landing
checks beside the second.

.. list-table:: Figures of the two releases
   :header-rows: 1

   * - figure
     - release 1.4 (run 026)
     - release 1.5
   * - slice setup, hold (SS, FF)
     - +100.8 ps, +6.1 ps
     - +126.0 ps, +8.1 ps
   * - top setup, hold (SS, FF)
     - +14.0 ps, +5.1 ps
     - +4.3 ps, +5.2 ps
   * - flat setup, hold
     - +15.5 ps, +5.1 ps
     - +6.1 ps, +3.7 ps
   * - insertion, skew (SS)
     - 531.5 ps, 74.8 ps
     - 544.5 ps, 69.3 ps
   * - port registers from the mean (top, SS)
     - 41.1 ps
     - 29.2 ps
   * - engine power at the workload
     - 521.4 mW
     - 525.9 mW
   * - top drop, VDD and VSS
     - 1.68%, 1.58%
     - 1.59%, 1.41%
   * - slice drop, VDD and VSS
     - 0.89%, 0.87%
     - 0.89%, 0.87%
   * - top global route, first and after the repair
     - 16, 7
     - 1, 4

The top's worst VDD drop is 11.1 mV at ``load_slew193190`` (267.46, 270.81),
a slew buffer of the north band over slice 5, and its worst VSS drop 9.9 mV
at a clock buffer of the north band over slice 6. At the slices' supply pins
the top's drop is at most 11.1 mV on VDD (``u_slice4``) and 9.9 mV on VSS
(``u_slice2``), read from the analysis's voltage files.
