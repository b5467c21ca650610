Sawatch-RNF plan
================

Sawatch-RNF is the coherent request node between one four-core cluster and the
mesh of a 128-core server part, which carries 32 of them. It tracks up to 512
line requests in eight tracker slices, issues them as AMBA CHI requests,
retries them when a home node asks, collects read data that comes straight
from memory, and returns whole lines to the cluster. It runs on one clock,
``clk``, at 900 MHz in ASAP7. The ports, registers and behaviour are in the
specification (Sawatch-RNF interface), and the slice's own ports and credits
in Tracker slice ports. This plan is the design side of that specification.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned size (estimate)
     - first synthesis
   * - top
     - ``sawatch_rnf``
     - 1
     - 16,000 instances
     - 32,034 cells
   * - partition
     - ``rnf_slice``
     - 8 (``u_slice0`` to ``u_slice7``), all R0
     - 26,000 instances and 8 macros
     - 28,610 cells and 8 macros

The slice is hardened once and placed eight times. Slice *k* serves the lines
whose slice hash is *k*. ``u_slice0`` to ``u_slice3`` form the south row and
``u_slice4`` to ``u_slice7`` the north row, with column 0 at the west edge in
both. The top's estimate did not count the per-slice staging queues and the
credit pool. Each slice has 64 entries. The macro
count is built on 64 (two tracker banks of 32 words, 128 read-data words), so
we keep 64 and correct the planned sizes from synthesis instead.

Sizes
~~~~~

The synthesized counts are those of the netlists that the layouts are built
from, the flat slice and the top with its staging queues and line stages kept
as modules, at the RTL of commit aaf8c67. The placed counts are taken by
``scripts/cell_counts.tcl`` from the final databases of run 027, whose layouts
the release run 028 rebuilt.

.. list-table:: Cell counts by level
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed logic
     - taps
     - clock tree
     - hold buffers
     - other buffers
     - placed
   * - ``rnf_slice``, one
     - 26,000
     - 29,997
     - 30,435
     - 1,672
     - 393
     - 361
     - 2,550
     - 35,411
   * - ``rnf_slice``, eight
     - 208,000
     - 239,976
     - 243,480
     - 13,376
     - 3,144
     - 2,888
     - 20,400
     - 283,288
   * - ``sawatch_rnf``
     - 16,000
     - 38,010
     - 37,980
     - 4,767
     - 2,155
     - 2,315
     - 16,228
     - 63,445
   * - engine
     - 224,000
     - 277,986
     - 281,460
     - 18,143
     - 5,299
     - 5,203
     - 36,628
     - 346,733

No count includes the register files (8 a slice) or, at the top, the slices.
Fill cells are left out (195,871 in a slice and 953,658 at the top). The clock
tree is every buffer and inverter that drives a clock net, with the clock
gates that the tree builder cloned. Hold buffers are the
buffers named by hold repair, and other buffers are the rest that layout added
(rebuffering, slew and capacitance repair, port buffers). Placed logic holds
the tie cells that layout adds for each constant pin (502 in a slice, 33 at
the top). Sign-off counts 33,739 placed cells in the slice, which is our
figure without the taps.

The engine synthesizes to 24% more cells than the specification estimated
and places to 55% more. The slice is 15% over its estimate. The top is 2.4
times its estimate, because its staging queues, line stages and credit pool
hold 30,260 of its cells (see the split below), and the remaining 7,698 are
about half of the 16,000 estimated for the whole top. Layout adds 18% to the
slice and 67% to the top. At the top most of that is buffering of the
long band buses (3,871 slew repair, 8,928 rebuffer and 1,844 crossing
buffers) and hold repair, whose 2,315 buffers came mostly with the clock
tree stage (1,700 on input ports) and 549 with the ECO rounds (run 027;
4,724 in release 1.1).

The split by unit comes from a synthesis of each level that keeps every unit
of the tables below as a module of its own, with the same libraries,
constraints and options as the netlists above, so no logic is shared across a
unit's border. ``make unit-split`` builds it again from the RTL in the tree
and writes both tables to ``build/reports/``. The figures here are from that
target at commit bb3f5fa, whose RTL is that of aaf8c67 and release 1.5. The
kept units cost the slice 982 cells, so it comes to 30,979, 3.3% more than
its flat netlist (29,997). The top comes to 37,958, 52 cells fewer than its
layout netlist (38,010), which keeps only the queues and line stages. The
ordinary synthesis of both levels at the same commit gave 29,997 and 38,010
cells again.

