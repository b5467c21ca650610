Top placement: merges spread by column
======================================

The first placement of the top (run 004) held every unit in its band, but it
could not be routed and missed the clock by 301 ps. Global routing foresaw
936,160 tracks over 115% of what detailed routing fills, almost all of it in
horizontal layers along the middle of the south band. The router stopped for
congestion: its tightest area, (279.3, 22.8) to (281.6, 25.1) um, asked for
3,147% of what detailed routing fills with ease, and 26% of the die for over
100%.

Two things crowded the band. The staging queues of all eight slices stood near
the middle of their band, whatever column their slice was in, so every slice's
return beats ran along the band before they were merged. And synthesis had
flattened the per-slice line stages into the shared data select: single gates
combined beat 1 of slice 2 with beat 3 of slice 3, so all four staged beats of
every slice, 8,192 wires in all, had to reach the cl_rdat registers.

We changed three things. Each band now has a strip next to the slices for
every column, and the per-slice blocks of the merges (``g_slice[k]``) with the
gates that read only them stand in the strip of slice *k*'s column; the
arbiters, the AND-OR buses and the port registers share the strip along the
die edge. The layout netlist keeps ``rnf_line_stage`` and ``rnf_queue`` as
modules of their own, so each slice's beat select stays in its column and each
column sends one 256-bit bus to the shared strip. The south band grew from
20.25 to 27 um, which the 2:1 outline allows (552 x 295 um, 1.87:1). Each
channel's pins are also grouped and placed again after global placement.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - south band (um)
     - placed WNS (ps)
     - placed TNS (ps)
     - tracks over 115%
   * - 004
     - flat
     - 20.25
     - -301.2
     - -77,320
     - 936,160
   * - 005
     - queues and line stages kept
     - 27.0
     - -240.9
     - -72,026
     - 165,934

Keeping the two modules costs 18% more cells and 6.5% more area in synthesis
(37,776 cells, 7,368 um2), and synthesis's own estimate of the miss grows from
118 to 183 ps.

What remains is logic, not placement. The worst paths run from one slice's
line stage through the round-robin choice among eight slices to the select of
another slice's head and into ``u_return_merge.line_beat``, about 20 gates and
300 um of wire in one cycle::

    Startpoint: u_return_merge.g_slice[0].u_lines/read_line$_SDFFE_PP0P_
    Endpoint: u_return_merge.line_beat[229]$_DFF_P_
            -240.92   slack (VIOLATED)

Of the endpoints worse than -55 ps, 320 are in the return merge, 33 in the
TXRSP merge and a few in ingress, the snoop path and the scan outputs. Closing
the 5% target needs the grant registered ahead of the data select. The routing
estimate still shows crowding in the middle of both bands.

All figures are at the slow corner with ideal clocks, 5% OCV and 33 ps setup
uncertainty, timed against a view of the placed slice with ideal clocks, so
they are estimates. Hold (-6.4 ps) is left to the repair after the clock tree.
Global routing was only estimated, and 44 slew limits are still missed after
detailed placement.
