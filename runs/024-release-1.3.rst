Release 1.3: one make signoff from a clean checkout of 71e09f3
==============================================================

Release 1.3 is commit 71e09f3. We cloned it into a fresh folder, made
``build/`` an empty folder under ``/var/cache``, and ran ``make signoff`` once.
Against release 1.2 (run 021) every hold repair of both levels pads only the
ends that miss its margin (run 023), the bench checks the round-robin bound
of the snoop merge onto ``cl_snp``, and the TXREQ turns monitor no longer
relies on a static initializer.

The figures recorded before the run come from the build of run 023, with
``--record`` at both levels. The final DEFs of both levels in this run are
byte for byte those of that build, on which the own checks and the hold
buffer estimate of run 023 were first run. From 10:03 to 10:35 a landing check
(``.ci/run`` at the same commit) ran beside the top's sign-off run, which took
12 minutes longer than in run 021.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 09:14:46
     - 3 min 35 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 09:18:21
     - 40 min 8 s
   * - top sign-off run
     - 09:58:29
     - 1 h 42 min 7 s
   * - own checks
     - 11:40:37
     - 1 min 52 s
   * - in all
     -
     - 2 h 27 min 45 s

The verdict lines::

    SIGNOFF PASS rnf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_rnf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    clock_tree: PASS
    layout_targets: PASS
    scan_shift: PASS
    reset_sim: PASS

The top's record check passed on all 22 of its figures and the slice's on
all 21. The top's mutants: 28 of 30 caught, 20 of 20 control (one of each
drawn set hung the bench, which counts as caught); the slice's 30 of 30 and
19 of 20. The survivors are those of release 1.2: the lost resets of
``ack_sent`` and ``dispatch`` at the top and the early clock gate of an
entry's first response slot in the slice (see the testbench notes). The
bench's runs took 49 s in the slice's run. ``make handoff`` ran after the
run on the same build and wrote both levels' files in about 3 minutes.
The slice's own timing run gave +14.5 ps of hold at SS in both modes, and
the top's +18.3 ps.

.. list-table:: Figures of the two releases
   :header-rows: 1

   * - figure
     - release 1.2, run 021
     - release 1.3, this run
   * - slice setup at SS / hold at FF (sign-off)
     - +89.7 / +11.4 ps
     - +100.8 / +6.1 ps
   * - top setup at SS / hold at FF (sign-off)
     - +31.0 / +5.1 ps
     - +12.2 / +5.5 ps
   * - flat setup / hold over both levels
     - +36.0 / +1.8 ps
     - +19.2 / +4.5 ps
   * - hold buffers, slice / top / engine
     - 894 / 2,560 / 9,712
     - 372 / 2,255 / 5,231
   * - placed cells without fill, slice / top / engine
     - 34,593 / 63,357 / 340,101
     - 34,071 / 62,934 / 335,502
   * - insertion at the latest flop / skew over 90,887 flops (SS)
     - 527.4 / 64.5 ps
     - 524.7 / 67.7 ps
   * - port registers from the mean arrival, top (functional, SS)
     - 28.3 ps
     - 34.1 ps
   * - drop, top VDD / VSS
     - 1.57 / 1.40%
     - 1.57 / 1.39%
   * - engine power at the workload
     - 522.2 mW
     - 521.3 mW
   * - top wire length
     - 1.533 m
     - 1.510 m
   * - top global route, tracks over the reserve (first / after the repair)
     - 1 / 12
     - 43 / 28

What this run leaves open, and what it did not check:

- The top's global route leaves tracks over the reserve, now 43 and 28
  (runs 022 and 023).
- The top's setup slack is +12.2 ps, 18.8 ps less than in release 1.2.
- The landing check beside the top's sign-off run passed in 32 min.