A cell is counted in the unit of its nearest enclosing instance that a row
names. Where a unit has several rows, its queues and line stages are rows of
their own and one more row holds the rest of the unit. The slice-top row is
the slice's own logic outside its seven units, and the top's last row is
``u_sync`` together with the top's own logic (the slice reset registers and
``live``). The round-robin picks (``rnf_entry_arbiter``) are counted in the
unit that holds them: ``u_done_entry`` in entry control, ``u_read_pick`` in
the issue arbiter, ``u_ask_arbiter`` in retry, and the response and CompAck
lanes' ``u_response_pick`` and ``u_ack_pick`` at the slice top.

Against release 1.4's split (commit 948c3cd, whose RTL and constraints the
same target turns into the old tables to the cell), the slice has 1,343 more
cells and 288 more flops. The new picks account for 1,305 of those cells:
359 in entry control, 311 in the issue arbiter and 635 at the slice top, each
pick with 72 flops of group and member masks. The retry's question pick was
already round robin in release 1.4, and retry moved by 15 cells. In the flat
netlist the picks added 1,284 cells. The top has 54 fewer cells and 2 more
flops, which are the second synchronizer chain in ``u_sync``. Its other units
moved by up to 26 cells (the RX port registers) while their RTL stayed the
same, because the whole level is synthesized at once.

.. list-table:: Top by unit, hierarchy kept
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flops
   * - line stages, 8 of 2 lines of 2 beats of 278 bits
     - ``u_return_merge``
     - 16,142
     - 9,000
   * - cluster response queues, 8 of 4 x 43 bits
     - ``u_return_merge``
     - 2,838
     - 1,472
   * - return arbiters, ``cl_rdat`` and ``cl_rdat_rsp`` registers, delivery
       reports
     - ``u_return_merge``
     - 1,381
     - 417
   * - TXREQ queues, 8 of 4 x 94 bits
     - ``u_txreq_merge``
     - 5,697
     - 3,104
   * - TXREQ arbiter and port register
     - ``u_txreq_merge``
     - 450
     - 125
   * - CompAck queues, 8 of 4 x 30 bits
     - ``u_txrsp_merge``
     - 2,110
     - 1,056
   * - snoop response queue, 2 x 26 bits
     - ``u_txrsp_merge``
     - 108
     - 58
   * - TXRSP arbiter and port register
     - ``u_txrsp_merge``
     - 343
     - 87
   * - protocol-credit pool, 16 rows and 8 pending questions
     - ``u_pcrd_pool``
     - 2,981
     - 526
   * - snoop slots (8 of 91 bits), ``cl_snp`` register, responses
     - ``u_snoop_path``
     - 2,162
     - 975
   * - snoop release queues, 8 of 2 x 3 bits
     - ``u_snoop_path``
     - 384
     - 96
   * - RX port registers, broadcast, waiting snoops
     - ``u_rx_demux``
     - 1,934
     - 682
   * - request head and skid, hashes, entry credits
     - ``u_ingress``
     - 915
     - 229
   * - AHB-Lite registers
     - ``u_regs``
     - 314
     - 116
   * - link activation and link credits
     - ``u_link``
     - 117
     - 29
   * - reset synchronizers, slice resets
     - ``u_sync``, top
     - 82
     - 13
   * - total
     -
     - 37,958
     - 17,985

.. list-table:: Slice by unit, hierarchy kept
   :header-rows: 1

   * - unit
     - instance
     - cells
     - flops
   * - entry control (state and response fields of 64 entries, free list)
     - ``u_entry``
     - 17,039
     - 5,465
   * - conflict CAM
     - ``u_cam``
     - 5,163
     - 1,088
   * - retry (keys of 64 entries, pool questions)
     - ``u_retry``
     - 2,437
     - 949
   * - read-data buffer, beside its 4 macros
     - ``u_rdb``
     - 2,026
     - 821
   * - input registers, configuration, response and CompAck lanes
     - slice top
     - 2,459
     - 687
   * - issue arbiter and TXREQ flit register
     - ``u_issue``
     - 1,373
     - 258
   * - tracker, beside its 4 macros
     - ``u_tracker``
     - 248
     - 64
   * - snoop decision
     - ``u_snoop``
     - 234
     - 69
   * - total
     -
     - 30,979
     - 9,401

