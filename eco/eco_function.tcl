source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/abstract.tcl
source [file dirname [info script]]/settings.tcl

# start database with its extracted parasitics
load_stage {SS FF} $::env(ECO_START)
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_parasitics
set_routing_layers -clock [join $clock_layers -]
set_dont_use $place_dont_use
set block [ord::get_db_block]
set start_spef $::env(ECO_START_SPEF)
foreach corner {ss ff} {
  read_spef -corner $corner $start_spef
}

# worst setup and hold slack at each corner, in ps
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
report_timing_summary 6_eco_before
set slack_before [worst_slacks]
puts "eco_function: start slack [join [lmap {name value} $slack_before {format "%s %s ps" $name $value}] {, }]"
step load

remove_fillers
global_route -start_incremental

# every start cell with its master, place and connections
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
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [connections $inst]]
}
set start {}
foreach inst [$block getInsts] {
  dict set start [$inst getName] [cell_state $inst]
}

# supply wiring and pins as started
proc supply_shapes {} {
  set shapes {}
  foreach name {VDD VSS} {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        lappend shapes [list $name [expr {$layer eq "NULL" ? "via" : [$layer getName]}] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
          lappend shapes [list $name pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [lsort $shapes]
}
set start_supply [supply_shapes]
step snapshot

# the patch's commands
set new_cells {}
set new_names {}
set removed_cells {}
set registers {}
set tie_count 0

# The patch names objects as the netlist does, and the database keeps the
# brackets of a name escaped.
proc db_name {name} {
  return [regsub -all {\\?([][])} $name {\\\1}]
}

proc patch_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    fail "patch: no instance $name"
  }
  return $inst
}

proc patch_net {name} {
  set net [[ord::get_db_block] findNet [db_name $name]]
  if {$net eq "NULL"} {
    fail "patch: no net $name"
  }
  return $net
}

proc patch_term {inst pin} {
  set term [[patch_inst $inst] findITerm $pin]
  if {$term eq "NULL"} {
    fail "patch: $inst has no pin $pin"
  }
  return $term
}

proc add_cell {name master_name} {
  global new_cells new_names
  set name [db_name $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "patch: no master $master_name"
  }
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    fail "patch: instance $name exists already"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  lappend new_cells $name
  dict set new_names $name 1
  return $inst
}

proc eco_add_cell {name master} {
  add_cell $name $master
}

proc eco_add_net {name} {
  if {[[ord::get_db_block] findNet [db_name $name]] ne "NULL"} {
    fail "patch: net $name exists already"
  }
  odb::dbNet_create [ord::get_db_block] [db_name $name]
}

proc eco_connect {inst pin net} {
  set term [patch_term $inst $pin]
  if {[$term getNet] ne "NULL"} {
    fail "patch: $inst/$pin is on [[$term getNet] getName] already"
  }
  $term connect [patch_net $net]
}

proc eco_disconnect {inst pin} {
  set term [patch_term $inst $pin]
  if {[$term getNet] eq "NULL"} {
    fail "patch: $inst/$pin is not connected"
  }
  $term disconnect
}

proc eco_remove_cell {name} {
  global new_names removed_cells
  if {[dict exists $new_names [db_name $name]]} {
    fail "patch: $name is a new cell"
  }
  odb::dbInst_destroy [patch_inst $name]
  lappend removed_cells [db_name $name]
}

proc eco_remove_net {name} {
  set net [patch_net $name]
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
    fail "patch: net $name still has pins"
  }
  odb::dbNet_destroy $net
}

proc eco_register {name clock} {
  global new_names registers
  if {![dict exists $new_names [db_name $name]]} {
    fail "patch: register $name is not a new cell"
  }
  set master [[[patch_inst $name] getMaster] getName]
  if {![regexp {^DFF[HL]QNx\d+_ASAP7_75t_(R|L|SL)$} $master]} {
    fail "patch: register $name is a $master"
  }
  if {[[ord::get_db_block] findBTerm $clock] eq "NULL"} {
    fail "patch: no clock port $clock for $name"
  }
  dict set registers [db_name $name] $clock
}

