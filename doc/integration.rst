Sawatch-RNF integration notes
=============================

Sawatch-RNF is placed 32 times on the chip, once between each four-core
cluster and its mesh stop. It is a hard block with the cluster interface on
the south edge, the CHI port on the north edge, and AHB-Lite, reset and scan
on the west edge. Everything runs on ``clk``. The ports and registers are in
the specification (Sawatch-RNF interface), and this note covers what the chip
around the engine must provide. Layout figures come from run 019, the run of
release 1.1 at commit 035a7d9 for both levels, and the power and drop figures
from run 028, the run of release 1.5.

Outline and pins
----------------

The die is 547.776 x 299.16 um, with the core 2.16 um inside it on every side
(run 019). The origin is the south-west corner. Signal pins are on M4 along
the west edge and on M5 along the north and south edges.

.. list-table:: Pins by edge, run 019
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
     - span (um)
   * - south
     - ``cl_*``
     - 534
     - M5
     - x from 199.9 to 407.5
   * - north
     - ``chi_*``
     - 650
     - M5
     - x from 190.9 to 418.6
   * - north
     - ``clk``
     - 1
     - M5
     - x = 543.756, 4.0 um from the north-east corner
   * - west
     - ``ahb_*``
     - 86
     - M4
     - y from 263.7 to 280.0
   * - west
     - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 73
     - M4
     - y from 152.7 to 263.5
   * - west
     - ``rst_n``
     - 1
     - M4
     - y = 11.772

The engine routes its signals on M1 to M7 and covers the whole die with its
M7 to M9 supply mesh. The supply pins are the M9 straps, 2 um wide and running
the height of the core, with VDD and VSS alternating every 3 um.

Clock
-----

``clk`` enters at the north-east corner, where the mesh clock spine drops,
and must be connected there. The insertion delay from that pin to any flop or
macro of the engine is at most 595 ps, so that the engine stays balanced with
the mesh stop and the cluster. Skew inside the engine is at most 100 ps over
all flops, measured flat through the slices. The scan shift clock is ``clk``
at 100 MHz.

The project's clock-tree check measures the arrival at every flop, flat over
both levels, midway between the early and late arrival. Sign-off gives the
mean arrival at the top's port registers, against which every port budget is
taken.

.. list-table:: Clock arrival behind the ``clk`` pin, run 019 (ps)
   :header-rows: 1

   * - corner
     - top's flops
     - slices' flops
     - latest, all 90,887 flops
     - skew
     - mean at the port registers
   * - SS
     - 465.3 to 525.9
     - 462.9 to 512.4
     - 525.9
     - 63.0
     - 494.7
   * - TT
     -
     -
     -
     -
     - 385.1
   * - FF
     - 291.1 to 347.3
     - 292.1 to 335.7
     - 347.3
     - 56.2
     - 322.7

The latest flop is 69 ps inside the 595 ps cap at SS. The chip's clock tree
must deliver ``clk`` to the engine's pin ahead of the interface flops of the
mesh stop and the cluster by the mean arrival of the table, corner by corner,
because the port budgets below assume that those flops and the engine's port
registers see the same edge. The port registers lie within 28.1 ps of that
mean at SS (run 019), inside the 55.6 ps window.

Reset
-----

``rst_n`` is asynchronous and active low. It may be asserted at any time and
must be deasserted with setup to ``clk``, and ``clk`` must run for at least
four cycles while it is low. Inside, ``rst_n`` goes only to the first stages
of two two-flop synchronizers in the west band, so the engine leaves reset a few cycles after
the pin rises. The specification gives the edge at which each port first
transfers (edge 4 after the first rising edge with ``rst_n`` high for
``cl_req`` and ``cl_snprsp``).

A reset loses every request, snoop and credit in flight. The chip must
therefore:

* drive the engine's CHI link partner (the mesh stop's request-node port)
  with the same ``rst_n``, so that no flit or link credit from before a reset
  survives it;
* have the link partner keep both links down after a reset until every
  transaction that the engine issued before it has completed at the home
  nodes and memory, which are not reset with the engine. The partner
  completes those transactions itself, as the specification's reset section
  lists, so that none of their messages reaches the engine and a reused
  TxnID never meets a late answer;
