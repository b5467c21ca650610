Top global route fixed at its causes, and a north trunk on M6
=============================================================

The release layout's first global route left 1,367 tracks over the adjusted
capacity, 1,211 of them at the mouth of the row channel (run 014), and the
repair after global routing put 3,934 hold buffers into the top, most of
them on its own input ports, which run 013 had left untraced. Both came
from the layout, not from the design. This run removes the two causes,
brings the south band's smaller overflow down to a few tracks, and builds
both levels again on top of the scan order of run 017.

Mouth of the row channel
------------------------

We listed the 698 nets through the overflowing gcells at the mouth and
traced each to its ends. Most were not west-band nets at all: 130 repair
buffers in the west band served ``u_slice4/ret_out_dat_data`` on its way to
the return merge, 128 ``u_slice0/dat_in_data``, 89 ``u_slice0/req_out_flit``
and 78 the ``req_in`` and ``snp_in`` hash and record pins of slices 0 and 4.
Each of these nets runs from a slice pin across the other slice of its
column to a band, 130 um or more, beyond what a slice's ``INVx1`` output or a
band gate can drive. Repair buffers such a net where its straight line runs,
which is over the slice, and the buffer then takes the nearest free row.
Beside column 0 that row is in the west band, so the column's buses ran into
the west band through the mouth and out again. The other columns have only
5.4 um channels without rows beside them, and their buffers went up or down
into the row channel or the bands, where the wires stayed in the column.

Moving the repair's buffers straight off the slices after the fact did not
help (22 cells stood over a slice; the rest had already been put in the
west band by the repair itself, and the overflow went from 1,367 to 1,233).
Now ``buffer_slice_crossings`` in the global placement stage gives each such
net a buffer at its driving end before the repair runs: beside the slice pin
for a slice output, and at the far edge of the crossed slice for a slice
input. The wire across the slice is then marked so that repair leaves it
whole. Only nets whose far ends all lie across the other slice and within
the column are taken (1,834 of them). A first version that also took nets
running on along a band left an unbuffered 400 um status net and missed
setup by 208 ps at placement.

The north trunk at global route
-------------------------------

With the mouth clear, the repair after global routing still found hold
violations of up to 87 ps at the top's registers and inserted 2,090 hold
buffers, its last pass stopping at the buffer limit. The paths were real
only on the global route's estimates. On that layout a register in the
north band was clocked at 339.6 ps at FF on placement estimates and at
472.0 ps on global-route estimates. The release's routed and extracted
clock agreed with the first kind (315 to 351 ps over all the top's
registers at FF), and its repair at global route had timed a north
register at 422.9 ps in the same way. The trunk's own buffers made the
difference::

    placement estimate        global-route estimate
    north_trunk_2   41.9 ps   79.5 ps
    north_east_1    42.7 ps   82.7 ps

The north trunk stood in the middle of the north band, at y 283.2 um, which
is where one of the band's M6 straps runs. Global routing could not use M6
on its own row, and the rows beside it were nearly full (about 6 of 6.7
tracks a gcell), so it routed the trunk on M4 for most of its length: 145 um
of M4 and 108 um of M6 for ``north_trunk_2``, against 255 um of M6 for the
south trunk in the row channel. The clock stage now puts the north trunk in
the gap between two M6 straps nearest two thirds of the way up the band's
free part, at y 291.9 um, where the RX and TX buses leave more of M6 free
(about 3 tracks a gcell used). Global routing takes ``north_trunk_2`` on
263 um of M6 and 2 um of M4, and on the same placement the repair after
global routing inserted 8 hold buffers instead of 3,934.

South band
----------

The first global route then left 94 tracks over capacity, 72 of them on one
column of gcells at x 304.4 um in the south band. That column holds the via
stacks of one of the band's M5 straps, and the return lines of columns 2 and
3 turned in there to the east end of the 64 um row of ``cl_rdat`` ports. The
band's logic filled up to 60% of its rows near the ports. The repair's
incremental route update then left 133 tracks, or 145 on a later placement
where a full route of the same repaired layout left 56.

