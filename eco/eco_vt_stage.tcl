# The ECO stage's last step, run by eco/eco_function.tcl in a session of its
# own: Vt swaps on the final database as routed and extracted (eco/vt_swap.tcl).
# It writes the swaps and the worst slacks after them to the reports folder,
# and the final database, netlist and DEF again if anything swapped.
source $::env(FLOW_DIR)/open.tcl
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/vt_swap.tcl

load_stage {SS FF} $out_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}

# worst setup and hold slack at each corner, in ps, as the layout stage reports them
proc worst_slacks {} {
  set figures {}
  foreach corner {ss ff} {
    foreach {check delay} {setup max hold min} {
      set paths [find_timing_paths -path_delay $delay -scenes $corner -sort_by_slack]
      if {![llength $paths]} {
        fail "no timed $check path at $corner"
      }
      dict set figures "$check $corner" [format %.1f [get_property [lindex $paths 0] slack]]
    }
  }
  return $figures
}

# the start cells that the layout stage kept, and the budget of the ECO's targets
set starts {}
set channel [open $::env(ECO_START_CELLS)]
while {[gets $channel name] >= 0} {
  dict set starts $name 1
}
close $channel
if {![dict size $starts]} {
  fail "no start cells in $::env(ECO_START_CELLS)"
}
proc start_cell_by_name {name} {
  global starts
  return [dict exists $starts $name]
}
set channel [open $::env(ECO_TARGETS)]
set targets [read $channel]
close $channel
if {![regexp {figure = "cells_resized"\s*\nmax = (\d+)} $targets -> resize_budget]} {
  fail "no cells_resized target in $::env(ECO_TARGETS)"
}

set before [worst_slacks]
puts "eco_vt_stage: before the swaps [join [lmap {name value} $before {format "%s %s ps" $name $value}] {, }]"
set hold_floor [expr {min([sta::worst_slack_cmd min], $patch_hold_margin * 1e-12)}]
set swaps [vt_swap_round start_cell_by_name $resize_budget $patch_vt_swap_margin $hold_floor \
  $patch_vt_swap_paths $patch_vt_swap_passes]
set swapped_start {}
foreach swap $swaps {
  if {[lindex $swap 3]} {
    dict set swapped_start [lindex $swap 0] 1
  }
}
puts "eco_vt_stage: [llength $swaps] Vt swaps, on [dict size $swapped_start] start cells of $resize_budget allowed"
set channel [open $report_dir/6_eco_vt_swaps.txt w]
foreach swap $swaps {
  puts "  [lrange $swap 0 2][expr {[lindex $swap 3] ? { (start cell)} : {}}]"
  puts $channel $swap
}
close $channel
if {[llength $swaps]} {
  write_verilog $out_dir/6_final.v
  write_def $out_dir/6_final.def
  save_stage 6_final
}
report_timing_summary 6_eco_vt
set channel [open $report_dir/6_eco_vt_slack.txt w]
puts $channel [worst_slacks]
close $channel