Staging depths
~~~~~~~~~~~~~~

Each slice output has a credit count in the slice equal to the depth of its
staging at the top, so no queue can overflow. The depth that a lane needs is
its credit round trip times the highest rate at which the top drains one
slice's queue, rounded up. We count the round trip from the cycle in which
the slice spends a credit to the first cycle in which it can spend that
credit again, with the port taking every flit at once.

Take a new request. The slice spends a TXREQ credit in cycle 0 and loads its
flit register at edge 1. The flit is written into the queue at edge 2, and
since a flit can win the grant in the cycle it arrives, the grant is
registered at edge 2 as well. The port register loads at edge 3 with the
credit pulse beside it. The slice registers the pulse at its pin at edge 4
and adds it to its count at edge 5, so the credit is spent again in cycle 5,
a round trip of five cycles. A tracker read (a reissue or a released waiting
entry) takes its credit when the read starts, two cycles before its flit is
loaded, which makes seven. The CompAck and cluster response lanes take seven
as well. They spend one cycle more in the slice, where the flit register
trails the grant, and one more at the top, where a new entry can't bid in the
cycle it arrives. The snoop lanes count the same way. A line takes both of its beat credits when it starts, and after the
read-data macros' read and the two beats on the bus they are back in cycles 7
and 8.

A queue whose head is on the bus does not bid in the next cycle, so a merge
takes at most one entry every two cycles from one slice. The line stages
differ, because a stage's ready bit speaks for its second line while the
first is on the bus, and one slice can then have line after line at one beat
a cycle. A slice releases a snoop at most once every four cycles, because the
top holds one snoop credit a slice.

.. list-table:: Staging depth against round trip
   :header-rows: 1

   * - staging
     - instance
     - entries
     - round trip (cycles)
     - drain rate of one slice
     - entries needed
   * - TXREQ queues
     - ``u_txreq_merge``
     - 4
     - 5 (new request), 7 (tracker read)
     - 1/2
     - 3, 4
   * - CompAck queues
     - ``u_txrsp_merge``
     - 4
     - 7
     - 1/2
     - 4
   * - snoop response queue
     - ``u_txrsp_merge``
     - 2
     - 5
     - 1/2
     - 3
   * - cluster response queues
     - ``u_return_merge``
     - 4
     - 7
     - 1/2
     - 4
   * - line stages
     - ``u_return_merge``
     - 4 beats
     - 8
     - 1 beat
     - 8 beats
   * - snoop release queues
     - ``u_snoop_path``
     - 2
     - 6
     - 1/4
     - 2
   * - request head and skid
     - ``u_ingress``
     - 2
     - 2
     - 1
     - 2

The snoop response queue is credited by the snoop path rather than a slice,
and the request skid is a plain ready/valid stage whose ready is registered.

No staging is deeper than its round trip needs. The TXREQ queues need their
fourth entry for tracker reads only, and new requests alone would need three.
Two hold less than their round trip needs. The snoop response queue lets two
responses out every five cycles where the merge could take one every two.
The line stages hold half of their round trip, which limits a slice to half
of ``cl_rdat``, while the sustained workload spreads its lines evenly and asks
an eighth of the port of each slice.

Pipeline
--------

A request without contention reaches the CHI port six edges after its
handshake on ``cl_req``, against a bound of seven. The table counts edges from
the handshake, as the specification does.

.. list-table:: Request path
   :header-rows: 1

   * - edge
     - place
     - register loaded
   * - 0
     - top, south band
     - ingress (two places); slice hash and line hash computed on the way in
   * - 1
     - slice
     - input register; the request bus reaches both rows over the south row
       on M7
   * - 2
     - slice
     - CAM compare against 64 entries, free-entry select, allocation, tracker
       write
   * - 3
     - slice
     - issue arbiter, TXREQ flit register
   * - 4
     - top, north band
     - 8:1 round-robin merge with the TXREQ link-credit check
   * - 5
     - top, north band
     - port flit register; the link partner samples ``chi_txreq_flitv`` at
       edge 6

The seventh cycle is spare. It becomes a retiming stage only if placement
shows that a bus cannot cross the die in one cycle. The top sends a request to
a slice only while it holds a credit for a free entry of that slice, and every
slice output is credited by a staging queue in the top, so no ready signal
crosses the die and a withheld link credit or a low ``cl_rdat_ready`` stalls
the slices without loss.