.. list-table::
   :header-rows: 1

   * - layout (from the release's floorplan, 8 threads)
     - first route
     - after the repair
   * - release (run 016)
     - 1,367
     - 1,195
   * - crossing buffers
     - 1,186
     - 1,302
   * - crossing buffers kept whole across the slice
     - 81
     - 323
   * - and the north trunk between straps
     - 78
     - 179
   * - and the scan order of run 017
     - 94
     - 133
   * - and ``cl_rdat`` ports over 96 um
     - 24
     - 145
   * - and a full route after the repair
     - 24
     - 56
   * - and a routability-driven second placement
     - 1
     - 12
   * - scan order row with a south band of 29.7 um instead of 27 (not kept)
     - 149
     - 224
   * - last row with a tenth of M4 kept instead of a sixth (not kept)
     - 7
     - 10
   * - last row with the routing derates told to the placer (not kept)
     - 13
     - 31
   * - last row with 100 rounds of global routing instead of 50 (not kept)
     - 2
     - 28

The kept layout is the one of the last kept row. Its first route leaves 1
track over the adjusted capacity, on M2 at one gcell edge in the south band,
and the route after the repair leaves 12, on M2, M4 and M6 in both bands.
Every one of these edges still has free tracks, and detailed routing ends
with no violation. The taller south band, the smaller derate, the placer
told the derates and twice the rounds each moved the few remaining tracks
about without removing them, so they were not kept.

.. image:: ../doc/images/congestion_014.png

.. image:: ../doc/images/congestion_018.png

The congestion maps (the release above, this run below; blue none, red 10 or
more tracks over capacity in a 2 um bin) come from ``scripts/heat_map.py`` on
the two first routes.

Both levels
-----------

The slice was built again from its clock tree stage with the scan order of
run 017, and the top from its floorplan, at 8 threads, as commit 9bf6ffa
gives them. Sign-off's size, placement, routing, power, IR and timing checks
then ran on both final layouts with ``--record`` (both ``SIGNOFF PARTIAL``
with those 13 checks passed, since the others were not run), which renewed
the figures of ``runs/signoff.csv``. Run 019 is the whole ``make signoff``
of the same commit from a clean checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (run 016)
     - this run
   * - top, first global route, tracks over the adjusted capacity
     - 1,367
     - 1
   * - top, global route after the repair
     - 1,195
     - 12
   * - top, setup slack before the repair at global route
     - -318.8 ps
     - -211.1 ps
   * - top, hold buffers from the repair at global route
     - 3,934
     - 206
   * - top, global route wire
     - 1.950 m
     - 1.729 m
   * - detailed routing violations, top
     - 0
     - 0
   * - setup at SS, slice and top (sign-off)
     - +125.2 ps, +8.9 ps
     - +89.7 ps, +28.9 ps
   * - hold at FF, slice and top (sign-off)
     - +9.4 ps, +5.5 ps
     - +11.4 ps, +13.4 ps
   * - routed wire, top (sign-off)
     - 1.728 m
     - 1.537 m
   * - engine power at the workload (sign-off)
     - 524.7 mW
     - 522.0 mW
   * - static drop, top, VDD and VSS
     - 1.57%, 1.39%
     - 1.57%, 1.39%
   * - hold buffers, slice and top
     - 1,747, 10,778
     - 894, 6,753
   * - hold buffers in the engine
     - 24,754
     - 13,905
   * - placed cells without fill, slice and top
     - 35,434, 73,091
     - 34,593, 67,550

The top's hold buffers by cause (``make build/reports/hold.sawatch_rnf.txt``)
are 3,318 after slice outputs, 2,268 on input ports, 1,026 before output
ports, 116 on scan hops and 25 others. The clock tree stage added 1,823 of
them, the repair at global route 206 and the two ECO rounds 4,724. The
slice's 894 are those of run 017 (688 on input ports, 127 on scan hops).

On the flat hierarchy, with sign-off's netlists and parasitics of both
levels (``make hold-buffers``, FF in shift mode, the worst of the eight
slice copies, keeping 5 ps of hold slack), 872 of the slice's 894 buffers
and 5,248 of the top's 6,753 could go. Of the ECO rounds' 4,724, 4,319 could
go: 3,151 after slice outputs, 966 before output ports, 106 on input ports,
76 on scan hops and 20 others. The slice's spare ones are mostly on its
input ports (688), whose uniform budget of +25 ps is still harsher than most
pins see (R19). This is an estimate, since a buffer taken out also changes
its driver's load.

The drop is the same as the release's, because the slices' current, drawn
at one point each, decides it. The top's own cells see at most 0.69% on VDD.

.. image:: ../doc/images/drop_016.png

.. image:: ../doc/images/drop_018.png

The drop maps (the release above, this run below; sign-off's VDD voltages,
slices outlined, blue 0 and red 2%) differ only in the top's own cells.

What was not checked here
-------------------------

- The first global route leaves 1 track over the adjusted capacity and the
  route after the repair 12. Neither is zero.
- The ECO rounds' 4,724 hold buffers were not taken out where the flat hold
  check finds them spare (R21).
- The slice's setup slack fell from +125.2 ps to +89.7 ps with the new
  chain order (run 017). It was not traced further.
