source $::env(FLOW_DIR)/open.tcl

# Last setup repair on the routed database: Vt swaps only. Every flavour of a
# cell has the same layout, so the wires stay as extracted and the slack after
# the swaps is the slack of the layout. The second ECO round left -2.6 ps on
# one macro write enable in run r12, after its reroute undid the repair. It
# runs after the buffer at the core clock's pin, whose detailed route moves
# wires of other nets too.
load_stage {SS FF} $out_dir/5_5_clock_pin.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/5_5_clock_pin.spef
}
set block [ord::get_db_block]
report_timing_summary 5_6_eco_before

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}
proc swap_master {master flavour} {
  return [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_$flavour"]
}
proc arrival {name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}
proc worst_hold {} {
  return [sta::worst_slack_cmd min]
}

# Cells on the failing paths step one flavour faster, the path's slowest
# stage first, one stage a path and pass. A swap that costs hold below the
# margin is taken back.
set faster {R L L SL}
# The margin keeps the small differences of the sign-off extraction from the
# flow's own on the safe side.
set vt_swap_margin 5
set vt_swap_paths 50
set vt_swap_passes 20
set hold_floor [expr {min([worst_hold], $hold_margin * 1e-12)}]
set swaps {}
set refused {}
for {set pass 1} {$pass <= $vt_swap_passes} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count $vt_swap_paths \
    -endpoint_path_count 1 -slack_max $vt_swap_margin]
  if {![llength $ends]} break

  # The path objects go stale at the first swap, so every path's candidates
  # are read out before any cell changes.
  set paths {}
  foreach end $ends {
    lappend paths [lmap pin [[$end path] pins] {get_full_name $pin}]
  }
  set candidates {}
  foreach names $paths {
    set stages {}
    for {set i 0} {$i < [llength $names] - 1} {incr i} {
      set output [lindex $names $i]
      set input [lindex $names [expr {$i + 1}]]
      set inst_name [regsub {/[^/]*$} $output {}]
      if {$inst_name eq $output || [regsub {/[^/]*$} $input {}] ne $inst_name} continue
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      set term [$inst findITerm [regsub {.*/} $output {}]]
      if {$term eq "NULL" || ![$term isOutputSignal]} continue
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      if {[flavour_of [[$inst getMaster] getName]] ni {R L}} continue
      set delay [expr {[arrival $output] - [arrival $input]}]
      lappend stages [list $inst_name $delay]
    }
    lappend candidates [lsort -real -decreasing -index 1 $stages]
  }

  set changed 0
  set taken {}
  foreach stages $candidates {
    set best ""
    foreach stage $stages {
      set name [lindex $stage 0]
      if {![dict exists $refused $name] && ![dict exists $taken $name]} {
        set best [$block findInst $name]
        break
      }
    }
    if {$best eq ""} continue
    dict set taken [$best getName] 1
    set master [[$best getMaster] getName]
    set flavour [flavour_of $master]
    set target [swap_master $master [dict get $faster $flavour]]
    if {[[ord::get_db] findMaster $target] eq "NULL"} continue
    replace_cell [get_cells [$best getName]] $target
    if {[worst_hold] < $hold_floor} {
      replace_cell [get_cells [$best getName]] $master
      dict set refused [$best getName] 1
      continue
    }
    lappend swaps "[$best getName] $master $target"
    incr changed
  }
  puts "eco_vt: pass $pass, $changed swaps, worst setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  if {!$changed} break
}
puts "eco_vt: [llength $swaps] cells swapped"
foreach swap $swaps {
  puts "  $swap"
}

# nothing moved, so nothing is routed again
check_placement -verbose
save_stage 5_6_eco
report_timing_summary 5_6_eco