Read data goes the other way. Each CompData beat is written into the slice's
read-data buffer at the word ``{entry, beat}``. When both beats are in, the
line joins the slice's return queue, and the slice sends both beats to the
top's staging queue in consecutive cycles once it holds two credits. The top
sends a line to ``cl_rdat`` only when both beats are staged, and reports the
transfer of beat 1 back to the slice, which then queues CompAck for TXRSP and
frees the entry.

Snoops enter one of eight slots at the top and go to the slice of their slice
hash. The slice decides in one cycle, against the registered state of all 64
entries, whether the snoop goes to the cluster or waits. Each CAM entry keeps
a registered defer bit, and the decision is the OR over 64 entries of hit AND
defer, which stays correct when several entries hit (a chain to one line, or
two lines whose line hashes collide). The slice counts the snoops it has
forwarded that the cluster has not yet taken, and starts no line return while
that count is not zero.

Slice units
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - contents
   * - conflict CAM
     - ``rnf_cam``
     - 64 entries of line hash, valid, tail and defer bits, in flops
   * - snoop decision
     - ``rnf_snoop``
     - snoop register and the one-cycle decision
   * - tracker
     - ``rnf_tracker``
     - the 64-bit request record of each entry in four 32x46 macros, two
       banks by ``txn_id[0]``, each bank two macros wide
   * - entry control
     - ``rnf_entry``
     - state and predecessor index of each entry, free list, release of a
       waiting entry when its predecessor is freed
   * - retry
     - ``rnf_retry``
     - RetryAck key of each entry, one pool question at a time
   * - issue arbiter
     - ``rnf_issue``
     - one TXREQ flit a cycle; a tracker read (reissue or released entry)
       goes before a fresh allocation
   * - read-data buffer
     - ``rnf_rdb``
     - four 128x64 macros, 64 bits of the beat each, beat-arrival bits, return
       queue

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - band
   * - cluster request ingress, hashes, entry credits
     - ``rnf_ingress``
     - south
   * - line and response return to the cluster, delivery reports
     - ``rnf_return_merge``
     - south
   * - snoop slots, forward to the cluster, SnpResp
     - ``rnf_snoop_path``
     - south
   * - CHI link activation and link credits
     - ``rnf_link``
     - north
   * - TXREQ and TXRSP merges
     - ``rnf_txreq_merge``, ``rnf_txrsp_merge``
     - north
   * - RXRSP, RXDAT and RXSNP to the slices
     - ``rnf_rx_demux``
     - north
   * - protocol-credit pool (16 keys)
     - ``rnf_pcrd_pool``
     - west
   * - AHB-Lite registers
     - ``rnf_regs``
     - west
   * - reset synchronizers
     - ``rnf_sync``
     - west

Merges and broadcasts are spread along the bands, because M7 is the only top
layer over the slices and it runs north to south. Each merge has a central
arbiter with one request and one grant wire a slice. The arbiter decides from
registered ready bits and registers its grant, and in the next cycle the
granted queue drives the bus. The bus is an AND-OR chain from each end of the
band, and each column ORs its head in as the chain passes; the two chains meet
at the port registers in the middle of the band. The staging queues of a
column's two slices (slices *c* and *c* + 4) stand in that column's strip of
the band. The RTL fixes the column order (columns 0 and 1 on the west chain, 3
and 2 on the east chain), so a floorplan that moves the columns needs an RTL
change too.

Memories
--------

The memory release withdraws the 64x64 two-port macro that the tracker was
first planned on, so the tracker moves to the 32x46 macro.

.. list-table::
   :header-rows: 1

   * - use
     - cell
     - size (um)
     - per slice
     - wrapper
     - instances
   * - tracker
     - ``fakeregfile_32x46``
     - 6.08 x 16.8
     - 4
     - ``rnf_rf32x46``
     - ``u_trk_b0_lo``, ``u_trk_b0_hi``, ``u_trk_b1_lo``, ``u_trk_b1_hi``
   * - read-data buffer
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 4
     - ``rnf_rf128x64``
     - ``u_rdb_q0`` to ``u_rdb_q3``

Each tracker bank holds the 32 entries of one value of ``txn_id[0]`` and is
two macros wide (92 bits for the 64-bit record). The tracker read still takes
one cycle from the address register to the data register. The bank select is
taken from a registered ID bit, and the request-issue bound is unchanged.