# each tied pin gets a tie cell of its own, which is placed beside it
proc eco_tie {inst pin value} {
  global tie_high tie_low tie_count
  set term [patch_term $inst $pin]
  if {[$term getNet] ne "NULL"} {
    fail "patch: $inst/$pin is on [[$term getNet] getName] already"
  }
  switch -- $value {
    0 { lassign $tie_low master output }
    1 { lassign $tie_high master output }
    default { fail "patch: $inst/$pin tied to $value" }
  }
  set name eco_tie_[incr tie_count]
  set tie [add_cell $name $master]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$tie findITerm $output] connect $net
  $term connect $net
}

set patch $::env(ECO_PATCH)

# The start nets that the patch gives new loads, with their setup slack at SS
# in the start database: a new load on a start path with little slack makes
# that path late, whatever the new logic's own slack.
set reused_slack {}
set channel [open $patch]
while {[gets $channel line] >= 0} {
  if {[regexp {^eco_connect \{[^\}]*\} \S+ \{([^\}]*)\}$} $line -> name]} {
    set net [$block findNet [db_name $name]]
    if {$net ne "NULL" && ![dict exists $reused_slack [$net getName]]} {
      set slack ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
          if {$pin ne ""} {
            set slack [expr {[get_property $pin slack_max] * 1.0}]
          }
        }
      }
      dict set reused_slack [$net getName] $slack
    }
  }
}
close $channel

source $patch
puts "eco_function: $patch adds [llength $new_cells] cells, [dict size $registers] of them registers\
  and $tie_count ties, and removes [llength $removed_cells]"
step patch

# A start cell is one that the patch neither removed nor added again under
# its name.
proc start_cell {name} {
  global start new_names
  return [expr {[dict exists $start $name] && ![dict exists $new_names $name]}]
}

# Registers become the flow's scan flops. swapMaster refuses a master with
# more pins, so each is rebuilt under its name, keeping its connections.
dict for {name clock} $registers {
  set inst [$block findInst $name]
  regexp {^DFF([HL])QNx\d+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> edge vt
  set twin [[ord::get_db] findMaster SDF${edge}x1_ASAP7_75t_$vt]
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL"} {
      dict set nets [[$term getMTerm] getName] [$term getNet]
    }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
}
global_connect
set patched {}
foreach name $new_cells {
  dict set patched $name [[[$block findInst $name] getMaster] getName]
}

# A new cell that drives the D pin of a start register, such as the gate that
# corrects an endpoint's old cone, starts at that register, so that the old
# cone's last net keeps its length. The other new cells start at the centroid
# of the pins that they connect to, each net counted once so that a wide net
# such as a reset pulls no harder than a local one. Cells that connect only to
# other new cells wait for them.
set unplaced {}
set at_endpoint 0
foreach name $new_cells {
  set inst [$block findInst $name]
  set endpoint ""
  foreach term [$inst getITerms] {
    if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
    foreach other [[$term getNet] getITerms] {
      set other_inst [$other getInst]
      if {[start_cell [$other_inst getName]] && [[$other getMTerm] getName] eq "D" &&
          [regexp {^SDF[HL]x} [[$other_inst getMaster] getName]]} {
        set endpoint $other_inst
      }
    }
  }
  if {$endpoint eq ""} {
    lappend unplaced $name
    continue
  }
  set location [$endpoint getLocation]
  $inst setLocation [lindex $location 0] [lindex $location 1]
  $inst setPlacementStatus PLACED
  incr at_endpoint
}
puts "eco_function: $at_endpoint new cells start at the start register that they drive"
while {[llength $unplaced]} {
  set waiting {}
  foreach name $unplaced {
    set inst [$block findInst $name]
    set x 0.0
    set y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set boxes {}
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lappend boxes [$other_inst getBBox]
        }
      }
      foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
          lappend boxes [$pin getBBox]
        }
      }
      if {![llength $boxes]} continue
      set net_x 0.0
      set net_y 0.0
      foreach box $boxes {
        set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2.0}]
      }
      set x [expr {$x + $net_x / [llength $boxes]}]
      set y [expr {$y + $net_y / [llength $boxes]}]
      incr count
    }
    if {!$count} {
      lappend waiting $name
      continue
    }
    set master [$inst getMaster]
    $inst setLocation [expr {round($x / $count - [$master getWidth] / 2.0)}] \
      [expr {round($y / $count - [$master getHeight] / 2.0)}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    fail "no placed pin on any net of [join $waiting {, }]"
  }
  set unplaced $waiting
}