* have the cluster treat every request outstanding at the reset as lost;
* have the AHB-Lite master drive HTRANS IDLE while ``rst_n`` is low.

The link partner must not deactivate its link, since the engine never
deactivates its own, and the link is reset only with ``rst_n``.

Scan
----

The engine has full scan on 36 chains, ``scan_in[35:0]`` to
``scan_out[35:0]``, shifted with ``scan_en`` high at 100 MHz on ``clk``.
``scan_en`` must be held low in functional operation. Chains 4\ *s* to
4\ *s* + 3 run through slice *s* (``u_slice``\ *s*), and chains 32 to 35
through the top's own flops.

.. list-table:: Scan chains, run 019
   :header-rows: 1

   * - chains
     - through
     - flops in each chain
   * - 4\ *s*, 4\ *s* + 1, 4\ *s* + 2 (*s* = 0 to 7)
     - ``u_slice``\ *s*
     - 2,278
   * - 4\ *s* + 3
     - ``u_slice``\ *s*
     - 2,279
   * - 32, 33, 34
     - top
     - 4,495
   * - 35
     - top
     - 4,496

The lengths are those that the flow stitched (``7_clock_tree.chains`` of
both levels, the order after the clock tree). The project's scan shift check shifted a pattern through the
four chains of the slice alone and the 36 chains of the engine, 40 in all,
with ``rst_n`` held high. Every bit came out after exactly as many cycles as
its chain has flops (run 019). A full load takes 4,496 shift cycles, about
45 us. The scan flops have only an inverting output, so a bit is inverted once
at every flop, and a chain with an odd number of flops returns its input
inverted. The four flops of the two reset synchronizers are not in any chain, and
every clock gate is open while ``scan_en`` is high.

Power
-----

The static drop of each rail may be 3% in all, from the chip's supply to any
cell of the engine. The engine's levels are allowed 1% inside a slice and 2%
at the top, with the bumps taken as ideal supplies. Sign-off's IR analysis
feeds the top's M9 straps under a modelled bump array and draws each slice's
current from its M6 supply pins. We model the bumps as 16 um pads on M9 at a
40 um pitch for each rail, VDD centred at (20 + 40\ *i*, 20 + 40\ *j*) um and
VSS offset by half a pitch in both directions. That gives 91 pads for each
rail (13 columns of 7). The power grid stage puts four feed points on every M9
strap of the pad's net under each pad, 980 a rail, and sign-off reads them from
``signoff/sawatch_rnf.power.toml``.

The drops were computed with the power of the sustained workload at TT,
63.6 mW for each slice and 526 mW for the engine, about 751 mA from 0.7 V
or 8.3 mA a bump on average (run 028, release 1.5).

.. list-table:: Static drop, run 028
   :header-rows: 1

   * - rail
     - top, worst point
     - slice, worst point
     - sum
     - left of 3%
   * - VDD
     - 1.59% (11.1 mV at a slew buffer of the north band over ``u_slice5``)
     - 0.89% (6.2 mV at ``u_trk_b0_hi``)
     - 2.48%
     - 0.52% (3.7 mV)
   * - VSS
     - 1.41% (9.9 mV at a clock buffer of the north band over ``u_slice6``)
     - 0.87% (6.1 mV at ``u_trk_b0_hi``)
     - 2.28%
     - 0.72% (5.0 mV)

Inside the slices the top's drop is at most 1.59% on VDD and 1.41% on VSS,
where each slice's current enters (11.1 mV at ``u_slice4`` and 9.9 mV at
``u_slice2``).

The sum adds the two worst points, which lie in different places, so it is an
upper bound on the engine's share. The rest of the 3% is left to the chip for
the drop ahead of the bumps, which the analysis takes as ideal. The bump array
is an assumption. A chip whose bumps over the engine are sparser, or farther
from its outline, must recheck the drop with its own feed points.

Protocol credits
----------------

The engine counts PCrdGrants in a pool of 16 keys, where a key is a pair of
SrcID and PCrdType, with up to 511 unclaimed grants for each key. A grant
that finds no room is lost and sets ``ERROR.pool_overflow``, and the request
that needed it then never completes. The system must keep within the pool:

