Layouts of the round-robin picks and the flop-driven HREADYOUT
==============================================================

The RTL of commit aaf8c67 gives four picks of each slice a round robin
(``rnf_entry_arbiter``) instead of the lowest entry first, and drives
``ahb_hreadyout`` from flops through a second reset synchronizer (review R26
and R27). This run builds both levels from that RTL on an empty build folder
at 8 threads, records the sign-off figures for the release, and runs the
slice's whole sign-off once.

The slice outline
-----------------

The four arbiters took the slice's synthesized area from 6,260.3 to 6,437.9
um2 (28,713 to 29,997 cells). The floorplan sized the core from the netlist
at hand, so the outline grew with it::

    floorplan: synthesized area 6437.9 um2, core 126.900 x 114.210 um (423 rows, 2350 sites), 44.4% of the core
    [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 129.060 116.370 ) um

That die is 15,018 um2, over the slice's 14,600 um2 goal, and detailed
routing stopped after five passes with 508 violations, all at x = 119.62 to
119.72 um, where the east read-data quarters' M4 pins face the core::

    Violations left: 245 Metal Spacing on M4, 150 Short on M4, 98 Lef58EolKeepOut on M4, 8 Lef58EolKeepOut on M5, ...
    [WARNING DRT-9910] 508 violations are left after 5 rounds; this layout does not close.

The top is built around the slice's outline, and chip integration has it, so
the outline now follows from a fixed sizing area, that of the frozen RTL
(6,260.3 um2), and the new logic raises the utilization instead (commit
b51941a). The slice keeps the 126.36 x 114.48 um of release 1.4 and routes
with no violation::

    floorplan: sized for 6260.3 um2, synthesized area 6437.9 um2, core 124.200 x 112.320 um (416 rows, 2300 sites), 46.1% of the core

The top
-------

The slice's views keep their size and pins, and the top's own RTL gained the
two flops of the second synchronizer and the change in ``u_regs``. The top's
first global route leaves 1 track over the adjusted capacity and the route
after the repair 4 (16 and 7 in release 1.4). Detailed routing ends with no
violation, and the first ECO round adds 549 hold buffers, after which the
rounds find no hold miss.

.. list-table:: Figures of the layouts
   :header-rows: 1

   * - figure
     - release 1.4 (run 026)
     - this run
   * - slice synthesized cells
     - 28,713
     - 29,997
   * - slice utilization (routed)
     - 53.07%
     - 54.60%
   * - slice setup, hold at sign-off (SS, FF)
     - +100.8 ps, +6.1 ps
     - +126.0 ps, +8.1 ps
   * - slice placed cells, hold buffers
     - 34,071, 372
     - 35,411, 361
   * - top global route, first and after the repair
     - 16, 7
     - 1, 4
   * - top setup, hold at sign-off (SS, FF)
     - +14.0 ps, +5.1 ps
     - +4.3 ps, +5.2 ps
   * - top placed cells, hold buffers
     - 62,215, 2,280
     - 63,445, 2,315
   * - flat setup, hold (own check)
     - +15.5 ps, +5.1 ps
     - +6.1 ps, +3.7 ps
   * - insertion, skew (own check, SS)
     - 531.5 ps, 74.8 ps
     - 544.5 ps, 69.3 ps over 93,193 flops
   * - engine power at the workload
     - 521.4 mW
     - 525.9 mW

The top's worst setup path at sign-off runs from ``cl_req_payload[59]``
through the port's input buffer and one hold buffer that the ECO put on
that port into the request hash and ``u_ingress.ready`` (+4.3 ps). The flat check finds the same path worst (+6.1 ps). Release 1.4's
worst path was of the same kind, from an AHB address input.

Recording
---------

We recorded the slice's figures with ``signoff run --only
size,placement,routing,power,ir,timing --record`` and the top's the same way.
That top run took each slice's power as 0, since no whole run of the slice
was there yet (17.4 mW for the engine). After the slice's whole run (SIGNOFF
PASS) we recorded the top's power alone again with ``--only power --record``
(525.9 mW, each slice at 63.56 mW).

The slice's whole run passed, with two mutants of the control draw surviving.
One is release 1.4's (the early clock gate of an entry's first response
slot). The other kept group 1's member pointer of the issue pick still
(``rnf_entry_arbiter.v`` line 86, ``u_issue.u_read_pick``): within that group
the pick was lowest entry first, and the bench's request phase ended as soon
as its request A, in group 5, was issued. The phases of responses and
requests now run their streams for 1,000 cycles (commit ce9b99d), and a copy
of the RTL with that group stuck fails ``backpressure`` (``request to line
007647a4075 issued after 335 requests of slice 1 that were taken later``), as
does one with group 1 of the response pick stuck.

Not checked here: ``backpressure`` at seeds other than 1 (seed 4 misses its
first phase's drain limit, see the testbench notes), and the unit split of
the plan, which was not made again for this RTL.