# Only new cells move, and they keep a gap from their neighbours, whose pins
# can otherwise lose every access point (DRT-1231).
proc legalize_new_cells {} {
  global legalize_displacement patch_padding
  set locked {}
  set moving {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[start_cell [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } else {
      lappend moving [$inst getName]
    }
  }
  join_lane_regions
  # by database object, since get_cells reads the brackets of a name as a pattern
  foreach name $moving {
    dpl::set_padding_inst [[ord::get_db_block] findInst $name] $patch_padding $patch_padding
  }
  detailed_placement -max_displacement $legalize_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [llength $moving]
}
puts "eco_function: [legalize_new_cells] new cells legalized"
check_placement -verbose
step placement

# sinks of a clock's ungated tree: flops reached from its port through buffers alone
proc ungated_sinks {port} {
  set queue [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set sinks {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      set pin [[$term getMTerm] getName]
      if {[regexp {^SDF[HL]x} $master] && $pin eq "CLK"} {
        lappend sinks $inst
      } elseif {[regexp {^BUFx} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return $sinks
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Each register takes the clock leaf net and the scan enable net of the
# nearest flop of the same edge on its clock's ungated tree.
set sinks {}
set hooks {}
dict for {name clock} $registers {
  if {![dict exists $sinks $clock]} {
    dict set sinks $clock [ungated_sinks $clock]
  }
  set inst [$block findInst $name]
  set edge [string index [[$inst getMaster] getName] 3]
  set place [centre $inst]
  set nearest ""
  set best 0
  foreach sink [dict get $sinks $clock] {
    if {[string index [[$sink getMaster] getName] 3] ne $edge} continue
    set span [distance $place [centre $sink]]
    if {$nearest eq "" || $span < $best} {
      set nearest $sink
      set best $span
    }
  }
  if {$nearest eq ""} {
    fail "no flop on the ungated $clock tree for $name"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
  dict set hooks $name [$nearest getName]
  puts [format "eco_function: %s on %s beside %s, %.1f um apart" $name [[[$nearest findITerm CLK] getNet] getName] \
    [$nearest getName] [um $best]]
}

# the flop whose QN drives a net, through buffers
proc driving_flop {net} {
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF[HL]x} $master] && [[$driver getMTerm] getName] eq "QN"} {
      return $inst
    }
    if {![regexp {^BUFx} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Each new register joins the chain link nearest to it, a link into a flop of
# its clock's ungated tree and edge whose scan input comes from another such
# flop. Registers that pick one link are threaded through it from the link's
# first flop on, each time to the nearest one left. Chain ends and scan ports
# stay as they were.
set links {}
set chosen {}
set firsts {}
dict for {name clock} $registers {
  set inst [$block findInst $name]
  set edge [string index [[$inst getMaster] getName] 3]
  if {![dict exists $links $clock/$edge]} {
    set members {}
    foreach sink [dict get $sinks $clock] {
      dict set members [$sink getName] 1
    }
    set found {}
    foreach sink [dict get $sinks $clock] {
      if {[string index [[$sink getMaster] getName] 3] ne $edge} continue
      set previous [driving_flop [[$sink findITerm SI] getNet]]
      if {$previous ne "" && [dict exists $members [$previous getName]] &&
          [string index [[$previous getMaster] getName] 3] eq $edge} {
        lappend found [list $sink $previous]
      }
    }
    if {![llength $found]} {
      fail "no chain link between flops of the ungated $clock tree"
    }
    dict set links $clock/$edge $found
  }
  set place [centre $inst]
  set best ""
  foreach link [dict get $links $clock/$edge] {
    set span [distance $place [centre [lindex $link 0]]]
    if {$best eq "" || $span < $best_span} {
      set best $link
      set best_span $span
    }
  }
  lassign $best next previous
  dict lappend chosen [$next getName] $name
  dict set firsts [$next getName] $previous
}

set threads {}
dict for {next_name names} $chosen {
  set next [$block findInst $next_name]
  set last [dict get $firsts $next_name]
  set order {}
  set place [centre $last]
  set left $names
  while {[llength $left]} {
    set nearest [lindex $left 0]
    foreach name $left {
      if {[distance $place [centre [$block findInst $name]]] < [distance $place [centre [$block findInst $nearest]]]} {
        set nearest $name
      }
    }
    lappend order $nearest
    set place [centre [$block findInst $nearest]]
    set left [lsearch -all -inline -not -exact $left $nearest]
  }

  set input [$next findITerm SI]
  set net [$input getNet]
  $input disconnect
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_scan]
      $output connect $net
    }
  }
  $input connect $net
  lappend threads "[$last getName] -> [join $order { -> }] -> $next_name"
}
foreach thread $threads {
  puts "eco_function: scan link $thread"
}
step registers

# The new loads of every start net that keeps start loads go behind a buffer
# beside the net's driver, so that the start paths see one buffer input and a
# short stub, and the buffer's own net is new and free for repair. A net whose
# start loads the patch took away entirely, such as an endpoint's old cone
# that now feeds its correction, keeps its new loads.
set buffered {}
dict for {name slack} $reused_slack {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver ""
  set start_loads 0
  set loads {}
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal]} {
      set driver $inst
    } elseif {[$term isInputSignal]} {
      if {[start_cell [$inst getName]]} {
        incr start_loads
      } else {
        lappend loads [$inst getName]/[[$term getMTerm] getName]
      }
    }
  }
  if {$driver eq "" || !$start_loads || ![llength $loads]} continue
  lassign [centre $driver] x y
  set buffer eco_isolation_buffer_[expr {[llength $buffered] + 1}]
  insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $loads] -buffer_cell $buffer_cell \
    -location [list [um $x] [um $y]] -buffer_name $buffer -net_name ${buffer}_net
  lappend buffered $name
  puts "eco_function: [llength $loads] new loads of $name (start slack [expr {$slack eq {} ? {none} : [format %.1f $slack]}] ps)\
    behind $buffer"
}
puts "eco_function: [legalize_new_cells] new cells legalized, [llength $buffered] start nets isolated"
step isolation

