source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/capture_placement.tcl
source $::env(FLOW_DIR)/spares.tcl

load_stage SS $out_dir/2_2_pdn.odb
read_constraints
set_wire_parasitics
set_dont_use $place_dont_use

# Global placement counts the keep-out blockage into the fixed area of every
# lane region and diverges, so the blockage is lifted meanwhile. The keep-out
# has no rows, so the legalizer moves out any cell that spills into it.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  odb::dbBlockage_destroy $blockage
}
# Timing-driven placement weights nets by their slack on placement-estimated
# wires, which miss the detours around the macro columns, so the signal wires
# are made slower by the factor that routing showed while it places.
set_signal_wire_scale $placement_wire_scale
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding
set_wire_parasitics
foreach box $blockages {
  create_blockage -region $box
}
save_stage 3_1_global_place
step global_placement

# spare cells for metal-only fixes
set channel [open $report_dir/spares.txt w]
foreach group [add_spare_cells] {
  puts $channel [format "group %3d %-12s %8.3f %8.3f" {*}$group]
}
close $channel
step spares

# scan chains by location
set chains [stitch_scan_chains]
puts [join $chains "\n"]
set channel [open $report_dir/scan_chains.txt w]
puts $channel [join $chains "\n"]
close $channel
step scan_stitch

# ties beside their loads
foreach tie [list $tie_high $tie_low] {
  repair_tie_fanout -separation $tie_separation [get_lib_pins */[join $tie /]]
}

# A buffer between every data port and the logic, beside the port; the clock
# ports keep their trees. Lane ports get theirs beside their capture flops.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
join_lane_regions
place_lane_captures
step buffer_ports

# electrical repair with the low-leakage flavours only
estimate_parasitics -placement
set_dont_use [get_lib_cells *_SL]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
join_lane_regions
detailed_placement -max_displacement $legalize_displacement
step repair_design
reset_dont_use
set_dont_use $place_dont_use

# setup repair, where SLVT may be used
estimate_parasitics -placement
repair_timing -setup -repair_tns $repair_tns_percent -max_utilization $max_utilization
join_lane_regions
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
step repair_timing

# checks and reports
global_connect
check_supplies
check_constrained
estimate_parasitics -placement
report_timing_summary 3_place
step reports
save_stage 3_place
