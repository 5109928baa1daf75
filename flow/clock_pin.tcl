source $::env(FLOW_DIR)/open.tcl

# A buffer at the core_clk pin, put in on the routed database.
#
# The tree's root sits in the middle of the die, about 69 um from the pin on
# the south edge, and was the pin's only load. A timing model gives the pin
# that wire's capacitance as one lump, which the chip's driver sees without
# the wire's resistance, and counts the wire's delay in its clock latency as
# well: the models of runs r12b to r14 had their core_clk clock 2.7 ps late at
# TT, so the rec_ready setup arc was 2.6 ps optimistic at TT and 3.5 ps at FF.
# With a buffer beside the pin, the pin carries one input and a short wire,
# and the long wire lies behind a cell that the model times, as at every data
# input. Put in before the clock tree (trial t13a) the buffer's net took the
# M6 track that the root's own net runs on along the middle band. Here the
# tree and every other wire stay as routed, and only the port's net and the
# buffer's net are routed again. The buffer adds the same delay ahead of every
# core_clk sink, so no path inside the block and no port budget (counted from
# the clock's mean arrival) changes. The detailed route moves other nets'
# wires as well, so the Vt-swap round comes after this stage.

load_stage {SS FF} $out_dir/5_4_eco.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set block [ord::get_db_block]
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/5_4_eco.spef
}
report_timing_summary 5_5_clock_pin_before
step load

set port [$block findBTerm $clock_pin_port]
if {$port eq "NULL"} {
  fail "no port $clock_pin_port"
}
set port_net [$port getNet]
set loads [$port_net getITerms]
if {[llength $loads] != 1 || ![[lindex $loads 0] isInputSignal]} {
  fail "$clock_pin_port drives [llength $loads] pins, not the tree's root alone"
}
set root_pin [lindex $loads 0]
puts "clock_pin: $clock_pin_port drives [[$root_pin getInst] getName]/[[$root_pin getMTerm] getName]"

# the pin's shape
set pin_box ""
foreach bpin [$port getBPins] {
  foreach box [$bpin getBoxes] {
    set pin_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$pin_box eq ""} {
  fail "$clock_pin_port has no pin shape"
}
lassign $pin_box pin_x0 pin_y0 pin_x1 pin_y1
set die [$block getDieArea]
if {$pin_y0 != [$die yMin]} {
  fail "$clock_pin_port is not on the south edge"
}

remove_fillers
global_route -start_incremental

# buffer and its net; the port keeps its net and name
set master [[ord::get_db] findMaster $clock_pin_buffer]
if {$master eq "NULL"} {
  fail "no master $clock_pin_buffer"
}
set buffer [odb::dbInst_create $block $master ${clock_pin_port}_pin_buffer]
set buffered [odb::dbNet_create $block ${clock_pin_port}_pin_buffered]
$buffered setSigType CLOCK
$root_pin disconnect
$root_pin connect $buffered
[$buffer findITerm A] connect $port_net
[$buffer findITerm Y] connect $buffered
global_connect

# on the first row, centred on the pin; only the buffer moves in legalisation
set row_y ""
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {$row_y eq "" || $y < $row_y} {
    set row_y $y
    set row_orient [$row getOrient]
  }
}
set x [expr {($pin_x0 + $pin_x1) / 2 - [$master getWidth] / 2}]
$buffer setLocation $x $row_y
$buffer setOrient $row_orient
$buffer setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {$inst eq $buffer || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
join_lane_regions
set_placement_padding -instances [get_cells [$buffer getName]] -left 1 -right 1
detailed_placement -max_displacement $legalize_displacement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [$buffer getLocation] buffer_x buffer_y
puts [format "clock_pin: %s (%s) at %.3f %.3f um, %.1f um from the pin" [$buffer getName] $clock_pin_buffer \
  [um $buffer_x] [um $buffer_y] [um [expr {abs($buffer_x + [$master getWidth] / 2 - ($pin_x0 + $pin_x1) / 2) + $buffer_y - $pin_y1}]]]
if {[um [expr {$buffer_y - $pin_y1}]] > $clock_pin_distance} {
  fail "the buffer is more than $clock_pin_distance um from the pin"
}
step place

# the port's old wire went to the root; both nets are routed again
pin_access
if {[$port_net getWire] ne "NULL"} {
  odb::dbWire_destroy [$port_net getWire]
}
global_route -end_incremental -congestion_report_file $report_dir/5_5_clock_pin_congestion.rpt
detailed_route -output_drc $report_dir/5_5_clock_pin_drc.rpt -droute_end_iter $route_iterations -verbose 1
set violations [detailed_route_num_drvs]
if {$violations} {
  fail "$violations routing violations left, see $report_dir/5_5_clock_pin_drc.rpt"
}
foreach net [list $port_net $buffered] {
  report_wire_length -net [$net getName] -detailed_route -verbose
}
step detailed_route

filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
save_stage 5_5_clock_pin
step fill

# timing on the wires as now routed
set spef $out_dir/5_5_clock_pin.spef
set ::env(EXTRACT_ODB) $out_dir/5_5_clock_pin.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_timing_summary 5_5_clock_pin
step reports
