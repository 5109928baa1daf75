# Last setup repair of the ECO on the routed and extracted database: Vt swaps
# only. Every flavour of a cell has the same layout, so no cell moves and no
# wire changes, and the slack after the swaps is that of the layout. Start
# cells may swap too, up to a budget that the ECO's targets set from the patch
# before the stage runs (cells_resized); a new cell swaps freely.
#
# Cells on the failing paths step one flavour faster, the path's slowest stage
# first, one stage a path and pass; a path's launch flop is one of its stages. A swap that takes hold below the floor is
# taken back. Returns the swaps, each as "name old_master new_master start".

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

proc vt_arrival {name} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# is_start: a command that takes an instance name and returns 1 for a start cell
proc vt_swap_round {is_start start_budget margin_ps hold_floor paths_per_pass passes} {
  set block [ord::get_db_block]
  set faster {R L L SL}
  set swaps {}
  set refused {}
  set swapped_start {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count $paths_per_pass \
      -endpoint_path_count 1 -slack_max $margin_ps]
    if {![llength $ends]} break

    # the path objects go stale at the first swap, so every path's stages are
    # read out before any cell changes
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
        if {$inst eq "NULL"} continue
        set term [$inst findITerm [regsub {.*/} $output {}]]
        if {$term eq "NULL" || ![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        if {[vt_flavour [[$inst getMaster] getName]] ni {R L}} continue
        lappend stages [list [$inst getName] [expr {[vt_arrival $output] - [vt_arrival $input]}]]
      }
      lappend candidates [lsort -real -decreasing -index 1 $stages]
    }

    set changed 0
    set taken {}
    foreach stages $candidates {
      set best ""
      foreach stage $stages {
        set name [lindex $stage 0]
        if {[dict exists $refused $name] || [dict exists $taken $name]} continue
        set start [{*}$is_start $name]
        if {$start && ![dict exists $swapped_start $name] && [dict size $swapped_start] >= $start_budget} continue
        set best [$block findInst $name]
        break
      }
      if {$best eq ""} continue
      set name [$best getName]
      dict set taken $name 1
      set master [[$best getMaster] getName]
      set target [regsub {_ASAP7_75t_(R|L|SL)$} $master "_ASAP7_75t_[dict get $faster [vt_flavour $master]]"]
      if {[[ord::get_db] findMaster $target] eq "NULL"} continue
      replace_cell [get_cells [$best getName]] $target
      if {[sta::worst_slack_cmd min] < $hold_floor} {
        replace_cell [get_cells [$best getName]] $master
        dict set refused $name 1
        continue
      }
      # a cell swapped twice counts once against the budget
      set start [{*}$is_start $name]
      if {$start} {
        dict set swapped_start $name 1
      }
      lappend swaps [list $name $master $target $start]
      incr changed
    }
    puts [format "vt_swap: pass %d, %d swaps, %d start cells swapped, worst setup %.1f ps" $pass $changed \
      [dict size $swapped_start] [expr {[sta::worst_slack_cmd max] * 1e12}]]
    if {!$changed} break
  }
  return $swaps
}