* at most 16 distinct pairs of home node and PCrdType may ever retry a
  request of one engine (for example 8 home nodes with two PCrdTypes each);
* at most 511 grants of one pair may have overtaken their RetryAcks at any
  time. A grant waits in the pool only until its RetryAck arrives, so this
  fails only if nearly all of the engine's 512 requests are retried with one
  key and their grants all overtake.

Home nodes must answer the engine's reads with CompData. The engine does not
take separate data and response (DataSepResp with RespSepData), so a home
node that would send a read to memory as ReadNoSnpSep must not do so for
this engine's requests.

Home nodes must also follow two CHI rules on which the engine's snoop order
rests (see Protocol model results in the specification). A home node does not
snoop a requester for a line while that requester's transaction to the line
waits for its CompAck, and it does not send the data or Comp of a request
while a snoop of a transaction that it ordered earlier on the line is
unanswered.

Cluster
-------

The cluster's request size is not sent: every request is for a whole line,
and every read returns two beats. The cluster must take lines on
``cl_rdat`` and responses on ``cl_rdat_rsp`` without waiting for a snoop or
for the acceptance of any of its own requests on ``cl_req``, such as the
WriteBack of a victim. Entries are freed only after their lines and
responses are taken, so such a wait can deadlock once a slice is full.

Home node map
-------------

A request goes to the home node ``(HN_BASE + (N & HN_MASK)) mod 128``, where
``N`` is the home index of the line address and ``HN_BASE`` and ``HN_MASK``
come from ``HNMAP``. The reset value sends lines to node IDs 0x20 to 0x23.
Software must write ``NODE`` and ``HNMAP`` for the chip's node map before
traffic starts.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - minimum delay
   * - cluster side (``cl_``)
     - 390 ps
     - 0
   * - CHI (``chi_``)
     - 555 ps
     - 0
   * - AHB-Lite (``ahb_``)
     - 610 ps
     - 0
   * - scan (``scan_``)
     - 5 ns (half the shift period)
     - 0

Delays are taken against the mean clock arrival at the engine's flops. Every
port is assumed driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 10 fF, so
the chip's drivers and loads at the engine's pins must be no weaker and no
heavier. The engine's port registers are within 30 ps, or 5% of the period,
of that mean arrival.

Hand-off views
--------------

``make handoff`` builds the views from the routed databases of both levels
and writes them to ``build/handoff/sawatch_rnf/`` and
``build/handoff/rnf_slice/``. The top's netlist holds the eight slices as
instances of ``rnf_slice``, so timing the engine flat needs the slice's
netlist and parasitics under each instance path, and the kit's two
register-file libraries.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - ``final.odb``
     - the routed database of the level
   * - GDS
     - the filled layout. The top's has the eight slices merged in
   * - netlist
     - Verilog of the level with its scan chains stitched
   * - LEF
     - abstract of the level, with the pins of the tables above
   * - Liberty
     - timing of the level's ports at SS, TT and FF
   * - SPEF
     - parasitics of the level at each corner
   * - SDC
     - constraints of each mode (``func`` and ``shift``)
   * - manifest
     - the files of the folder

What the chip must not change
-----------------------------

The views and the layout figures in this note are of run 019. The chip may
place the engine and connect to it, but must leave the following as they are,
or build and sign off both levels again:

* the outline, the pin positions and layers, and the clock entry at the
  north-east corner. The top's floorplan and the column order of the slices,
  which the RTL fixes, are built around them;
* everything inside the outline. No buffer, resizing, fill or ECO may be
  added to either level, and the eight slices stay identical and R0;
* the layers over the engine. Its signals use M1 to M7 and its mesh M7 to M9
  over the whole die, so no chip wire may cross it on M1 to M9, and its
  supply connects only through the bumps to the M9 straps;
* the bump array over the engine, which must be no sparser than the model
  above, or the drop must be rechecked;
* the clock and the mode pins. ``clk`` is the only clock, shift runs on it at
  100 MHz, and ``scan_en`` is held low in functional operation;
* the port environment of the budgets: drivers no weaker than
  ``BUFx4_ASAP7_75t_R`` and loads of at most 10 fF at the engine's pins.
