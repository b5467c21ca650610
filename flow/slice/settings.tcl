# rnf_slice layout settings, by stage

# synthesis
set top_module rnf_slice

# floorplan
#
# The specification's 54% utilization is the routed figure (cells, taps and
# macros over the core). Scan flops, taps, port and hold buffers and the
# clock tree grow the synthesized area (standard cells plus the eight
# macros) before routing. The first routed slice used 1.204 times its
# synthesized area, 52.96% of a core sized at 44% of it, so the core is
# sized at 54 / 1.204 = 44.9% of the synthesized area.
set routed_utilization 0.54
set routed_growth 1.204
set utilization_start [expr {$routed_utilization / $routed_growth}]

# The outline follows from the synthesized area of the frozen RTL (6,260.3
# um2), not from the netlist at hand. Chip integration has that outline and
# the top is built around it, so a later RTL change moves the utilization
# instead, within the point that the floorplan targets allow.
set sizing_area 6260.3

# Each side edge holds a tracker bank (2 x 16.8 um) and two read-data
# quarters (2 x 33.6 um), 100.8 um in all, so the core is at least that tall.
# The read-data quarters are stacked up from the south edge next to ret_out_,
# the tracker bank down from the north edge next to the issue arbiter and
# req_out_. Any height beyond 100.8 um is left between them.
set macro_columns {
  west {MY {u_rdb_q0 u_rdb_q1} {u_trk_b0_hi u_trk_b0_lo}}
  east {R0 {u_rdb_q2 u_rdb_q3} {u_trk_b1_hi u_trk_b1_lo}}
}

# The top places the slices in two rows of four, with 12 um channels, north
# and south bands of 20 um and a west band of 20 um, in an outline of 2:1.
# Its width 4w + 3 x 12 + 20 equals twice its height 2(2h + 12 + 2 x 20), so
# a slice is w = h + 12 um wide (die), and h follows from the core area.
set top_aspect_offset 12.0

# Core to die margin, four rows and twenty sites.
set core_margin 1.08

# Rows stay up to the macros' pin edges, and a partial blockage keeps room
# there for the hold buffers of the macro inputs. A 128x64 has 144 inputs on
# 33.6 um; a strip 3.24 um wide held to 40% leaves 65 um2, about six BUFx2 an
# input (a 32x46 gets about four for its 104 inputs on 16.8 um).
set pin_side_keepout_width 3.24
set pin_side_keepout_density 40
set macro_row_halo {0.54 0}

# Taps every 25 um keep each cell within the kit's 30 um.
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Ports on the cluster side go south, all others north, clk at the middle of
# the north edge.
set south_ports {req_in_* ret_out_* snp_out_* delivered_in_*}
set clock_port clk
set pin_layer_vertical M5
set pin_layer_horizontal M6

# power grid
set supply_pin_layer M6
set strap_pitch 2.7

# scan
set scan_chains 4
set scan_enable_port scan_en
set scan_exclude {}

# placement
set place_density 0.62
set place_seed 1

# clock tree
set clock_flavour L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set clock_max_slew 50

# The tree builder's and the hold repair's options beyond OpenROAD's own
# come from tools/.
set clock_tree_options {}
set hold_repair_options {}
if {[info exists ::env(FLOW_TOOL_HOOK)]} {
  source $::env(FLOW_TOOL_HOOK)
}

# The register files are clocked this much ahead of the registers' mean, so
# that their 50 ps hold needs no buffers on their inputs at the fast corner.
set macro_clock_lead 40
set macro_clock_buffer BUFx8_ASAP7_75t_L
set column_clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}

# timing repair
set setup_margin 10
set hold_margin 10
set eco_setup_margin 0
set eco_hold_margin 5

# routing
set signal_layers M2-M6
set clock_layers M2-M6

# The global router keeps back this share of each layer for the detailed
# router. The kit's usual quarter left one to three gcell edges a track over
# on every placement tried, each with free tracks, while detailed routing
# closed clean; a fifth leaves none over.
set routing_adjustment 0.20

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
