# rnf_slice power grid: M1/M2 rails, M5/M6 straps with the supply pins on
# M6, and M5 straps of their own over the macros, joined to their M4 pins.

source [file join [file dirname [info script]] .. common.tcl]

read_db $::env(FLOW_INPUT)
read_sdc $::env(FLOW_SDC)
source $platform/setRC.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Each register file gets its own M5 straps at the core's pitch, dropping to
# its M4 pins, with a VDD and VSS pair over its middle. Sign-off feeds a
# macro's current in at its middle, which lay up to 0.8 um along a thin M4
# pin from the core's straps: the tracker banks dropped 9.2 mV with those
# alone, and 6.2 mV with the pair.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pair_width [expr {0.12 + 0.072}]
foreach memory $memories {
  set width [expr {double([[[ord::get_db] findMaster $memory] getWidth]) / $dbu}]
  set offset [expr {fmod($width / 2 - $pair_width / 2, $strap_pitch)}]
  define_pdn_grid -name $memory -voltage_domains CORE -macro -cells $memory
  add_pdn_stripe -grid $memory -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $offset -starts_with POWER
  add_pdn_connect -grid $memory -layers {M4 M5}
  add_pdn_connect -grid $memory -layers {M5 M6}
}

pdngen

write_db $::env(FLOW_OUTPUT).odb
write_def $::env(FLOW_OUTPUT).def
