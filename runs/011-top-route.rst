Top routing: north band, crosstalk buffering and wide trunks
===========================================================

Once the merges ran each bus along its band as two chains meeting at the port
registers, the top's first global route overflowed only over the adjusted
capacity, with free tracks on every edge. Three things still stopped it or
its rules, and one more kept the ECO from agreeing with sign-off.

The repair after global routing buffered 30,160 nets (34,259 buffers) that
the layout tool takes to need sharper edges because they run into or over the
slices, a crosstalk rule that no limit of ours asks for. The incremental route
then overflowed (45,837 tracks over the adjusted capacity, 2,042 nets across a
cut of 1,889 tracks at the north band's middle). The top's stages now turn
that buffering off through the tool's settings in ``tools/``, and the same
repair added 506 buffers in 458 nets.

The incremental route still failed on 249 gcell edges of the north band
(20,516 tracks over the adjusted capacity), where the TXREQ and TXRSP chains
meet the port registers and the RX bus runs past. The north clock trunk also
lost its rule there and detoured: one 132 um segment was routed as 312 um, and
the north slices' pins came 26 to 51 ps later than at placement. The north
band is now 27 um like the south band (die 547.7 x 299.7 um, 1.83:1), and the
first route leaves 623 tracks over the adjusted capacity, all on edges with
free tracks.

Detailed routing then closed with no violation, but wrote 2,884 um of the
trunks' wire as TAPER, that is at the least width: the kit's width table for
M6 and M7 holds 0.032, 0.16, 0.288 um and wider, and no double width. The
trunks now take 0.16 um at the 0.072 um spacing that the kit asks between
wide wires, and only the 137 um of wire next to pins is tapered.

.. list-table::
   :header-rows: 1

   * - change
     - global route, tracks over the adjusted capacity
     - repaired and routed again
     - detailed route
   * - merges as chains, 20.25 um north band
     - 10,914
     - 45,837, failed (34,259 buffers)
     - not run
   * - crosstalk buffering off
     - 9,525
     - 20,516, failed (249 edges full)
     - not run
   * - 27 um north band
     - 623
     - 1,816
     - 0 violations, 2,884 um tapered
   * - trunks at 0.16 um
     - 647
     - 925
     - 0 violations, 137 um tapered

A partial sign-off of that layout (slack, electrical, clocks, constraints)
found setup 24.6 ps short on 60 CHI inputs into the RX registers, where the
flow had read +16.7 ps::

    fail setup/func/SS: -0.024627 ns (at least 0), chi_rxdat_flit[286] to
    u_rx_demux.dat_data_field[224]$_DFF_P_/D; 60 of 40276 endpoints miss

That input path held twelve hold buffers (460 ps at the slow corner) and 121
ps of hold slack at the fast corner, laid on in three rounds of hold repair at
the clock tree, at global routing and in the ECO, each on clock arrivals that
moved again. The layout tool's own extraction gave the wide trunk nets 1.7
times the capacitance and half the resistance that sign-off's OpenROAD
extraction finds, and the capturing register's clock 31 ps later. Global
routing now repairs setup only, the clock stage repairs hold without margin,
and the ECO repairs on parasitics that OpenROAD extracts from the routed DEF
as sign-off does (``flow/top/extract.tcl``). The final stage reports on the
same extraction of the filled layout.