The flow builds its memory list from the kit's by script and drops
``fakeregfile_64x64`` from it. A check fails the build if that name appears in
any memory list, netlist or DEF. Both macros have a typical view only, so their
timing carries a 10% derate and every figure that rests on them is an
estimate. We wrote our own simulation models of both cells with the LEF's pin
names, and both clocks of each macro are tied to ``clk``.

Floorplan
---------

The top is a rectangle of about 2:1 with the slices in two rows of four. The
cluster interface is on the south edge, the CHI port on the north edge, and
AHB-Lite, reset and scan on the west edge. The clock enters at the north-east
corner, where the mesh clock spine drops.

Slice
~~~~~

Each side edge of the slice holds one tracker bank and two read-data quarters,
2 x 16.8 + 2 x 33.6 = 100.8 um, flush with the core edge. The west column is
mirrored (MY) and the east column is R0, so the pins of every macro face the
core. The read-data quarters are stacked up from the south edge next to
``ret_out_``, the tracker bank down from the north edge next to the issue
arbiter, and any spare height is left between them. So the core is at least
100.8 um tall. The bank select then spans the slice, which costs about 60 ps
(estimate) and fits.

The specification's 54% utilization is the routed figure (cells, taps and
macros over the core). Scan adds about 3.4 points and taps, repair buffers and
the clock tree another 7 to 10 (estimates), so the core is sized at 44% of the
synthesized area, macros included, and corrected from the first routed slice.
The area that sizes it is that of the frozen RTL (6,260.3 um2), so the
outline stays as the top and chip integration have it, and a later change of
the RTL moves the utilization instead. The round-robin picks took it from
53.07% to 54.60% (run 027).

The shape comes from the top's outline. With a slice of width *w* and height
*h*, the top is 4w + 42.1 um wide and 2h + 63.5 um tall (the bands, channels
and margins below). A slice with w = h + 12 um keeps the top between 1.8:1
and 2.1:1 for any slice height from 100 to 130 um, so we use that and solve
w x h = area / 0.44 for *h*.

.. list-table:: Slice outline from the first synthesis
   :header-rows: 1

   * - item
     - value
   * - synthesized area, macros included
     - 6,256 um2
   * - core at 44%
     - 125.4 x 113.4 um (420 rows)
   * - core to die margin
     - 1.08 um (four rows)
   * - die
     - 127.5 x 115.6 um

Pins are on M5 and M6. The cluster-side groups (``req_in_``, ``ret_out_``,
``snp_out_``, ``delivered_in_``) are on the south edge and all others on the
north edge, with ``clk`` at the middle of the north edge. The rows run up to
the macros' pin edges, and a partial placement blockage of 3.24 um at 40%
keeps room there for the hold buffers of the macro inputs. A halo would remove
those rows.

Top
~~~

.. list-table:: Top outline
   :header-rows: 1

   * - item
     - size (um)
     - holds
   * - north band
     - 20.25
     - CHI link, TXREQ and TXRSP merges, RX broadcast
   * - south band
     - 27.0
     - ingress, return merge, snoop path; a strip of 18.09 um for each column
       holds the line stages of its two slices
   * - west band
     - 16.2
     - AHB-Lite registers, reset synchronizer, credit pool, scan ports
   * - east band
     - 5.4
     - the south row's clock trunk, wires only
   * - column channels (3)
     - 5.4
     - wires only
   * - row channel
     - 11.88
     - north row's cluster-side pins facing the south row's fabric-side pins,
       south clock trunk
   * - core margin
     - 2.16
     - pins

Width is 2 x 2.16 + 16.2 + 4 x 127.5 + 3 x 5.4 + 5.4 = 552.3 um and height is
2 x 2.16 + 27.0 + 2 x 115.6 + 11.88 + 20.25 = 294.6 um, which is 1.87:1. Every
channel is within the 12 um limit. The bands carry the east-west buses on M4
and M6 (pitches 48 and 64 nm, 36 tracks a micron together). The widest, the
return path along the south band, carries about 450 wires (256 data bits with
tag, Resp and entry, the response lane, the snoop bus and the request bus), so
at half the tracks free it needs about 25 um (estimate). The south band's
27 um also holds the line stages, which fill about 43% of their strips. The
north band carries about 480 wires (the RX broadcast, TXREQ and TXRSP buses)
but holds few cells, so 20.25 um leaves the buses about two thirds of its
tracks (estimate). The top routes die-crossing buses on M7 over the slices: the
request bus north to the north row, the RX bus south to the south row and the
return buses south from the north row. Layers are M1 to M6 in the slices, M1
to M7 for the top's signals and M8 and M9 for its power mesh.

