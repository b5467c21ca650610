Release 1.0: one make signoff from a clean checkout of afa9130
===============================================================

Release 1.0 is commit afa9130. We cloned it into a fresh folder, made
``build/`` an empty folder under ``/var/cache``, and ran ``make signoff`` once,
with nothing else on the machine for most of its time. Against run 012 it
carries the slice's hold budgets taken from what the top presents (run 013),
the top's port moves and the derate of a sixth on M4 and M5 (run 014), the
TXREQ turns check in the bench, and the rebuild of views, merges and
extractions by content.

Before the release we had built the same commit's design at 04d89bf and run
sign-off's size, layout, timing and power checks on it with ``--record``, since
the new slack moved by more than the record check's 2% of the period. The
release run's final DEFs of both levels are byte for byte those of that build,
and its record check passed on all 22 of the top's figures and all 21 of the
slice's.

.. list-table::
   :header-rows: 1

   * - part
     - start (UTC)
     - duration
   * - slice, RTL to GDS and its views
     - 16:33:32
     - 3 min 10 s
   * - slice sign-off run, beside the top's RTL to GDS
     - 16:36:42
     - 29 min 34 s
   * - top sign-off run
     - 17:06:16
     - 80 min 16 s
   * - own checks
     - 18:26:32
     - 1 min 54 s
   * - in all
     -
     - 1 h 54 min 55 s
   * - ``make handoff`` afterwards
     -
     - 2 min 43 s

The verdict lines::

    SIGNOFF PASS rnf_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sawatch_rnf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat_timing: PASS
    clock_tree: PASS
    layout_targets: PASS
    scan_shift: PASS
    reset_sim: PASS

.. list-table:: Figures before and after
   :header-rows: 1

   * - figure
     - run 012 (and run 015)
     - release, run 016
   * - slice setup at SS / hold at FF
     - +102.5 / +11.5 ps
     - +125.2 / +9.4 ps
   * - slice hold buffers, placed cells without fill
     - 2,645 of 36,234
     - 1,747 of 35,434
   * - top setup at SS / hold at FF
     - +22.4 / +8.0 ps
     - +8.9 / +5.5 ps
   * - flat setup / hold over both levels
     - +22.5 / +7.5 ps
     - +3.0 / +5.5 ps
   * - top hold buffers, placed cells without fill
     - 7,760 of 69,135
     - 10,778 of 73,091
   * - hold buffers in the engine
     - 28,920
     - 24,754
   * - top global route, tracks over the adjusted capacity
     - 1,490
     - 1,367
   * - top wire length
     - 1.696 m
     - 1.728 m
   * - insertion at the latest flop / skew over 90,887 flops (SS)
     - 538.0 / 51.2 ps
     - 537.6 / 51.3 ps
   * - drop, top VDD / VSS
     - 1.58 / 1.40%
     - 1.57 / 1.39%
   * - engine power at the workload
     - 524.5 mW
     - 524.7 mW
   * - mutants caught, top (all, control)
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - mutants caught, slice (all, control)
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20

.. image:: ../doc/images/drop_012.png

.. image:: ../doc/images/drop_016.png

The drop maps (run 012 above, the release below; ``scripts/heat_map.py`` on
sign-off's VDD voltages, slices outlined, blue 0 and red 2%) show the worst
drop at the slices, which sign-off's model draws as one point each, at up to
1.57% (11.0 mV at ``u_slice4``). The top's own cells see at most 0.68%, in the
bands under the merges. The congestion maps are in run 014.

What this run leaves open, and what it did not check:

- The top's setup slack fell from +22.4 ps to +8.9 ps, and the flat setup
  slack across the hierarchy is +3.0 ps. Both are positive, but thin.
- The top holds 3,018 more hold buffers than in run 012, most on its own
  input ports at global route, and the cause was not traced (run 013).
- Global routing of the top still overflows at the mouth of the row channel
  (run 014).
- The two lost resets at the top and the early clock gate in the slice
  survive the mutation check, argued in the testbench's notes and not proved.
- Sign-off ran without ``--release``, which bars any open item; the bench's
  listed miss ``separate_data`` stands in the pending list.
