Release 1.2: one make signoff from a clean checkout of 31414d5
==============================================================

Release 1.2 is commit 31414d5. We cloned it into a fresh folder, made
``build/`` an empty folder under ``/var/cache``, and ran ``make signoff`` once.
Against release 1.1 (run 019) it changes only the top's ECO rounds (run 020).

Two earlier attempts were stopped. The first, at 3c31e56, passed the
slice's sign-off and was stopped 35 minutes into the top's, because the
figures it would be compared with had not yet been renewed: the top's cell
area had moved by 3%, beyond the record check's 2%. The second, at 7f958a2,
was stopped in the slice's layout, when the project's flat hold check found
18 outputs short on that commit's top layout (run 020).

The figures recorded before the run come from the first version's build
(3c31e56) with ``--record`` (run 020). The final DEFs of both levels in this
run are byte for byte those of the kept version's build in run 020, on which
the own checks below were first run.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 04:30:39
     - 2 min 49 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 04:33:28
     - 32 min 40 s
   * - top sign-off run
     - 05:06:08
     - 1 h 30 min 33 s
   * - own checks
     - 06:36:41
     - 1 min 51 s
   * - in all
     -
     - 2 h 7 min 55 s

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
of 30 and 19 of 20, as in release 1.1. ``make handoff`` was not run on this
release.

.. list-table:: Figures of the two releases
   :header-rows: 1

   * - figure
     - release 1.1, run 019
     - release 1.2, this run
   * - top setup at SS / hold at FF (sign-off)
     - +28.9 / +13.4 ps
     - +31.0 / +5.1 ps
   * - flat setup / hold over both levels
     - +36.6 / +6.1 ps
     - +36.0 / +1.8 ps
   * - top hold buffers, placed cells without fill
     - 6,753 of 67,550
     - 2,560 of 63,357
   * - of which the ECO rounds
     - 4,724
     - 531
   * - hold buffers in the engine
     - 13,905
     - 9,712
   * - insertion at the latest flop / skew over 90,887 flops (SS)
     - 525.9 / 63.0 ps
     - 527.4 / 64.5 ps
   * - port registers from the mean arrival, top (functional, SS)
     - 28.1 ps
     - 28.3 ps
   * - drop, top VDD / VSS
     - 1.57 / 1.40%
     - 1.57 / 1.40%
   * - engine power at the workload
     - 522.3 mW
     - 522.2 mW
   * - top wire length
     - 1.537 m
     - 1.533 m
   * - top first global route, tracks over the adjusted capacity
     - 1
     - 1 (the same route)

The hold buffers that the flat hierarchy could spare, now judged in both
modes at SS and FF and counted by the fewest any session spares
(``make hold-buffers``, run on the kept build of run 020 with this layout's
netlists and parasitics, keeping 5 ps of hold slack; an estimate, since a
buffer taken out also changes its driver's load):

.. list-table::
   :header-rows: 1

   * - level and cause
     - buffers
     - spare in all four sessions
   * - slice, input ports
     - 688
     - 688
   * - slice, scan hops, ports and enable
     - 142
     - 114
   * - slice, output ports, macro inputs and other
     - 64
     - 38
   * - top, input ports
     - 2,142
     - 855
   * - top, output ports
     - 346
     - 208
   * - top, after slice outputs
     - 32
     - 13
   * - top, scan hops and ports
     - 40
     - 27

The top's spare output-port buffers come from reading the outputs from the
latest late arrival near the mean, which the flat check, counting from the
register nearest the mean of all flops, does not need; sign-off's timer
needs them still less (run 020). The slice's input-port buffers remain the
uniform input hold budget's (R19).

What this run leaves open, and what it did not check:

- The top's global route leaves 1 track over the adjusted capacity at the
  first route and 12 after the repair (runs 018 and 020).
- The slice's stages and the top's clock tree stage still keep hold slack in
  hand (run 020).
- The flat hold slack is +1.8 ps at FF, thinner than release 1.1's +6.1 ps.
- The two lost resets at the top and the early clock gate in the slice
  survive the mutation check, argued in the testbench's notes and not
  proved.
- Sign-off ran without ``--release``, which bars any open item; the bench's
  listed miss ``separate_data`` stands in the pending list.
