# sawatch_rnf layout settings, by stage

# synthesis
set top_module sawatch_rnf

# Settings of the layout tool itself, from tools/, which each stage applies
# to the design once it is read. The hook may also give the hold repair
# options of its own.
set hold_repair_options {}
proc tool_settings {} {
  if {[info exists ::env(FLOW_TOOL_HOOK)]} {
    uplevel #0 [list source $::env(FLOW_TOOL_HOOK)]
  }
}

# Constraints of the stages from detailed placement on, as read_constraints
# gives them. The functional SDC also cuts the scan ports' paths, which the
# shift mode times for hold as well; here their hold is timed and only their
# setup is left out, as for scan_en.
proc read_top_constraints {} {
  read_constraints
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  set_false_path -setup -from [get_ports scan_in*]
  set_false_path -setup -to [get_ports scan_out*]
}

# slice views
set slice_module rnf_slice
read_lef $::env(FLOW_SLICE_LEF)
if {[info exists ::env(FLOW_CORNERS)] && $::env(FLOW_CORNERS) ne ""} {
  foreach corner $::env(FLOW_CORNERS) {
    read_liberty -corner $corner $::env(FLOW_SLICE_LIB_$corner)
  }
} else {
  foreach lib $::env(FLOW_SLICE_LIBS) {
    read_liberty $lib
  }
}

# floorplan
#
# Slices are all R0, column 0 at the west edge. Bands and channels are whole
# rows and sites, so that every slice sits on the row grid. A slice's x
# origin is also a whole number of pitches of its pin layer, so that its
# pins, which are on its own tracks, sit on the top's. The floorplan widens
# the west band and the column channels to the next such place: with sites
# of 0.054 um and an M5 pitch of 0.048 um, columns start and step on
# 0.432 um. Half a pitch off, the router found no way into 7,832 slice pins.
set slice_rows {
  south {u_slice0 u_slice1 u_slice2 u_slice3}
  north {u_slice4 u_slice5 u_slice6 u_slice7}
}
set slice_pin_layer M5
set north_band 27.0
set south_band 27.0
set west_band 16.2
set east_band 5.4
set row_channel 11.88
set column_channel 5.4
set core_margin 2.16
set aspect_limits {1.8 2.1}
set channel_limit 12.0

# Top units by band, as instance names of rtl/sawatch_rnf.v. Gates join the
# band of the registers they are wired to, over nets of up to
# band_fanout_limit pins.
set band_units {
  north {u_link u_txreq_merge u_txrsp_merge u_rx_demux}
  south {u_ingress u_return_merge u_snoop_path}
  west {u_regs u_sync u_pcrd_pool}
}

set band_fanout_limit 32

# Units whose per-slice blocks (g_slice[k]) stand in the strip of slice k's
# column, and the height of those strips next to the slices. Return lines
# are most of the south band, so its strips take two thirds of it.
set column_units {u_txreq_merge u_txrsp_merge u_return_merge}
set column_strip {north 10.26 south 18.09}

# Row pieces under 14 um beside a slice would get no taps, so none are kept:
# the column channels and the east band carry wires only. The east band is
# where the south row's clock trunk comes down from the north band.
set row_min_width 14.0

set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set slice_row_halo {0.54 0.27}

# pins
set pin_edges {
  bottom {cl_*}
  top {chi_*}
  left {ahb_* scan_* rst_n}
}
# The return lines of the west and east columns meet at the cl_rdat ports,
# so those stand over the middle column channel, and each half of the south
# band carries the lines of two columns. The ports spread over 96 um, since
# at 64 um the band overflowed where the lines turned in at the ends of the
# row of ports. The scan outputs stand beside the
# north row, away from the mouth of the row channel, which already carries
# the south row's register and credit wires into the west band.
set pin_regions {
  cl_rdat_* bottom:232-328
  scan_out* left:200-260
}

# Each channel's pins stand together, so that the unit behind them does not
# spread along the edge. A port takes the first group that it matches.
set pin_groups {
  cl_req_* cl_rdat_rsp_* cl_rdat_* cl_snprsp_* cl_snp_*
  chi_txreq_* chi_txrsp_* chi_rxrsp_* chi_rxdat_* chi_rxsnp_*
  ahb_* scan_in* scan_out*
}
set clock_port clk
set clock_pin_inset 4.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# Ports stand four tracks apart, so that the wires leaving a wide group
# such as chi_rxdat_* turn into the band over twice the width.
set pin_spacing 4

