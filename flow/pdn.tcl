source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/pdn_top.tcl

load_stage SS $out_dir/2_1_floorplan.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, straps, and the M7 supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

# straps counted from the die origin
set core [[ord::get_db_block] getCoreArea]
add_pdn_stripe -grid core -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch $core_strap_pitch \
  -offset [expr {$strap_origin_m5 - [um [$core xMin]]}]
add_pdn_stripe -grid core -layer M6 -width $strap_width_m6 -spacing 0.096 -pitch $core_strap_pitch \
  -offset [expr {$strap_origin_m6 - [um [$core yMin]]}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro supplies are M4 bars across each macro. Extra M5 straps over the columns
# carry the macros' current, which is most of the block's.
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name macros -voltage_domains CORE -macro -cells [lsort -unique $macro_masters] \
  -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width $strap_width_m5 -spacing 0.072 -pitch $macro_strap_pitch -offset 1.000
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# the M7 supply pins, as a grid of their own on the grid below
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name pins -voltage_domains CORE
add_supply_pin_stripes pins
pdngen
make_supply_pins
check_supplies
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    fail "the $net grid is not connected"
  }
}

save_stage 2_2_pdn
