The top's ECO hold buffers at their causes, and more tries at the route
======================================================================

Release 1.1 (run 019) holds 6,753 hold buffers at the top, 4,724 of them from
its two ECO rounds, and the flat hold check found 4,319 of those spare (R21).
This run finds three causes in the ECO, removes them, and builds the top again
from its ECO rounds on, in two versions of which the second is kept. The layouts before the ECO, and the slice, are those
of release 1.1. It also records four more tries at the global route's last
tracks over capacity, none of which was kept.

The slice's timing view is not the cause
----------------------------------------

Most of the spare buffers sat between slice outputs and the return merge's
registers. We timed one such path of the release layout at FF, functional
mode, once as sign-off times the top (the slice's timing view, the top's
parasitics) and once flat (both levels' netlists and parasitics):
``u_slice4/ret_out_dat_tag[4]`` to ``u_return_merge.g_slice[4].u_lines/
g_beat[0].data[265]`` met hold by 69.8 ps on the view and by 68.9 ps flat,
with five hold buffers (61.1 ps) on it; its neighbour to ``data[38]`` met
by 73.4 and 71.7 ps. We timed no other such path. On these two the view
agrees with the flat hierarchy within 2 ps, so the buffers were not asked
for by the view.

Cause 1: hold repair keeps slack in hand
----------------------------------------

Before the first round, in the round's own session, that path missed the
ECO's 5 ps hold margin by 6.7 ps (slack -1.7 ps), and the round gave it
61 ps. The router's hold repair aims past the margin at ends that meet it
only narrowly, unless told to pad failing ends alone (its option is named in
the tools README). On the release's routed
database, with the same clock branch moves, the first round found the same
340 failing ends and added:

.. list-table::
   :header-rows: 1

   * - first ECO round
     - hold buffers
   * - release 1.1 (``repair_timing -hold -hold_margin 5``)
     - 4,420
   * - with no padding asked beyond the margin
     - 4,420
   * - padding only the failing ends
     - 406

The option now comes from ``tools/top_eco_hook.tcl``. Alone it was not
enough: sign-off's timing of that layout failed hold at FF by 5.2 ps on 31
input ports (worst ``cl_req_payload[49]`` to ``u_ingress.skid_record[49]``)
and at TT by 1.3 ps. The release had passed only on the slack that the
repair kept in hand.

Cause 2: an output's hold budget, read two ways
-----------------------------------------------

The SDC counts the port budgets from the register nearest the mean clock
arrival (``at_mean_arrival`` of sign-off's helper). For an output's hold
check the layout tool takes that register's late arrival, and sign-off's timer its
early one. On the release layout at FF, ``chi_txrsp_flit[35]`` counted from
``u_return_merge.g_slice[2].u_lines/g_beat[3].data[186]`` in the layout tool, whose
arrival there is 300.3 ps early and 345.6 ps late: the output had to hold
45 ps longer in the layout's timing than in sign-off's. The project's flat
check runs in the layout tool and reads it as that tool does; it found 966 of the ECO's
1,010 output-port buffers spare because its reference, the register nearest
the mean of all flops, came 18 ps earlier than the ECO's (cause 3), and
because of the slack kept in hand (cause 1).

Cause 3: which register stands for the mean
-------------------------------------------

Which register is nearest the mean turns on a few ps. On the layout of the
first try, the mean at FF was 317.7 ps in OpenROAD's timer (the helper's
branch that sign-off uses) and 323.0 ps in the layout tool, and the two took
different registers. With both corners loaded, as the ECO rounds have them,
the helper takes the register nearest the mean at both corners: on one and
the same database and parasitics, the second round (both corners,
``u_snoop_path.g_slot[4].record[17]``) read a worst hold slack of +5.1 ps
and a session of FF alone (``u_return_merge.g_slice[2].u_lines/
g_beat[0].data[130]``) -1.8 ps. The registers near the mean differ by up to
47 ps between their early and late arrivals, so the choice moves the inputs'
hold budget with it.

A third round of the ECO at FF alone fixed the inputs' hold, but its two
hold buffers on an AHB input path cost setup at SS, which that session
could not see: sign-off failed setup by 23.5 ps on three ends
(``ahb_haddr[11]`` to ``u_regs.read_error``). It was not kept.

What the ECO does now
---------------------

- ``flow/top/port_hold.tcl`` sets the ports' hold budgets in the ECO rounds
  and the final reports, with both corners loaded: among the registers
  whose arrival lies within 10 ps of the mean at FF, the inputs count from
  the one whose early arrival comes first, and the outputs from the one
  whose late arrival comes last.
- A third round (``10_eco_3``) moves no clock branch, so that the last
  hold repair times every clock wire as extracted. In this build the second
  round's moves changed no net, and the third round added nothing.
- Hold repair pads only the ends that miss the margin (the ECO hook).

A first version counted the outputs from the early arrival of the register
whose early arrival comes last, raising their minimum delay by its
early-to-late spread, so as to read them as sign-off does. Its layout
(commit 3c31e56) passed sign-off's size, placement, routing, power, IR and
timing checks with ``--record`` (setup +28.4 ps at SS, hold +5.1 ps at FF,
2,225 hold buffers at the top), but the project's flat hold check, which
runs in the layout tool and reads an output's budget from the late arrival, found 18
``chi_txrsp_flit`` outputs up to 6.0 ps short at FF. The kept version
(commit 31414d5) reads the outputs as the layout tool and the flat check do, from the
latest late arrival near the mean, and pads 334 more output buffers.

Sign-off's timing check on the kept layout (``--only timing``) passed all 42
items: setup +31.0 ps at SS, hold +5.1 ps at FF, +17.7 ps at SS and +14.1 ps
at TT, in both modes.

.. list-table:: The top's hold buffers by cause (``make build/reports/hold.sawatch_rnf.txt``)
   :header-rows: 1

   * - cause
     - release 1.1
     - first version
     - kept
   * - after slice outputs
     - 3,318
     - 31
     - 32
   * - input ports
     - 2,268
     - 2,142
     - 2,142
   * - output ports
     - 1,026
     - 12
     - 346
   * - scan hops
     - 116
     - 35
     - 35
   * - scan ports and other
     - 25
     - 5
     - 5
   * - all
     - 6,753
     - 2,225
     - 2,560
   * - of which the ECO rounds
     - 4,724
     - 196
     - 531

The top now holds 63,357 placed cells without fill instead of 67,550, and
the engine 9,712 hold buffers (8 x 894 + 2,560) instead of 13,905. The
top's input-port buffers from the clock tree stage (1,782) and from the
repair at global route (204) are those of release 1.1: those stages also
keep slack in hand, but a change there places and routes the top anew (see
below).

The spare estimate over four sessions
-------------------------------------

``make hold-buffers`` had estimated the spare buffers in shift mode at FF
only. It now runs the flat hold check in both modes at SS and FF and counts
a chain as spare by the fewest buffers that any of the four sessions could
spare (``scripts/hold_spare.py``). On release 1.1, functional mode at FF
gave the same counts for every cause of the top as shift mode at FF, and SS
spared more (all 1,010 output-port buffers and 3,003 of the first round's
3,024 after slice outputs), so the figures of run 018 stand as the fewest.
The four-session figures of the new layout are in run 021.

Hold repair at every stage (tried, not kept)
--------------------------------------------

With only failing ends padded at every hold repair of both levels (the slice's
clock tree, global route and ECO stages, and the top's clock tree stage as
well), the slice came to 372 hold buffers instead of 894 (its global-route
repair added 44 instead of 561) and the top to 1,983. New slice views
place and route the top anew, though, and its global route then left 43
tracks over the adjusted capacity at the first route and 28 after the
repair, against 1 and 12. Sign-off did not run on that build. The slice's
hold repair keeps the release's settings, and this is listed as open.

Global route (tried, not kept)
------------------------------

The release's first global route leaves 1 track over the adjusted capacity
and the route after the repair 12, on single gcell edges in the bands. In
the release's placement the south band is on average 46% full (2,700 bins
of 2.16 um) and 623 bins are over 60%. Each of these tries ran the top's
layout again from the stage it changes, on the slice of release 1.1:

