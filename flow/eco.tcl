source $::env(FLOW_DIR)/open.tcl

# one round: the routed database in, the repaired one out
set eco_input $::env(ECO_INPUT)
set eco_output $::env(ECO_OUTPUT)

load_stage {SS FF} $out_dir/$eco_input.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -clock [join $clock_layers -]
set_dont_use $place_dont_use
set block [ord::get_db_block]

# parasitics of the routed wires, one extraction for both corners
set spef $out_dir/${eco_output}_input.spef
set ::env(EXTRACT_ODB) $out_dir/$eco_input.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_timing_summary ${eco_output}_before
step extraction

# placement before the repair
# Cells of one function and drive share a layout in every Vt flavour, so a
# flavour swap keeps the cell's place and wires.
proc footprint {master} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master ""]
}
proc connections {inst} {
  set found {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend found [[$term getMTerm] getName]=[$net getName]
    }
  }
  return [lsort $found]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient] [connections $inst]]
}

# repair on the extracted wires; new and changed nets are estimated
remove_fillers
global_route -start_incremental
# The nets that break the slew limit on their extracted wires are the ones
# routed far longer than their Steiner estimate, and mostly on M3: in run r10,
# net13698 had 195 um of wire for 111 um between its pins, 5.2 kilohm and
# 38 fF against an estimate of 3.6 kilohm and 19 fF, and repair_design, which
# finds the violators on the extracted wires but buffers them on estimated
# ones, put 6 buffers into 42 such nets. It buffers them on wires scaled to
# what routing made of them; the other nets are not touched by it.
set_signal_wire_scale $eco_slew_wire_scale
repair_design -slew_margin $eco_slew_margin -max_utilization $max_utilization
set_signal_wire_scale 1.0
# A pin swap keeps the extracted wire of the old pin, so the repair would time
# the new pin without it (both rounds of run r07 swapped one OR3 back and forth).
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns $repair_tns_percent -max_utilization $max_utilization \
  -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
# Clock pins are held to 60 ps of slew at TT. Two leaf nets of run r10 gave
# 65.7 and 62.2 ps there (74.1 and 68.9 ps at SS) on their routed wires, which
# the tree builder had sized on estimated ones. A tree buffer whose sinks see
# more than the limit below at SS is made one size larger.
set clock_ladder [concat $clock_buffers $clock_upsize_buffers]
set upsized {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver ""
  set worst 0.0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    } elseif {[$term isInputSignal]} {
      set pin [get_pins -quiet "[[$term getInst] getName]/[[$term getMTerm] getName]"]
      if {$pin ne ""} {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
      }
    }
  }
  if {$driver eq "" || $worst <= $eco_clock_slew_limit} continue
  set step [lsearch -exact $clock_ladder [[$driver getMaster] getName]]
  if {$step < 0 || $step == [llength $clock_ladder] - 1} {
    puts [format "eco: clock net %s at %.1f ps, driver %s not upsized" [$net getName] $worst [[$driver getMaster] getName]]
    continue
  }
  set master [lindex $clock_ladder [expr {$step + 1}]]
  replace_cell [get_cells [$driver getName]] $master
  lappend upsized [format "%s %.1f ps to %s" [$driver getName] $worst $master]
}
puts "eco: [llength $upsized] clock buffers upsized: [join $upsized {, }]"
# Only new and resized cells move, so that the wires of the others stay usable,
# and they keep a site from their neighbours, whose pins can otherwise lose
# every access point (DRT-1231). A flavour swap is no resize.
join_lane_regions
proc changed_cell {inst} {
  global before
  set name [$inst getName]
  return [expr {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [footprint [[$inst getMaster] getName]]}]
}
proc legalize_changed {padding} {
  global legalize_displacement
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[changed_cell $inst] || [dict exists $padding [$inst getName]]} {
      lappend moving [$inst getName]
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach name $moving {
    set sites [expr {[dict exists $padding $name] ? [dict get $padding $name] : 1}]
    set_placement_padding -instances [get_cells $name] -left $sites -right $sites
  }
  detailed_placement -max_displacement $legalize_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $moving]
}
legalize_changed {}
check_placement -verbose
step repair

# pin access, with the changed cells beside a pin that has none moved further off
set padding {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {pin_access} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > 5 || ![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    fail "pin access: $message"
  }
  set inst [$block findInst [regsub {/[^/]+$} $pin {}]]
  if {$inst eq "NULL"} {
    fail "pin access: no instance for $pin"
  }
  set box [$inst getBBox]
  set near {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - 1000 || [$other_box xMin] > [$box xMax] + 1000 ||
        [$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
    if {[changed_cell $other]} {
      dict set padding [$other getName] 3
      lappend near [$other getName]
    }
  }
  if {![llength $near]} {
    dict set padding [$inst getName] 3
    lappend near [$inst getName]
  }
  puts "eco: no access point on $pin, moving [join $near {, }]"
  legalize_changed $padding
}
step pin_access

# The router keeps the wires of every net, so the nets of new, resized, moved
# or reconnected cells (pin swaps, buffers put in) lose theirs and are routed
# again, as do the nets that such cells left.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [footprint [[$inst getMaster] getName]] [$inst getLocation] [$inst getOrient] [connections $inst]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  set names [lmap connection [lindex $now 3] {regsub {^[^=]*=} $connection ""}]
  if {[dict exists $before $name]} {
    foreach connection [lindex [dict get $before $name] 3] {
      lappend names [regsub {^[^=]*=} $connection ""]
    }
  }
  foreach net_name $names {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set changed $net_name $net
    }
  }
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $report_dir/${eco_output}_congestion.rpt
step global_route

# A round that changed no net keeps the routes as they are, and spares a
# detailed route over the whole die.
if {[dict size $changed]} {
  detailed_route -output_drc $report_dir/${eco_output}_drc.rpt -droute_end_iter $route_iterations -verbose 1
  set violations [detailed_route_num_drvs]
  if {$violations} {
    puts "eco: $violations violations left, see $report_dir/${eco_output}_drc.rpt"
  }
}
step detailed_route

filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose
save_stage $eco_output
step fill

# timing on the wires as now routed
set spef $out_dir/$eco_output.spef
set ::env(EXTRACT_ODB) $out_dir/$eco_output.odb
set ::env(EXTRACT_SPEF) $spef
exec openroad -exit -no_init -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
foreach corner {ss ff} {
  read_spef -corner $corner $spef
}
report_timing_summary $eco_output
step reports
