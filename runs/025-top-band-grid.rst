The top's band straps and its global route
==========================================

Release 1.3's global route of the top leaves 43 tracks over the adjusted
capacity at the first route, on 41 gcell edges, and 28 at the route after
the repair (run 024). This run finds where those edges stand, moves the
bands' vertical power straps from M5 to M3, and builds the top again from its
floorplan on the release's slice. All layouts ran at 8 threads; the release's
top was rebuilt first from commit d5f89f4 and reproduced the release's global
route (43 and 28 tracks).

Where the tracks over the reserve stood
---------------------------------------

Each of the 41 edges of the first route lies on one of the bands' vertical
M5 straps: the gcell of the edge holds the strap or ends within 0.2 um of it,
28 in the south band and 13 in the north band. Each of the 28 edges after the
repair holds a strap in its gcell (23 south, 3 north, 2 in the row channel).
With gcells 0.57 um wide and a pair of straps every 5.4 um, about a quarter
of all edges stand that close to a strap. The straps stood every 5.4 um, each net's
0.12 um wide, and the grid joined each rail to its net's strap through a via
stack, M2 to M3 to M4 to M5. The stack's M4 pads (0.092 and 0.104 um long,
0.024 um tall) sit on an M4 track at every rail, so along each pair of straps
one M4 track in each row of 5.6 was closed. Global routing counts that, and
each strap was a narrow place on M4, the bands' main horizontal layer, that
every wire along the band had to pass. Where the band's wires were densest,
the first such strap was over the reserve.

A rail reaches an M3 strap through a single via (its M2 pad lies inside the
rail). M3 straps then join the band's M6 straps through a stack whose M4 pad
lies under the M6 strap, where M6 is taken anyway, so M4 stays whole along
the strap between the M6 straps.

What we tried
-------------

Each layout ran from the top's floorplan, changing only the band straps.

.. list-table::
   :header-rows: 1

   * - layout
     - vertical straps
     - M6 straps
     - first route, after the repair
     - detailed routing
   * - release 1.3
     - M5, 0.12 um, every 5.4 um
     - every 5.4 um
     - 43 (M2 14, M4 24, M6 5), 28
     - no violation after 8 passes
   * - 1
     - M3, 0.234 um (seven tracks, the width of the kit's power vias),
       every 5.4 um
     - every 5.4 um
     - 7 (M2 5, M6 2), 9
     - 9,873 violations after 5 passes, 9,649 of them shorts on M7 over the
       slices; stopped
   * - 2
     - as 1
     - every 10.8 um
     - 4 (M2 3, M6 1), 1
     - 28 to 62 violations from the 6th to the 15th pass; the 44 of the
       last all on M2, each within 0.1 um of an M3 strap; stopped
   * - 3 (kept)
     - M3, 0.09 um (three tracks), every 10.8 um
     - every 10.8 um
     - 16 (M2 8, M4 6, M6 2), 7
     - no violation after 7 passes

Global routing's resources (tracks over the die, after the reserve) went
from 1,399,463 to 1,439,182 on M4, and from 760,125 to 811,389 on M6 with the
M6 straps every 10.8 um; M3 lost 7% in layout 1 and gained 1% in layout 3.
The seven-track M3 straps closed too many M3 tracks beside the pins: in
layout 2 every violation left stood beside one. At three tracks and every 10.8 um the straps leave M3 room, and detailed
routing closes in fewer passes than the release's. Setup at global route,
after the repair, is met in all three layouts (release: -12.0 ps); hold there
is left to the ECO rounds as before.

.. image:: ../doc/images/congestion_024.png

.. image:: ../doc/images/congestion_025.png

The congestion maps (release 1.3 above, layout 3 below; blue none, red 10 or
more tracks over the reserve in a 2 um bin) come from ``scripts/heat_map.py``
on the first routes.

Where the rest stands
---------------------

One of layout 3's 16 edges stands within 0.2 um of a strap, fewer than
chance would put there, and none of the 7 after the repair. Ten lie in one
place, in the row channel's lowest gcells over slice 1's north-west corner,
where the RX lines to slices 0 and 1 and slice 5's return lines cross; the
other
six are single edges next to the slices, two in the south band's return-line
strips and four in the north band. The router still ends its rounds at the
first round that leaves no edge short of real tracks (run 022), and a limit
of 100 rounds instead of 50 ended at the same round with the same 16 tracks.
What is left is no longer tied to the grid, but it is not zero.

The drop
--------

.. list-table::
   :header-rows: 1

   * - sign-off's static drop, each slice at its own run's 63.02 mW
     - release 1.3
     - layout 3
   * - VDD, worst
     - 1.57% (11.00 mV), in slice 4 where its current enters
     - 1.68% (11.8 mV), at an RX buffer over slice 6's north edge
   * - VSS, worst
     - 1.39% (9.75 mV), in slice 2
     - 1.58% (11.0 mV), at the RX buffer beside it
   * - worst of the top's own cells, VDD and VSS
     - 4.70 and 3.51 mV
     - 11.77 and 11.03 mV
   * - worst inside the slices, VDD and VSS
     - 11.00 and 9.75 mV
     - 11.01 and 9.76 mV

Both stay inside the top's 2% share. The slices' drop is unchanged, since
their current reaches the mesh through their own M6 pins. The top's own
cells lose more: a rail now carries up to 5.4 um of its row's current instead
of 2.7 um, over the thinner M3 straps and up to 5.4 um of them to an M6 strap,
and the RX data buffers at slice 6's north edge, under the ``chi_rxdat``
ports, which drive the RX lines down to slices 2 and 6, stand where the band's
cells draw the most. Their drop is now the engine's worst, with 0.32 points of the top's
share left. M3 straps every 5.4 um would halve the rails' reach. A layout
built so after this run (M3 every 5.4 um, M6 every 10.8 um, from commit
f95d9a5 with only that setting changed) left 13 and 8 tracks over the
reserve, and its detailed routing and all three ECO rounds ended with one
short on M2, with setup at -4.4 ps in the flow's final timing; its drop was
not read, and it was not kept.

.. image:: ../doc/images/drop_024.png

.. image:: ../doc/images/drop_025.png

The drop maps (release 1.3 above, layout 3 below; sign-off's VDD voltages,
slices outlined, blue 0 and red 2%) come from ``scripts/heat_map.py``. The
release's drop was read again by sign-off's power and IR checks on the
rebuilt release top, with a new sign-off run of the same slice.

Sign-off
--------

Sign-off's run on layout 3 (``--only size,placement,routing,power,ir,timing
--record``) passed every check it ran. Against release 1.3's record:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - layout 3
   * - setup at SS
     - +12.2 ps
     - +14.0 ps
   * - hold at FF
     - +5.5 ps
     - +5.1 ps
   * - cell area
     - 11,219.1 um2
     - 11,233.7 um2
   * - wire length
     - 1.510 m
     - 1.498 m
   * - power (engine)
     - 521.33 mW
     - 521.38 mW

The figures went into the record (``runs/signoff.csv``), since the drop and
the layout changed. The whole sign-off of this layout is the release run
that follows it.
