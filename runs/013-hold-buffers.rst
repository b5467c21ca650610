Hold buffers by cause, and the slice's hold budgets
===================================================

The sign-off layouts of run 012 hold 2,645 hold buffers in the slice (of
34,570 cells without fill and taps) and 7,760 at the top (of 64,376), so the
engine carries 8 x 2,645 + 7,760 = 28,920 of them. We counted them by the
path that each chain of buffers fixes, judged each cause on the flat hold
check, and built the slice again with hold budgets taken from what the top
presents.

Counting
--------

``scripts/hold_buffers.tcl`` reads a layout database and joins the
``hold*`` buffers that repair inserted into chains, net to net. From the
first buffer of a chain it walks back through any logic to the start points
(ports, registers, macros, the slices' pins at the top), and from the last
one forward to the endpoints. The cause follows from both ends, in this
order: a register file pin at the end, a hop of a scan chain (a flop's QN
into the next flop's SI, with nothing else), the scan enable, the scan
ports, an input port at the start, an output port at the end, a slice pin
at the top, and otherwise other. The stage that added a buffer is the first
stage DEF that holds its name. The clock tree buffers that the top's ECO
moves are named ``*_delay_*`` and are not counted.

Slice, run 012's final layout:

.. list-table::
   :header-rows: 1

   * - cause
     - clock tree
     - global route
     - ECO
     - total
   * - input ports
     - 955
     - 180
     - 315
     - 1,450
   * - scan hops
     - 440
     - 486
     - 251
     - 1,177
   * - scan ports
     - 2
     - 4
     - 3
     - 9
   * - scan enable
     - 4
     - 1
     - 1
     - 6
   * - register file inputs
     - 3
     - 0
     - 0
     - 3
   * - total
     - 1,404
     - 671
     - 570
     - 2,645

Top, run 012's final layout:

.. list-table::
   :header-rows: 1

   * - cause
     - clock tree
     - global route
     - ECO 1
     - ECO 2
     - total
   * - input ports (``cl_``, ``chi_``, ``ahb_``)
     - 2,000
     - 33
     - 521
     - 1
     - 2,555
   * - scan hops
     - 1,009
     - 13
     - 2,802
     - 261
     - 4,085
   * - from slice outputs
     - 0
     - 1
     - 274
     - 339
     - 614
   * - output ports
     - 0
     - 0
     - 15
     - 473
     - 488
   * - scan ports
     - 0
     - 4
     - 4
     - 0
     - 8
   * - other
     - 1
     - 0
     - 7
     - 2
     - 10
   * - total
     - 3,010
     - 51
     - 3,623
     - 1,076
     - 7,760

No chain at either level fixes a path between two functional registers of
the slice, and only ten do at the top. The first ECO round's log gives the
3,623 of the table::

    eco: 12 clock branches moved toward 502.3 ps at SS
    [INFO RSZ-0046] Found 223 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 3623 hold buffers.

Flat hold margin of each cause
------------------------------

The same script, run in a session of the flat timing, takes each chain's
worst hold slack over the eight slice copies and the chain's own delay, and
counts the buffers that could go while 5 ps of hold slack is kept (the
margin of the flow's last repair). This is an estimate, since a removed
buffer also changes its driver's load. Hold binds at FF: at SS every slice
buffer and all but 725 of the top's could go even with no slack kept. At FF,
in shift mode, which times the functional and the scan paths together:

.. list-table::
   :header-rows: 1

   * - level
     - cause
     - buffers
     - could go at 5 ps
     - verdict
   * - slice
     - input ports
     - 1,450
     - 1,450
     - budget
   * - slice
     - scan hops
     - 1,177
     - 1,019
     - real for this chain order
   * - slice
     - scan ports, scan enable, register files
     - 18
     - 16
     - real, small
   * - top
     - input ports
     - 2,555
     - 943
     - real, the engine's own port budget
   * - top
     - scan hops
     - 4,085
     - 3,461
     - real for this chain order
   * - top
     - from slice outputs
     - 614
     - 572
     - ECO repair on estimates
   * - top
     - output ports
     - 488
     - 488
     - ECO repair on estimates
   * - top
     - scan ports, other
     - 18
     - 14
     - real, small

The slice's input buffers are the product of its budget. Its minimum input
delay of 0 asks every input to hold until the slice's mean clock arrival,
while the top's registers deliver nothing earlier than 30.4 ps after it.
Every one of the 1,450 could go.

Every scan hop with a hold buffer joins two flops on different clock nets
(1,129 of 1,129 hops in the slice, 3,588 of 3,588 at the top), and all but
51 and 3 of them flops under different clock gates or branches. Such a hop
sees the skew between two branches. For example ``u_slice0/hold3762`` sits
between ``u_entry.g_entry[22].slot_b_q[3]`` (clocked at 297.0 ps) and
``u_entry.g_entry[21].slot_a_q[3]`` (355.8 ps), where the path holds by
23.6 ps with the buffer's 22.7 ps, so the hop needs it. The requirement is
real as long as the chain runs this way. Most of these buffers are spare on
the final parasitics all the same, most likely because the repairs after the
tree and after global routing priced them on estimated wires. The slice alone
on its own final parasitics agrees (973 of 1,177 could go).

Of the 4,699 buffers that the two ECO rounds added at the top, 3,063 sit on
scan hops, 613 after slice outputs and 488 before output ports. The ECO moves
whole clock branches and then repairs hold on estimates for the wires that it
routes afterwards, and by the final parasitics nearly all of them are spare:
every one of the output-port buffers, and 2,573 of the 2,645 in scan-hop
chains that an ECO round began. The top's input-port buffers, by contrast,
answer the engine's port budget (minimum delay 0 at the engine's pins, see
Integration, Port budgets), and 1,612 of them are needed.

Budgets from the top
--------------------

The slice's hold budgets now follow what the top presents at FF, measured on
the sign-off netlists and parasitics of both levels in a session of the
flat timing. The derivation is in Tracker slice ports, Port budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - top presents
     - in the slice's terms
     - budget
   * - functional inputs
     - earliest arrival 30.4 ps after the slice's mean clock
     - 29.7 ps (the driving cell adds 0.7 ps)
     - +25 ps
   * - data outputs
     - hold needed until 15.7 ps after it, 8 ps uncertainty included
     - -7.7 ps
     - -13 ps
   * - status outputs
     - 22.6 ps
     - -14.6 ps
     - -20 ps
   * - scan inputs (shift)
     - 4.5 ps
     - 3.8 ps
     - 0, as before

The outputs' old minimum of 0 was the lenient one. The top samples a few
data and status outputs later than the slice's own hold check assumed, and
those paths held in the flat timing only on the slice's clock-to-output.

Slice with the new budgets
--------------------------

We built the slice again from its placed stage with the new budgets, at 3
threads (the release builds at 8, and the results depend on the count, so
this layout is indicative). Synthesis and the stages up to detailed
placement were kept, since they repair no hold and their setup budgets did
not change. The slice was then timed flat under the existing top, with the
flow's final netlist and parasitics of each slice (sign-off was not run on
it), against the same top with run 012's slice read the same way.

.. list-table::
   :header-rows: 1

   * - figure
     - run 012 slice
     - new budgets
   * - hold buffers
     - 2,645
     - 1,747
   * - on input ports
     - 1,450
     - 384
   * - on output ports
     - 0
     - 25
   * - on scan hops
     - 1,177
     - 1,324
   * - cells without fill and taps
     - 34,570
     - 33,770
   * - flow's final setup, hold (ps)
     - +95.9, +10.7
     - +115.9, +12.6
   * - flat hold at FF (ps)
     - +7.1
     - +8.1
   * - flat hold at SS (ps)
     - +19.5
     - +20.0
   * - flat setup at SS (ps)
     - +10.2
     - +10.6
   * - worst hold across a slice boundary at FF (ps)
     - +19.0
     - +19.6
   * - hold buffers in the engine
     - 28,920
     - 21,736

The flat hierarchy holds with 1,066 fewer input buffers in each slice. The
384 that stay are mostly on ``dat_in_data``, whose registers sit under a
clock gate about 30 ps after the slice's mean, and all of them could go in
the flat timing as well. A per-port budget would remove more of them, but
not with the uniform budget that the top's earliest pin sets. The 147 more
scan-hop buffers are the difference between two repair runs, not the budget.

The top's own timing against the new slice's views (FF and SS, on the top's
final layout and parasitics, functional mode) still holds at every slice
input. The worst functional input endpoint is at 43.7 ps at FF
(``u_slice4/cfg_hn_base[1]``) instead of 77.5 ps, no slice input pin is below
20.9 ps (20.4 before), and the top's worst hold slack stays at +8.05 ps.

Scan order
----------

The stitch runs after global placement, before the tree exists, and snakes
each chain through strips of rows by place. In the slice 6,364 of the 9,088
hops join flops on different clock nets (there are 503), and 5,976 join
flops under different clock gates (389). At the top 15,040 of 17,684 hops
cross between its 343 gates and register branches. Buffering those hops
treats the symptom.

The gates are in the netlist when the stitch runs, so the stitch can visit
the flops gate group by gate group and snake only within a group. A chain
then crosses between groups at most once per group, about 390 crossings in
the slice instead of 5,976, and at the top the chains can stay within a band
and its branch, so that a branch moved by the ECO no longer reaches into a
chain's hops. A crossing is safe when it steps from a later-clocked group to
an earlier one. Since the arrivals are only known after the tree, either the
groups are ordered by their expected depth (gated after ungated), taking at
most a buffer or two on the few crossings that go the other way, or the
chains are stitched again after the tree is built and before its hold
repair, by leaf net and arrival. Either would remove nearly all of the
1,177 slice and 4,085 top scan-hop buffers, about 13,500 in the engine. It
takes a change to the stitch scripts of both levels and a new run of the
scan shift check, and was not tried here.

The release layouts
-------------------

With the new budgets in the slice's constraints and in its sign-off
configuration (the ``*`` port entry's ``input_ns`` now starts at 0.025), both
levels were built again at 8 threads from an empty folder, and ``make
hold-buffers`` counted the final layouts (build of 04d89bf, whose figures the
release run 016 reproduced):

.. list-table::
   :header-rows: 1

   * - cause
     - slice, run 012
     - slice, release
     - top, run 012
     - top, release
   * - input ports
     - 1,450
     - 384
     - 2,555
     - 4,698
   * - output ports
     - 0
     - 25
     - 488
     - 42
   * - scan hops
     - 1,177
     - 1,324
     - 4,085
     - 4,246
   * - from slice outputs
     -
     -
     - 614
     - 1,766
   * - scan ports, scan enable, macro inputs, other
     - 18
     - 14
     - 18
     - 26
   * - in all
     - 2,645
     - 1,747
     - 7,760
     - 10,778

The engine holds 8 x 1,747 + 10,778 = 24,754 hold buffers, 4,166 fewer than
the 28,920 of run 012. The slices give back 7,184, but the top takes 3,018
more. Its ECO moved 24 clock branches toward the slices' latency where run
012 moved 12, and the top's global-route repair put 2,934 buffers on its own
input ports against run 012's 33. The slice signs off at +9.4 ps of hold
(+11.5 ps in run 012) and the top at +5.5 ps (+8.0 ps). The top's input
ports answer the engine's own budget of 0 at its pins, so those buffers are
real for that budget; why the global route now repairs so many more of them
was not traced.

What was not checked
--------------------

- The margins that the counting script gives per cause assume that removing
  a buffer changes nothing else, and were checked by hand on two chains.
- The top's ECO and scan-order remedies above are proposals, not runs.
- The cause of the top's larger hold repair at global route on the release
  layout was not traced.