# power grid
set supply_pin_layer M9
set rail_width 0.018
# The bands' rails join their own straps, which join the M7 mesh. The
# vertical straps are on M3, which a rail reaches through one via. On M5, as
# before, each strap took a via stack through M3 and M4 at every rail, whose
# M4 pads closed part of M4 along the strap, and every gcell edge that global
# routing left over the reserve stood on such a strap. M3 straps are three
# tracks wide (the least of the kit's widths after one track), so that pins
# beside them keep their way up; a first try at the kit's power width of
# seven tracks, every 5.4 um, kept detailed routing at 30 violations beside
# them. Straps on both layers stand 10.8 um apart, so a rail carries up to
# 5.4 um of its row's current: the worst drop of the top's own cells, among
# the RX buffers over slice 6, rose from 4.7 to 11.8 mV, inside the top's
# share of the drop (14 mV).
set band_straps {
  M3 {0.09 0.054 10.8 0.288}
  M6 {0.288 0.096 10.8 0.513}
}
# Sign-off's IR analysis draws each slice's current from the middle of
# every M6 supply pin of the slice, so the whole slice's 90 mA enters along
# one column down its middle. From there it runs sideways on M8 to the M9
# straps under the nearest bump columns, up to 20 um away. At an M7 pitch of
# 10.8 um the slices read 25 mV (3.6%), at 5.4 um 19.2 mV (2.75%), where the
# top's own cells read 6 mV. Each net's M7 straps now stand 2.7 um apart, and
# M8 and M9, which carry nothing else, are 2 um wide (the kit's widest) at
# a 6 um pitch, a third of each layer for each net instead of a fifth.
set mesh_straps {
  M7 {0.288 1.062 2.7 1.0}
  M8 {2.0 1.0 6.0 2.0}
  M9 {2.0 1.0 6.0 2.0}
}
set cut_pitch {
  M6_M7 {0.34 0.08}
  M8_M9 0.114
}
set mesh_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# Bumps are modelled as 16 um pads on M9, each rail on a 40 um grid, VSS
# offset by half a pitch in both directions.
set bump_size 16.0
set bump_pitch 40.0
set bump_offset {VDD {20.0 20.0} VSS {40.0 40.0}}

# scan
#
# The slices' chains take scan_in and scan_out 0 to 31; the top's own flops
# make four chains on the last four. The four flops of the two reset
# synchronizers stay out of the chains.
set scan_enable_port scan_en
set top_scan_chains {32 33 34 35}
set scan_exclude {u_sync.*}

# placement
set split_buffer BUFx4f_ASAP7_75t_R
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.62
set place_seed 1

# clock tree
#
# Trunk buffers stand at most trunk_span apart. The clock's upper nets, the
# trunks and the upper levels of the register trees, are routed on M6 and
# M7, and the trunks there as wide wires: 0.16 um, the kit's first width
# above the least (its width table has no double width, and the router
# tapered such wires back to the least), at the 0.072 um that the kit asks
# between wide wires, over twice the least spacing.
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_span 150.0
set trunk_ndr {M6:M7 0.16 0.072}
set slice_clock_buffer BUFx12f_ASAP7_75t_L
set group_clock_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M6
set clock_max_skew 30
set clock_max_slew 50
set gate_fanout_limit 64

# Clock gates are LVT and three times the RTL's size: an ICGx1 left a
# 121 ps edge on the routed wire to its branch's first buffer, and its
# registers came 70 ps late.
set clock_gate ICGx3_ASAP7_75t_L

# The top's register branches are delayed to the slices' registers, or the
# slices to the latest branch less half this window. A delay buffer adds
# about clock_delay_step (ps) at the slow corner, as the clock stage
# measures it.
set balance_window 40
set clock_delay_step 28

# timing repair
set setup_margin 10
set hold_margin 0
set eco_setup_margin 5
set eco_hold_margin 5

# routing
set signal_layers M2-M7
set clock_layers M6-M7
# Global routing keeps a quarter of M2 and M3 for the cells' pin access, and
# a quarter of M6 and M7 beside the wide mesh straps, whose spacing it does
# not count (at a tenth on M7, detailed routing stalled at 7,200 shorts over
# the slices). M4 and M5 reach only the port and slice pins, so a sixth is
# kept there.
set routing_adjustment {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.25 M7 0.25}

# fill
set fill_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
