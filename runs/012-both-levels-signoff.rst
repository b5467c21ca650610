Both levels rebuilt, a second ECO round, and sign-off of the top
================================================================

We rebuilt both levels from a clean build folder after two RTL changes (every
request flit carries Size 6, and the top sets the CompAck opcode at its TXRSP
port register) and ran sign-off on each.

Slice outline
-------------

The new netlist synthesized to a slightly larger area, and the core came out
two sites wider (124.308 um). Detailed routing then stopped with 508
violations, all on M4 at the east read-data quarters' pins::

    Violations left: 243 Metal Spacing on M4, 148 Short on M4, 97 Lef58EolKeepOut on M4, ...
      19 at ( 117.02 50.59 ) - ( 117.13 51.77 ): pins or wires hemmed in by obstructions or supply wires

The east macro column stands flush with the core's east edge, and the M5
straps start from the west edge at a 2.7 um pitch. In every routed slice so
far the core had been a whole number of pitches wide (124.2 um, 46 pitches),
so the east column met the straps as the west one does. Two sites more put a
strap over the pins' access. The floorplan now rounds the core width to a
whole number of strap pitches, and the slice routed with no violation at
124.2 x 112.32 um again.

.. list-table::
   :header-rows: 1

   * - core width
     - detailed route
     - extraction in the ECO
   * - 124.308 um (2,302 sites)
     - 508 violations
     - stopped, 142 nets touch another net's metal
   * - 124.2 um (2,300 sites, 46 strap pitches)
     - 0 violations
     - clean

Slice sign-off
--------------

The first whole run ran before the slice's GDS had been merged, so ``drc`` and
``lvs`` could not run and failed. Both passed in a run of their own on the same
layout, and every other check passed: setup +102.5 ps at SS, hold +11.5 ps at
FF, 54.33% utilization, 0.89% drop, no router violation, 34,562 placed cells.
A second whole run (``make signoff``) failed only its record check, since the
wire length on the new outline (285,105 um) is 6% below the one recorded in
run 009 (302,820 um). The slice is recorded again with ``--record``.

Top ECO
-------

After one ECO round the flow's final report, on parasitics that OpenROAD
extracts from the filled layout as sign-off does, read setup +23.5 ps and
hold -3.74 ps at FF on ten cluster inputs::

    cl_req_payload[10] (in) -> input163035 -> _22248_ (AO32x1) -> hold196023 -> hold196024
    -> u_ingress.skid_record[10]/D     data 351.17 ps, required 354.91 ps, slack -3.74 ps

The ECO had moved ten clock branches back toward the slices' latency, which
its hold repair answered with 3,939 buffers, priced on estimates for the new
wires. The ingress registers sit 45 ps after the mean arrival of the port
registers (inside the 55.6 ps window), so an input with no logic has little
room. The ECO now runs a second round on the parasitics extracted from the
first one's routed result. It moved three branches, routed 2,117 nets again,
and the flow read setup +21.1 ps and hold +5.4 ps.

Top sign-off
------------

A run of the slack, electrical, clocks, constrained, structure and drop
checks on that layout passed them all:

.. list-table::
   :header-rows: 1

   * - check
     - run 011 (partial)
     - this run
   * - setup at SS
     - -24.6 ps
     - +19.0 ps (``cl_req_payload[47]`` to ``u_ingress.head_waiting``)
   * - hold
     - -1.2 ps (shift, FF)
     - +8.3 ps
   * - static drop
     - 3.62% VDD
     - 0.65% VDD, 0.58% VSS (M7 straps 5.4 um apart)
   * - constrained endpoints, crossings
     - 160 each, from the slices' constant opcode pins
     - none (the top sets the opcode)
   * - structure
     - 12 constant outputs, 133 unread inputs not listed
     - listed, each with the specification's reason
   * - port-register skew at SS
     - not run
     - 26.4 ps against 55.6 ps

