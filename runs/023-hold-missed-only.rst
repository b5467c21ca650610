Hold repair pads only failing ends at every stage
=================================================

Run 020 found that the router's hold repair keeps slack in hand at ends that
meet its margin narrowly, and turned that off in the top's ECO rounds alone.
The slice's three hold repairs (clock tree, global route and ECO stages) and
the top's clock tree stage kept it, since a change there gives new slice
views and places and routes the top anew. This run turns it off there too,
through the layout hooks (commits fcca92c and 2d39029), and builds both
levels again from the slice's floorplan on. The margins stay as they were
(10 ps in the slice's clock tree and global route stages, 5 ps in its ECO,
0 ps in the top's clock tree stage).

The slice
---------

The slice's layout is otherwise unchanged: its logic, taps, clock tree and
other buffers have the same counts as in release 1.2. Only the hold buffers
change.

.. list-table:: Slice hold buffers by cause and stage
   :header-rows: 1

   * - cause
     - release 1.2
     - this run
     - of which clock tree, global route, ECO
   * - input ports
     - 688
     - 315
     - 285, 4, 26
   * - scan hops, ports and enable
     - 142
     - 57
     - 36, 20, 1
   * - output ports, macro inputs and other
     - 64
     - 0
     -
   * - in all
     - 894
     - 372
     - 321, 24, 27

The counts come from ``scripts/hold_buffers.tcl`` on each level's final
database, which gives each buffer's cause and the stage that added it.

The 285 input-port buffers of the clock tree stage are those of release 1.2:
those ends missed the 10 ps margin, and the stage pads them as before. What
goes is the padding of the later stages at ends that already met.

Sign-off's whole run on this slice (``--record``) passed, with setup
+100.8 ps at SS (release 1.2: +89.7 ps) and hold +6.1 ps at FF (+11.4 ps).
Cell area fell from 5,870.6 to 5,822.7 um2 and power from 63.10 to
63.02 mW. All of its figures lie within the record check's 2% of the
release's.

The top
-------

The new slice views change the slice's timing arcs, so the top is placed and
routed anew from its floorplan.

.. list-table::
   :header-rows: 1

   * - top
     - release 1.2
     - this run
   * - hold buffers, clock tree stage
     - 1,823
     - 1,621
   * - hold buffers, repair at global route
     - 206
     - 110
   * - hold buffers, ECO rounds
     - 531
     - 524
   * - hold buffers in all (input ports, output ports)
     - 2,560 (2,142, 346)
     - 2,255 (2,025, 193)
   * - clock tree cells
     - 1,782
     - 1,987
   * - placed cells without fill
     - 63,357
     - 62,934
   * - first global route / after the repair, tracks over the reserve
     - 1 / 12
     - 43 / 28
   * - detailed route violations
     - 0
     - 0
   * - routed wire length
     - 1.533 m
     - 1.510 m

The engine now holds 5,231 hold buffers (8 x 372 + 2,255) instead of 9,712,
and 335,502 placed cells instead of 340,101. The global route's count over
the reserve moved from 1 and 12 to 43 and 28, as every new placement has
moved it (run 022). Detailed routing closed with no violation.

Sign-off's size, placement, routing, power, IR and timing checks on this
top (``--record``) passed, with setup +12.2 ps at SS (release 1.2:
+31.0 ps) and hold +5.5 ps at FF (+5.1 ps). The worst setup path runs from
``ahb_haddr[4]`` to ``u_regs.read_error`` through three hold buffers that
the ECO's first round put on that input. Cell area rose from 11,106 to
11,219 um2 with the larger clock tree, and power, drop and wire length
changed by under 2%. The own checks passed on this build: flat setup
+19.2 ps at SS (+36.0 ps) and hold +4.5 ps at FF (+1.8 ps), insertion
524.7 ps and skew 67.7 ps at SS.

``make hold-buffers`` finds 348 of the slice's 372 hold buffers spare in
all four sessions (all 315 on input ports, which follow the uniform input
hold budget of R19) and 687 of the top's 2,255.

The release run of this layout, from a clean checkout, is run 024.
