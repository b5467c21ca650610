The top's last tracks over the routing reserve
==============================================

Release 1.2's global route of the top leaves 1 gcell edge one track over the
adjusted capacity at the first route and 12 after the repair. Global routing
keeps a reserve of each layer for detailed routing (a quarter of M2, M3, M6
and M7, a sixth of M4 and M5), and these edges use part of it. No edge is
short of real tracks, and detailed routing closes every such layout with no
violation. This run looks at where the horizontal tracks of the bands go and
at when the router stops working on the reserve, and tries two floorplan
changes. Neither was kept, and the overflow stays open.

All probes ran on release 1.2's top (the build of run 020, whose DEFs are
run 021's), at 8 threads. The global route probes start from the clock tree
stage's database and change nothing else.

Where the tracks go
-------------------

Every edge over the reserve is horizontal (M2, M4 or M6) and lies in the
north or south band, within 10 um of the slices. We counted the routing
guides of the first route that cross each gcell edge, row by row. In the
busiest rows the horizontal layers run close to the reserve over the whole
band width. The capacity given is the most that any edge of these rows
carries, which we take as the tracks left inside the reserve:

.. list-table::
   :header-rows: 1

   * - rows
     - M2 (cap 9)
     - M4 (cap 10)
     - M6 (cap 6)
   * - south band, 9 to 29 um
     - 3 to 5
     - 6 to 7.4
     - 3.7 to 5.3
   * - north band, 270 to 286 um
     - 4 to 8
     - 6 to 8
     - 4 to 5.6
   * - north band, 290 to 298 um
     - 0 to 3
     - 1 to 3.5
     - 0 to 2
   * - row channel, 150 to 153 um
     - 1 to 2.4
     - 2.6 to 3.2
     - 2 to 2.3

The figures are row means, leaving out the rows under the band's own M6
straps. In each busy row at least one edge in twenty is at the cap on M4
and M6. In the north band 59% of the horizontal wire belongs to 2,729
nets that span 50 to 100 um, which is one column's strip of queues and line
stages with the slice pins over its width. Only six nets span more than
150 um. In the south band 56% belongs to nets shorter than 50 um.

When the router stops
---------------------

The router works on overflow in rounds. The first route's rounds of the
release went from 32,882 tracks over the reserve to 4 tracks at the limit of
50 rounds, with 2 edges short of real tracks, and the step after the rounds
left 1. The route after the repair (rerun with its rounds printed) ended
after 30 rounds, at the first round that left no edge short of real tracks,
with 12 over the reserve. In every probe but one the rounds ended at the
first round that left no edge short of real tracks, whatever the count over
the reserve. With a reserve 5 points smaller they went on for 8 rounds with
none short, from 24 tracks to 17, and then ended too.

.. list-table::
   :header-rows: 1

   * - first route of the release's placement
     - rounds
     - tracks over the reserve
   * - as released (limit 50)
     - 50
     - 1
   * - limit 150, and limit 300
     - 53
     - 2
   * - limit 300, early end on, and off
     - 53
     - 2
   * - reserve 5 points larger on every layer
     - 18
     - 62
   * - reserve 5 points smaller on every layer
     - 26
     - 17

A higher round limit does not help, since the rounds end before it.

Taller strips (tried, not kept)
-------------------------------

The per-slice queues of the merges stand in a strip of each column next to
the slices (10.26 um in the north band, 18.09 um in the south), and in the
release the strips are full to the placement density while the rest of the
bands is nearly empty (5% of the north band's shared region, 17% of the
south's, at the floorplan). We made the strips 16.2 and 21.6 um tall, which
spread the cells, and once more with a placement density of 0.52 instead of
0.62. The top's stages ran again from the floorplan on the release's slice.
The bins are counted on the placement after the repair at global route.

.. list-table::
   :header-rows: 1

   * - layout
     - 2.16 um bins over 60% full, south and north
     - first route
     - after the repair
     - setup after the repair
   * - release 1.2
     - 609 and 187
     - 1
     - 12
     - met
   * - strips 16.2 and 21.6 um
     - 341 and 36
     - 59
     - 80
     - -31.6 ps
   * - and density 0.52
     - 354 and 41
     - 65
     - 90
     - met

The cells spread, but the wires that the router puts along the bands did
not shrink, and both routes ended with more over the reserve.

The runs table has both tries at global route (slack after the repair, tracks
over the reserve at the first route), built from commit ac78eaa with only the
settings changed. The guide counts and bin densities come from scratch scripts
that are not part of the project.

Outcome
-------

The bands' horizontal layers carry 70 to 85% of what the reserve leaves in
their busy rows, and the router ends its rounds once real tracks suffice, so
the count over the reserve is wherever that round leaves it. Across runs 018,
020 and this one it has moved between 1 and about 100 with every change of
the placement, and detailed routing has closed each time. Bringing it to
zero with a margin needs fewer horizontal wires in the bands, for example
slice pins ordered to meet their queues in the strips, or more horizontal
tracks, which the die goal leaves little room for (1,627 um2, about 3 um of
die height). Neither was tried here. The release's layout and flow are
unchanged.