# nets whose pins changed since the start, with the nets that removed cells left
proc changed_nets {} {
  global start
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[start_cell $name] && [dict get $start $name] eq $now} continue
    foreach connection [lindex $now 3] {
      dict set names [regsub {^[^=]*=} $connection ""] 1
    }
  }
  dict for {name state} $start {
    if {[start_cell $name] && [$block findInst $name] ne "NULL"} continue
    foreach connection [lindex $state 3] {
      dict set names [regsub {^[^=]*=} $connection ""] 1
    }
  }
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      dict unset names $name
    } else {
      dict set names $name $net
    }
  }
  return $names
}

# The start nets that kept their pins keep their extracted wires, and the
# others are estimated as slow as placement weighs them. No netlist change may
# come between the estimate and the repair, which would stop it (EST-0104).
set changed [changed_nets]
set_signal_wire_scale $placement_wire_scale
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $start_spef
}
foreach net [dict values $changed] {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net ne "" && [$net getSigType] ni {POWER GROUND}} {
    est::estimate_parasitic_net $sta_net
  }
}
puts "eco_function: [dict size $changed] nets estimated, the rest as extracted"
report_timing_summary 6_eco_patched

# Only new cells and the nets that the patch changed may be repaired. Start
# cells and nets are held for the repair only, since the flags are saved with
# the database.
set held {}
foreach inst [$block getInsts] {
  if {[start_cell [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $changed [$net getName]] && ![$net isDoNotTouch] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}

# repair_design stops (RSZ-3006) on a net whose loads it would split when some
# of them are held start cells. The new loads of such a net go behind a
# buffer of their own, and a net that stops it again is held as a whole.
set isolated {}
set held_nets {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin \
    -max_utilization $max_utilization} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  if {$attempt > $patch_repair_attempts ||
      ![regexp {Failed to insert buffer before loads for net (\S+)} $output -> name]} {
    fail "repair_design: $message"
  }
  set net [$block findNet [db_name $name]]
  set loads {}
  set x 0
  set y 0
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && ![start_cell [$inst getName]]} {
      lappend loads [$inst getName]/[[$term getMTerm] getName]
      lassign [centre $inst] load_x load_y
      incr x $load_x
      incr y $load_y
    }
  }
  if {[dict exists $isolated $name] || ![llength $loads]} {
    $net setDoNotTouch 1
    lappend held $net
    lappend held_nets $name
    puts "eco_function: $name held from repair"
    continue
  }
  # without names of its own the single-load form of insert_buffer crashes
  set buffer eco_load_buffer_[expr {[dict size $isolated] + 1}]
  insert_buffer -net [get_nets [$net getName]] -load_pins [get_pins $loads] -buffer_cell $buffer_cell \
    -location [list [um [expr {$x / [llength $loads]}]] [um [expr {$y / [llength $loads]}]]] \
    -buffer_name $buffer -net_name ${buffer}_net
  dict set isolated $name 1
  puts "eco_function: [llength $loads] new loads of $name behind a buffer"
}
step repair_design