Clock
-----

``clk`` enters at the north-east corner. Each slice's clock pin is at the
middle of its north edge. Two pre-placed trunks of LVT clock buffers on wide
M6 and M7 with a non-default rule leave the entry. One runs west along the
north band and feeds the north row. The other runs down the east band and west
along the row channel and feeds the south row. The two are balanced against
each other.

The longest trunk path, from the entry to ``u_slice0``'s pin, is about 144 um
down and 470 um west, 615 um in all. At 45 to 60 ps per 100 um that is 280 to
370 ps (estimate). The starting split of the 595 ps insertion limit is 320 ps
for the trunk to any slice pin and 250 ps for the slice tree, which uses LVT
buffers and clock gates with few levels. The split is set from a trial clock
tree of the slice before the top's tree is built. Skew is at most 100 ps over
all flops of the hierarchy, measured flat.

The top's own registers hang on the trunks and are balanced to the slices'
mean arrival, because the registers on port paths must be within 30 ps, or 5%
of the period, of the mean. The eight macros of a slice are clocked from an
early tap about 40 ps ahead of the flops, inside the 100 ps window. Their
derated hold at the fast corner is about 55 ps, and without the early tap
about 500 inputs a slice would each need several hold buffers.

Power
-----

The 3% static drop of each rail is shared between the levels, since their
drops add: 1% inside a slice and 2% at the top. The slice uses M1 and M2 rails
and M5 and M6 straps, with its supply pins on M6. The macros are reached by M5
straps over their M4 pins. The top has an M7 to M9 mesh joined to the slices'
M6 straps through via stacks, and is fed from the chip's bump array. Its bands
and the row channel have M1 and M2 rails, vertical straps on M3, three tracks wide,
and M6 straps, each every 10.8 um, joined to the mesh's M7. The vertical straps
are on M3 rather than M5 because a rail reaches M3 through one via, where a
stack to M5 puts an M4 pad at every row and closes part of M4, the bands' main
horizontal layer, along each strap (run 025). We model
the bumps as 16 um pads on M9 at a 40 um pitch for each rail, with VSS offset
by half a pitch in both directions. That model is an assumption, stated in
the integration notes.

For IR analysis we take 1.5 mW for each 32x46 macro and 3 mW for each 128x64
macro, 18 mW a slice and 144 mW for the engine's macros. The standard-cell
power comes from the activity of the sustained workload run.

DFT
---

The design has full scan. The flops are the ASAP7 SDFH scan flops, which have
only a QN output, so every chain inverts and the scan shift simulation expects
that. Non-scan flops are swapped after the floorplan, and the chains are
stitched by location after global placement. Once the clock tree is built,
each chain is stitched again over the same flops, by clock leaf net and
branch, before hold repair. Each slice has four chains, the
top has four of its own, and the 36 chains are on ``scan_in[35:0]`` and
``scan_out[35:0]`` (slices on 0 to 31, top on 32 to 35). Clock gates are ICG
cells behind ``rnf_clkgate`` with their test enable on ``scan_en``. The four
flops of the two reset synchronizers stay out of the chains. Three keep their
asynchronous pin, and ``u_edge_stage2`` has none in use.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - cluster ports (``cl_``)
     - 390 ps input and output delay
   * - CHI ports (``chi_``)
     - 555 ps input and output delay
   * - AHB-Lite ports (``ahb_``)
     - 610 ps input and output delay
   * - scan ports
     - half the 10 ns shift period
   * - slice ports
     - 667 ps input and output delay (60% of the period outside the slice)
   * - snoop decision
     - one cycle
   * - tracker read for reissue
     - one cycle, address register to data register
   * - die crossing
     - one cycle

Top port delays are taken against the mean clock arrival, with minimum delays
of 0, ports driven by ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. Setup
uncertainty is 33 ps and hold uncertainty 8 ps.

Every slice input and output is registered next to its pin, so the slice
budget leaves the top 667 ps less the launching register's clock-to-output and
the capturing register's setup, at least 600 ps, for its wires and merge
logic.