.. list-table::
   :header-rows: 1

   * - layout
     - first route
     - after the repair
   * - release 1.1 (run 019)
     - 1
     - 12
   * - a site of room each side of every cell within 1.2 um of an
       overflowing edge, legalized and routed again, three rounds
     - 1, 8, 12, 5
     - 16, 80, 67, 71
   * - placement density 0.55 instead of 0.62
     - 55
     - 94
   * - a site of padding each side in both global placements
     - 64
     - 23
   * - global routing without timing weights
     - 51
     - 12
   * - hold repair padding only failing ends at every stage (above)
     - 43
     - 28

The tracks over capacity move about with any change of the placement, from
1 to about 100, always on single edges that have free tracks, and detailed
routing has closed every such layout without a violation. None of the
tries removes them, so the overflow stays open as in run 018.

Build and records
-----------------

Both versions were built from the release's slice and the top's routed
database of release 1.1, at 8 threads. The first version's DEFs were built
once more from its commit's files and came out byte for byte the same.
Sign-off's size, placement, routing, power, IR and timing checks ran on the
first version with ``--record``, which renewed the top's figures in
``runs/signoff.csv`` (commit 56d93cd); those of the kept version lie within
the record check's 2% of them. Run 021 is the whole ``make signoff`` of the
kept version from a clean checkout.