# Setup repair sizes and swaps only: with the start cells held, its buffering
# strung single-fanout chains on the new nets in trial t16.
repair_timing -setup -setup_margin $patch_setup_margin -repair_tns $repair_tns_percent -max_utilization $max_utilization \
  -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin $patch_hold_margin -max_utilization $max_utilization
foreach object $held {
  $object setDoNotTouch 0
}
set_signal_wire_scale 1.0
puts "eco_function: [legalize_new_cells] new cells legalized"
check_placement -verbose
report_timing_summary 6_eco_repaired
set slack_repaired [worst_slacks]
step repair_timing

# The router keeps every wire that it finds, so the nets whose pins changed
# lose theirs and are routed again.
set changed [changed_nets]
set destroyed 0
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco_function: [dict size $changed] nets to route, $destroyed of them with their wires removed"
global_route -end_incremental -congestion_report_file $report_dir/6_eco_congestion.rpt
step global_route

# A stop on a pin without an access point (DRT-1231) can name nets that the
# patch did not touch. Their wires go too, and the router runs again.
set unreached {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report_dir/6_eco_drc.rpt -droute_end_iter $route_iterations -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} break
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
  if {$attempt >= $patch_route_attempts || ![llength $pins]} {
    fail "detailed route: $message"
  }
  foreach {-> pin} $pins {
    set term [$block findITerm $pin]
    if {$term eq "NULL" || [set net [$term getNet]] eq "NULL"} {
      fail "detailed route: no net on $pin"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend unreached [$net getName]
  }
  puts "eco_function: attempt $attempt stopped on [join [lmap {-> pin} $pins {set pin}] {, }], routing again"
}
set violations [detailed_route_num_drvs]
save_stage 6_1_eco_route
if {$violations} {
  fail "$violations routing violations left, see $report_dir/6_eco_drc.rpt"
}
step detailed_route

# The kit's technology LEF has no antenna rules and the kit no diode cell,
# so a violation here cannot be repaired and stops the stage.
set antenna_violations [check_antennas -report_file $report_dir/6_eco_antennas.rpt]
if {$antenna_violations} {
  fail "$antenna_violations antenna violations, see $report_dir/6_eco_antennas.rpt"
}
step antennas

filler_placement $filler_cells
global_connect
check_supplies
check_placement -verbose

