Top global route: where the overflow is, and what moved it
===========================================================

Run 012's global route of the top left 1,490 tracks over the adjusted
capacity, on 1,357 gcell edges, and detailed routing then closed with no
violation. We read the congestion report by place and traced the nets in the
worst gcells to their drivers and loads, then tried the fixes that the cause
suggested at global route, eight layouts in all. Each ran from the floorplan
to global route at 8 threads on the slice of run 012 (``scripts/heat_map.py``
draws the pictures from the congestion reports).

Where it was
------------

All but 18 of the 1,490 tracks are horizontal, so M7 over the slices was not
short (M7 was 33% used). They sit in three places:

.. list-table::
   :header-rows: 1

   * - place
     - tracks over
     - what crosses there
   * - mouth of the row channel at the west band (x 10 to 40, y 130 to 170 um)
     - 1,076
     - slice 4's ``ret_out_`` and ``req_in_`` buses and slice 0's
       ``req_out_`` and ``dat_in_`` buses, which leave the row channel into
       the west band and run north or south there instead of over the
       slices on M7; the south row's register, credit and scan wires
   * - south band at the ``cl_rdat`` ports (x 290 to 310 um)
     - 325
     - the return lines of both west columns and of the third column's west
       half, since the ports stood east of the middle
   * - north band at the ``chi_rxdat`` ports (x 280 to 290 um)
     - 88
     - the RX broadcast turning into the band from 321 ports 2 tracks apart

.. image:: ../doc/images/congestion_012.png

What we tried
-------------

.. list-table::
   :header-rows: 1

   * - layout
     - change from run 012
     - tracks over (mouth, south, north)
     - WNS at global route
   * - run 012
     - none
     - 1,490 (1,076, 325, 88)
     - -176 ps
   * - 1
     - scan outputs beside the north row; south band 29.7 um
     - 851 (253, 381, 215)
     - -175 ps
   * - 2
     - 1, and the derate graded by layer (M2, M3 0.25; M4, M5 0.15; M6, M7
       0.10)
     - 77 (22, 36, 19)
     - 0
   * - 3
     - 2 with the south band at 27 um
     - 114 (0, 114, 0)
     - 0
   * - 4
     - 3, and ``cl_rdat`` ports over the middle column channel
     - 219 (125, 94, 0)
     - 0
   * - 5
     - 4 with the south band at 29.7 um
     - 21 (3, 5, 11)
     - -21 ps
   * - 6
     - 5, and ports four tracks apart
     - 34 (0, 4, 0; 29 at the first column channel)
     - 0
   * - 7
     - 6 with the south band at 27 um
     - 13 (9, 3, 1)
     - -7 ps
   * - release
     - 7 with M6 and M7 derated by 0.25, on the slice with its new hold
       budgets (run 013)
     - 1,367 (1,211, 154, 2)
     - -129 ps

Layouts 2 to 7 came close to no overflow, but the derate of a tenth on M7 was
only on paper. Taken to detailed routing on the new slice, layout 7 stalled at
7,379 violations in its third pass, 7,215 of them shorts on M7 over the
slices, where pairs of nets ran on one track (244 markers for one pair). The mesh's straps on M7
are 0.288 um wide, and the spacing they ask is more than global routing
counts, which the quarter it keeps had been covering. With a quarter on M6
and M7 again, the same floorplan overflows by 1,367 tracks, and detailed
routing closes with no violation.

The port moves hold: the south band's overflow fell from 325 to 154 tracks
with the ``cl_rdat`` ports over the middle column channel, and the north
band's from 88 to 2 with the ports four tracks apart. The mouth of the row
channel did not. Its overflow went from 22 to 1,211 tracks between layouts
that differ only in placement, because the column-0 buses are as short
through the west band as over the slices, and the router takes either.

.. image:: ../doc/images/congestion_014.png

What is open
------------

Global routing of the top still overflows, at the mouth of the row channel.
The fix has to keep the column-0 buses over the slices: the line stages and
queues of slices 0 and 4 can stand under the middle of their column instead
of at its west end, or the west band can give its vertical layers beside
slices 0 and 4 to the band's own cells only. Neither was tried here. The
drop and the sign-off figures of the release layout are in run 016.