That run had no sign-off run of the slice to read, so the slices drew no
current. A whole run, in which each slice draws its own run's 63 mW, found the
drop at the north slices' middles::

    fail drop/VDD: 2.7486 % (at most 2), 19.2 mV at u_slice7 (477.036, 211.497)
    fail drop/VSS: 2.8019 % (at most 2), 19.6 mV at u_slice6 (345.276, 211.113)

Sign-off draws a slice's current at the middle of each of its M6 supply pins,
so a slice's 90 mA enters along one column down its middle, and from there
runs sideways on M8 to the M9 straps under the nearest bump columns, up to
20 um away. Each net's M7 straps now stand 2.7 um apart instead of 5.4, and
M8 and M9, which carry nothing else, are 2 um wide (the kit's widest) at a
6 um pitch, a third of each layer for each net instead of a fifth. The feed
points under the bumps grew from 728 to 980 a net.

.. list-table::
   :header-rows: 1

   * - grid
     - drop at the slices, VDD
     - VSS
   * - M7 every 10.8 um, M8 and M9 1.6 um at 8 um (run 011)
     - 25.4 mV (3.62%)
     - 3.63%
   * - M7 every 5.4 um
     - 19.2 mV (2.75%)
     - 2.80%
   * - M7 every 2.7 um, M8 and M9 2 um at 6 um
     - 11.0 mV (1.58%)
     - 1.40%

The new grid took M7 tracks from the buses over the slices: global routing
now leaves 1,598 tracks over the adjusted capacity on 1,464 gcell edges (112
short of real tracks, against 612 and 5 before), mostly in the bands on M2, M4
and M6, and setup at global route was 176 ps short in total. Detailed routing
still closed with no violation, and after the two ECO rounds the flow read
setup +5.5 ps and hold +8.1 ps.

Project checks on the routed hierarchy
--------------------------------------

The project's own checks, run on sign-off's netlists and parasitics of both
levels (``make own-checks``, 3 minutes), all pass: flat setup +22.5 ps at SS
and hold +7.5 ps at FF, insertion at most 538.0 ps and skew 51.2 ps over all
90,887 flops at SS (43.0 ps at FF), channels of 11.88 and 5.40 um, no SLVT
cell, signal wires on M1 to M6 in the slice and M1 to M7 at the top, and every
one of the 40 scan chains shifts a pattern through with the expected
inversions.

Recorded sign-off runs
----------------------

Both levels were then run whole with ``--record`` on that layout, the slice
first, since the top's levels check reads its run. The slice's run (at
36c7fbc) took about 40 minutes and the top's (at 8699f81) about 110 minutes, its DRC ending last. Excerpts of the
top's report::

    PASS  slack   setup/func/SS: 0.0224 ns, cl_req_payload[44] to u_ingress.head_waiting$_SDFF_PP0_/D
                  hold/func/FF: 0.008017 ns, u_txreq_merge.g_slice[2].u_queue/g_entry[1].data[88]$_DFF_P_/QN
                                to u_rx_demux.dat_data_field[90]$_DFF_P_/SI
    PASS  ir      drop/VDD: 1.5769 % (at most 2), 11 mV at u_slice4 (81.756, 211.497)
                  drop/VSS: 1.3994 % (at most 2), 9.8 mV at u_slice2 (345.276, 84.753)
    PASS  clocks  port_skew/func/SS/clk: 0.016423 ns (at most 0.05555); 0 of 1611 port registers over
    PASS  drc     ran 258 rules
    PASS  levels  build/signoff/rnf_slice/report.json says PASS
    SIGNOFF PASS sawatch_rnf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

    SIGNOFF PASS rnf_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS
     - +102.5 ps
     - +22.4 ps
   * - hold at FF
     - +11.5 ps
     - +8.0 ps
   * - static drop, VDD
     - 0.89%
     - 1.58%
   * - cells (synthesis, placed)
     - 28,713, 34,562
     - 37,995, 64,368
   * - die
     - 126.36 x 114.48 um
     - 547.78 x 299.16 um
   * - power on the workload (TT)
     - 63.2 mW
     - 524.5 mW with the eight slices