# start cells in place, the start supply wiring and pins untouched
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![start_cell $name]} continue
  lassign [dict get $start $name] master location orient
  if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend moved $name
  }
}
if {[llength $moved]} {
  fail "[llength $moved] start cells moved: [join [lrange $moved 0 9] {, }]"
}
set missing {}
dict for {name state} $start {
  if {[lsearch -exact $removed_cells $name] < 0 && [string match -nocase "*FILLER*" [lindex $state 0]] == 0 &&
      [string match "DECAP*" [lindex $state 0]] == 0 && [$block findInst $name] eq "NULL"} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "[llength $missing] start cells are gone that the patch did not remove: [join [lrange $missing 0 9] {, }]"
}
if {[supply_shapes] ne $start_supply} {
  fail "the supply wiring or pins differ from the start database"
}
step fill

# hand-off views; the start database brings its supply pins
write_verilog $out_dir/6_final.v
write_def $out_dir/6_final.def
write_block_abstract $out_dir/6_final.lef
save_stage 6_final

set ::env(EXTRACT_ODB) $out_dir/6_final.odb
set ::env(EXTRACT_SPEF) $out_dir/6_final.spef
exec openroad -exit -no_init -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
step extraction

# timing on the wires as routed
foreach corner {ss ff} {
  read_spef -corner $corner $out_dir/6_final.spef
}
report_timing_summary 6_eco
set slack_after [worst_slacks]
step reports

# Vt swaps on the routed wires close what the repair left, in a session of
# its own that reads the final database and its extraction afresh: in this
# one, nets that were estimated during the repair can keep part of their
# estimate (in run r19 this session read +5.2 ps where a fresh one read +1.6
# ps on the path to scan_out[1], and signoff -2.1 ps). The start cells that
# may swap are counted against the ECO's cells_resized target.
set channel [open $out_dir/6_eco_start_cells.txt w]
dict for {name state} $start {
  if {[start_cell $name] && [$block findInst $name] ne "NULL"} {
    puts $channel $name
  }
}
close $channel
set ::env(ECO_START_CELLS) $out_dir/6_eco_start_cells.txt
exec openroad -exit -no_init -threads $::env(THREADS) [file dirname [info script]]/eco_vt_stage.tcl >@ stdout 2>@ stderr
# the same swaps in this session's database, for the summary below
set channel [open $report_dir/6_eco_vt_swaps.txt]
set vt_swaps [split [string trim [read $channel]] "\n"]
close $channel
foreach swap $vt_swaps {
  if {$swap eq ""} continue
  lassign $swap name old new
  [$block findInst $name] swapMaster [[ord::get_db] findMaster $new]
}
set channel [open $report_dir/6_eco_vt_slack.txt]
set slack_after [read $channel]
close $channel
step vt_swap

set cell_gds [lmap vt $vt_names {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir [dict get $vt_suffix $vt]}]
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/stream.py $platform_dir/KLayout/asap7.lyt $out_dir/6_final.def \
  $out_dir/6_final.gds [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] [join $cell_gds ,] >@ stdout 2>@ stderr
step stream

# summary
set added 0
set resized 0
set start_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[start_cell $name]} {
    if {[lindex [dict get $start $name] 0] ne $master} {
      incr start_resized
    }
  } elseif {$master ni $filler_cells} {
    incr added
    if {[dict exists $patched $name] && [dict get $patched $name] ne $master} {
      incr resized
    }
  }
}
puts "eco_function: cells added $added ([llength $new_cells] by the patch, $tie_count of them ties,\
  [expr {$added - [llength $new_cells]}] by the repair), removed [llength $removed_cells], resized $resized\
  (start cells $start_resized)"
puts "eco_function: [dict size $isolated] start nets with their new loads behind a buffer,\
  [llength $held_nets] nets held from repair[join [lmap name $held_nets {format " %s" $name}] ,]"
puts "eco_function: nets routed again [dict size $changed] ($destroyed with their wires removed,\
  [llength [lsort -unique $unreached]] more after DRT-1231), routing violations $violations,\
  antenna violations $antenna_violations"
puts [format "eco_function: %-10s %10s %10s %10s" slack start repaired routed]
foreach key [dict keys $slack_before] {
  puts [format "eco_function: %-10s %10s %10s %10s" $key [dict get $slack_before $key] \
    [dict get $slack_repaired $key] [dict get $slack_after $key]]
}