The snoop decision is the critical path of the slice. It fans the snoop's
line hash out to 64 comparators, compares 14 bits, ANDs each hit with that
entry's registered defer bit, and ORs the 64 results. The CAM state is
registered, and no other logic shares the stage.

The tracker read is the macro's 218 ps clock-to-output plus its 10% derate,
240 ps, then the bank select across the slice (about 60 ps) and the setup of
the data register, well inside 1,111 ps.

A die crossing is about 110 um of M7 over a slice plus up to 220 um along a
band, in one cycle with no logic beyond a route select or an AND-OR merge.

Placed timing at the slow corner with scan flops, clock gates, 5% OCV and the
uncertainty must be within 5% of the period before routing. LVT is used for
logic and clock buffers, RVT or LVT for flops as timing allows, and SLVT only
on failing paths, at most 25% of instances.

Entries and round trip
----------------------

The engine takes one request and one 256-bit beat a cycle, one line every two
cycles, which is 28.8 GB/s at 900 MHz. By Little's law the number of requests
in flight is the arrival rate times the time each one stays. With 512 entries
and half a line a cycle, an entry may live 512 / 0.5 = 1,024 cycles. The
specification defines the memory round trip as the one the cluster sees, from
the ``cl_req`` handshake to the transfer of beat 1. An entry lives a few
cycles longer (the CompAck and the credit back to the ingress). Without
contention the engine itself takes 16 cycles (the six-cycle request latency
plus the return path), so a fabric latency of 1,008 cycles from TXREQ flit to
first CompData beat gives a round trip of 1,024 cycles. At full rate the
engine's share grows to about 30 cycles, and a fabric latency of about 994
cycles gives the 1,024-cycle round trip.

The sustained workload is a read stream spread evenly over the slices at that
round trip. With random addresses one slice fills first and blocks the
ingress behind it, so the random-address throughput is lower. The review
estimated 80 to 83% of full bandwidth at 1,024 cycles, and the testbench
measures and reports it.

Protocol models
---------------

The ordering and retry rules were model-checked before the protocol RTL, with
two Murphi models in ``protocol/`` run by ``make model``. The results that
change or clarify a rule are in the specification under Protocol model
results.

.. list-table::
   :header-rows: 1

   * - model
     - what it holds
     - states
     - run time
   * - message (``protocol/message.m``)
     - the engine as messages, the cluster's two channels, two home nodes
       and memory, two requests and one snoop; lines 0 and 1 collide but have
       different home nodes, and line 2 is in another slice and shares the
       second home node
     - 396,921
     - 3 s
   * - slice (``protocol/slice.m``)
     - one slice cycle by cycle, with the CAM, entry table, tracker, read-data
       buffer, return queue, snoop register, forwarded-snoop count and output
       credits, and the top's staging and the cluster around it; two entries,
       two requests and one snoop
     - 187,021
     - 33 s

Both check that the cluster and another agent never own a line at once, that
the cluster holds the value that memory or the home node sent, that the
cluster sees a line's data and the snoops to it in the home node's order, and
that no state is a deadlock. Any message that a state does not expect is an
error. Run times are with four threads.

With ``REQS`` set to 3 the message model also reuses an entry and fills the
slice. That run passed with 21.2 million states in 170 s, but ``make model``
keeps two requests for speed. The slice model with three requests ran past
10 minutes and was stopped.

Both models are smaller than the engine in ways that matter little to these
rules. The message model moves a line to the cluster in one step and uses
ReadShared, ReadUnique, CleanUnique, WriteUniqueFull and Evict. The slice
model uses ReadShared, ReadUnique and CleanUnique only, and assumes that the
TXREQ and TXRSP staging queues and the response lane never fill. Neither
model resets, and each home node follows the CHI rules that the specification
relies on. The messages between slices and the top are in the slice model
only. With two requests to one line, at most one of them is issued at a time,
so two entries waiting on one key come from line 1 and line 2 of the message
model.

Verification
------------

The self-checking top-level testbench is written from the specification by
another author than the RTL. Its runs are ``test=workload`` (the sustained
read stream, which also gives the activity for power), ``test=mixed``,
``test=latency``, ``test=random``, ``test=snoop``, ``test=retry``,
``test=backpressure``, ``test=reset``, ``test=registers``, ``test=ordering``
and two seeds of ``test=stress``.
The event scripts in ``tests/cases/`` replay the protocol models'
counterexamples, and the review table (Sawatch-RNF design review) names the
test or run that covers each finding.
