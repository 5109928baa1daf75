source $::env(FLOW_DIR)/open.tcl

read_views SS
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$out_dir/3_place.odb"}]

# a test case alters the settings or the database here
if {[info exists ::env(CHECK_CASE)]} {
  source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
# Faults listed in tests/cases/floorplan.open with a reason are printed as open
# and not counted; a listed fault that no longer occurs is a fault itself.
set faults {}
set open_items {}
set channel [open tests/cases/floorplan.open]
foreach line [split [read $channel] \n] {
  if {[regexp {^([^#|][^|]*?)\s*\|\s*(\S.*)$} $line -> text reason]} {
    dict set open_items $text 0
  }
}
close $channel
proc fault {message} {
  global faults open_items
  foreach text [dict keys $open_items] {
    if {[string first $text $message] >= 0} {
      dict set open_items $text 1
      puts "OPEN: $message"
      return
    }
  }
  lappend faults $message
  puts "FAIL: $message"
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]
proc plain {name} {
  return [string map {\\ {}} $name]
}

# utilization: synthesized cells and macros over the core less the keep-out
set tolerance 0.005
set keepout_x [expr {$width * $keepout_width_fraction}]
set keepout_y [expr {$height * $keepout_height_fraction}]
set keepout_core [expr {max(0, $keepout_x - [um [$core xMin]]) * max(0, $keepout_y - [um [$core yMin]])}]
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_core}]
set property [odb::dbDoubleProperty_find $block synth_cell_area_um2]
if {$property eq "NULL"} {
  fault "the database does not hold the synthesized cell area"
} else {
  set macro_area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set macro_area [expr {$macro_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
  }
  set measured [expr {([$property getValue] + $macro_area) / $free}]
  puts [format "utilization %.4f (cells %.1f um2, macros %.1f um2, free core %.1f um2), target %.3f +- %.3f" \
    $measured [$property getValue] $macro_area $free $utilization $tolerance]
  if {abs($measured - $utilization) > $tolerance} {
    fault [format "utilization %.4f is off the target %.3f" $measured $utilization]
  }
}
if {abs($width / $height - $width_over_height) > 1e-3} {
  fault [format "outline %.3f x %.3f um is not %.2f:1" $width $height $width_over_height]
}

# keep-out: no row or cell inside, a placement blockage and M1 to M4 obstructions over it
proc covers {box x y} {
  return [expr {[um [$box xMin]] <= 1e-3 && [um [$box yMin]] <= 1e-3 && [um [$box xMax]] >= $x - 1e-3 && [um [$box yMax]] >= $y - 1e-3}]
}
proc overlaps {box x y} {
  return [expr {[um [$box xMin]] < $x - 1e-3 && [um [$box yMin]] < $y - 1e-3}]
}
set covered 0
foreach blockage [$block getBlockages] {
  if {[covers [$blockage getBBox] $keepout_x $keepout_y]} {
    set covered 1
  }
}
if {!$covered} {
  fault "no placement blockage covers the keep-out"
}
foreach layer $blocked_layers {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer && [covers $box $keepout_x $keepout_y]} {
      set covered 1
    }
  }
  if {!$covered} {
    fault "no $layer obstruction covers the keep-out"
  }
}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $keepout_x $keepout_y]} {
    fault "[plain [$inst getName]] lies in the keep-out"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $keepout_x $keepout_y]} {
    fault "row [$row getName] reaches into the keep-out"
  }
}

# pins: sides, lanes above the keep-out from north to south, each clock amid its lane
proc pin_side {term} {
  global width height
  set pins [$term getBPins]
  if {![llength $pins]} {
    return none
  }
  set box [[lindex $pins 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {[um [$box xMin]] <= 1e-3} { return west }
  if {[um [$box xMax]] >= $width - 1e-3} { return east }
  if {[um [$box yMin]] <= 1e-3} { return south }
  if {[um [$box yMax]] >= $height - 1e-3} { return north }
  return inside
}
proc pin_y {term} {
  set box [[lindex [$term getBPins] 0] getBBox]
  return [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set lane_pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [plain [$term getName]]
  if {[regexp {^(f[ab][01])_} $name -> lane]} {
    set expected west
    dict lappend lane_pins $lane $term
  } elseif {[string match rec_* $name]} {
    set expected east
  } elseif {[string match apb_* $name]} {
    set expected north
  } else {
    set expected south
  }
  set side [pin_side $term]
  if {$side ne $expected} {
    fault "port $name is on the $side side, not $expected"
  }
  if {[string match {s*} $expected] && $side eq "south" && [um [[[lindex [$term getBPins] 0] getBBox] xMax]] < $keepout_x} {
    fault "port $name lies beside the keep-out"
  }
}
set below $height
foreach lane $lanes {
  if {![dict exists $lane_pins $lane]} {
    fault "lane $lane has no pins"
    continue
  }
  set heights [lsort -real [lmap term [dict get $lane_pins $lane] {pin_y $term}]]
  if {[lindex $heights end] > $below} {
    fault "lane $lane pins are not below those of the lane before it"
  }
  if {[lindex $heights 0] < $keepout_y} {
    fault "lane $lane pins reach down beside the keep-out"
  }
  set below [lindex $heights 0]
  set clock [pin_y [$block findBTerm ${lane}_clk]]
  set rank [lsearch -real $heights $clock]
  if {abs($rank - ([llength $heights] - 1) / 2.0) > 1} {
    fault "${lane}_clk is pin $rank of [llength $heights] in its lane, not in the middle"
  }
}

# macros: legal, and turned so that their pin nets are shorter than mirrored
foreach message [macro_faults] {
  fault $message
}

# Each pin net counts with the x-span of its pin and cell centres, as placed
# and with the pin mirrored about the macro middle. Tie cells sit beside the
# pins they drive and are left out. Nets that already run across a macro are
# as long either way, so mirroring must save more than this share of the span.
set mirror_saving_limit 0.05
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [plain [$inst getName]]
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_sum 0.0
  set pin_count 0
  set net_count 0
  set placed 0.0
  set mirrored 0.0
  foreach term [$inst getITerms] {
    if {[$term getNet] eq "NULL" || [[$term getMTerm] getSigType] ne "SIGNAL"} continue
    set pin_box [$term getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    set pin_sum [expr {$pin_sum + $pin_x}]
    incr pin_count
    set cells {}
    foreach other [[$term getNet] getITerms] {
      set master [[$other getInst] getMaster]
      if {[$master isBlock] || [$master getName] in $tie_cells} continue
      set cell_box [[$other getInst] getBBox]
      lappend cells [expr {([$cell_box xMin] + [$cell_box xMax]) / 2.0}]
    }
    if {![llength $cells]} continue
    incr net_count
    set low [tcl::mathfunc::min {*}$cells]
    set high [tcl::mathfunc::max {*}$cells]
    set mirror_x [expr {2 * $middle - $pin_x}]
    set placed [expr {$placed + max($high, $pin_x) - min($low, $pin_x)}]
    set mirrored [expr {$mirrored + max($high, $mirror_x) - min($low, $mirror_x)}]
  }
  if {!$net_count || $placed <= 0} {
    fault "macro $name connects to no cell"
    continue
  }
  set pin_side [expr {$pin_sum / $pin_count > $middle ? "east" : "west"}]
  set saving [expr {($placed - $mirrored) / $placed}]
  puts [format "macro %-34s pins %-4s %3d nets span %7.1f um, mirrored %7.1f um (%+.1f%%)" \
    $name $pin_side $net_count [um $placed] [um $mirrored] [expr {-100 * $saving}]]
  if {$saving > $mirror_saving_limit} {
    fault [format "macro %s has its pins on the %s, its pin nets would be %.1f%% shorter mirrored (%.1f um, not %.1f um)" \
      $name $pin_side [expr {100 * $saving}] [um $mirrored] [um $placed]]
  }
}

# scan chains: traced from each scan input to its output, one clock each
proc clock_source {term} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$term getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [plain [[lindex $ports 0] getName]]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next ""
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getMTerm] getName] in {A CLK}} {
        set next $input
      }
    }
    if {$next eq ""} {
      return ""
    }
    set term $next
  }
  return ""
}

# the scan input pins that a net reaches, through buffers and inverters
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
    set next {}
    foreach current $queue {
      foreach term [$current getITerms] {
        if {![$term isInputSignal]} continue
        set master [[$term getInst] getMaster]
        if {[[$term getMTerm] getName] eq "SI"} {
          lappend found $term
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return $found
}

proc reaches_port {net port} {
  set queue [list $net]
  for {set depth 0} {$depth < 16 && [llength $queue]} {incr depth} {
    set next {}
    foreach current $queue {
      if {[lsearch [$current getBTerms] $port] >= 0} {
        return 1
      }
      foreach term [$current getITerms] {
        if {[$term isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$term getInst] getMaster] getName]]} {
          foreach output [[$term getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set queue $next
  }
  return 0
}

set expected_clocks {}
foreach {clock count} $scan_chains {
  lappend expected_clocks {*}[lrepeat $count $clock]
}
set chained {}
for {set index 0} {$index < [llength $expected_clocks]} {incr index} {
  set expected [lindex $expected_clocks $index]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]
  if {$input eq "NULL" || $output eq "NULL"} {
    fault "scan port pair $index is missing"
    continue
  }
  set net [$input getNet]
  set flops {}
  set clocks {}
  set edges {}
  while {1} {
    if {[reaches_port $net $output]} break
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      fault "scan chain $index breaks after [llength $flops] flops ([llength $loads] scan inputs follow)"
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {[dict exists $chained [$inst getName]]} {
      fault "scan chain $index passes [plain [$inst getName]] again"
      break
    }
    dict set chained [$inst getName] $index
    lappend flops $inst
    dict set clocks [clock_source [$inst findITerm CLK]] 1
    lappend edges [string index [[$inst getMaster] getName] 3]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fault "scan chain $index ends at [plain [$inst getName]], whose output is open"
      break
    }
  }
  if {[dict keys $clocks] ne [list $expected]} {
    fault "scan chain $index is clocked by [dict keys $clocks], not $expected alone"
  }
  if {[join $edges ""] ne [join [lsort -decreasing $edges] ""]} {
    fault "scan chain $index has a falling-edge flop after a rising-edge one"
  }
  if {[llength $flops] && [regexp -- $sync_first_stage [plain [[lindex $flops end] getName]]]} {
    fault "scan chain $index ends on the synchronizer stage [plain [[lindex $flops end] getName]]"
  }
  puts [format "scan chain %2d %-8s %5d flops" $index $expected [llength $flops]]
}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    fault "scan flop [plain [$inst getName]] is in no chain"
  }
}
if {[$block findBTerm "scan_in\[[llength $expected_clocks]\]"] ne "NULL"} {
  fault "more scan ports than the [llength $expected_clocks] chains"
}

# spares: every group whole, gates dont_touch with their inputs on a tie
# cell, flops on the spare clock's tree and in a chain, and no row point
# farther than the set distance from a spare of each kind
set spare_kinds {}
set spare_counts {}
foreach {kind cell count} $spare_group {
  dict set spare_kinds $kind $cell
  dict set spare_counts $kind $count
}
set spare_places {}
set spare_members {}
set spare_flop_clocks {}
set spare_area 0.0
set spare_total 0
set spare_groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_(\d+)_([a-z0-9]+)(_\d+)?$} $name -> group kind number]} continue
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr spare_total
  dict incr spare_groups $group
  if {$kind eq "tie"} {
    if {[$master getName] ne $spare_tie} {
      fault "spare tie $name is a [$master getName]"
    }
    continue
  }
  if {![dict exists $spare_kinds $kind]} {
    fault "spare $name is of no listed kind"
    continue
  }
  if {[$master getName] ne [dict get $spare_kinds $kind]} {
    fault "spare $name is a [$master getName], not [dict get $spare_kinds $kind]"
  }
  dict incr spare_members "$group $kind"
  if {$kind ne "flop" && ![$inst isDoNotTouch]} {
    fault "spare $name is not dont_touch"
  }
  foreach term [$inst getITerms] {
    if {![$term isInputSignal]} continue
    set pin [[$term getMTerm] getName]
    set net [$term getNet]
    if {$pin eq "CLK"} {
      set source [clock_source $term]
      if {$source ni [concat $spare_clock [lmap lane $lanes {format %s_clk $lane}]]} {
        fault "spare $name is clocked from $source, not $spare_clock or a lane clock"
      }
      dict incr spare_flop_clocks $source
      continue
    }
    if {$pin in {SE SI}} continue
    set tied 0
    if {$net ne "NULL"} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $spare_tie} {
          set tied 1
        }
      }
    }
    if {!$tied} {
      fault "spare $name input $pin is not tied"
    }
  }
  set box [$inst getBBox]
  dict lappend spare_places $kind [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
dict for {group count} $spare_groups {
  dict for {kind expected} $spare_counts {
    set found [expr {[dict exists $spare_members "$group $kind"] ? [dict get $spare_members "$group $kind"] : 0}]
    if {$found != $expected} {
      fault "spare group $group holds $found $kind, not $expected"
    }
  }
}

# row points every 2.16 um along every fourth row, so a point between them
# may lie up to about 1.1 um farther than the figure
set row_points {}
set row_ys [lsort -unique -integer [lmap row [$block getRows] {[$row getBBox] yMin}]]
set sampled {}
for {set i 0} {$i < [llength $row_ys]} {incr i 4} {
  dict set sampled [lindex $row_ys $i] 1
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {![dict exists $sampled [$box yMin]]} continue
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  for {set x [expr {[um [$box xMin]] + 1.08}]} {$x < [um [$box xMax]]} {set x [expr {$x + 2.16}]} {
    lappend row_points [list $x $y]
  }
}
dict for {kind cell} $spare_kinds {
  if {![dict exists $spare_places $kind]} {
    fault "no spare $kind"
    continue
  }
  # places in 20 um buckets; a point looks in its own and the next ones first
  set buckets {}
  foreach place [dict get $spare_places $kind] {
    dict lappend buckets "[expr {int([lindex $place 0] / 20)}] [expr {int([lindex $place 1] / 20)}]" $place
  }
  set farthest 0.0
  set worst {}
  foreach point $row_points {
    lassign $point px py
    set bx [expr {int($px / 20)}]
    set by [expr {int($py / 20)}]
    set distance 1e9
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        if {![dict exists $buckets "[expr {$bx + $i}] [expr {$by + $j}]"]} continue
        foreach place [dict get $buckets "[expr {$bx + $i}] [expr {$by + $j}]"] {
          set distance [expr {min($distance, hypot($px - [lindex $place 0], $py - [lindex $place 1]))}]
        }
      }
    }
    if {$distance > 20} {
      foreach place [dict get $spare_places $kind] {
        set distance [expr {min($distance, hypot($px - [lindex $place 0], $py - [lindex $place 1]))}]
      }
    }
    if {$distance > $farthest} {
      set farthest $distance
      set worst $point
    }
  }
  puts [format "spare %-6s %4d cells, farthest row point %.1f um (at %.1f %.1f)" $kind [llength [dict get $spare_places $kind]] $farthest {*}$worst]
  if {$farthest > $spare_distance} {
    fault [format "row point %.1f %.1f um lies %.1f um from the nearest spare %s, over %.1f um" {*}$worst $farthest $kind $spare_distance]
  }
}
puts [format "spares: %d groups, %d cells, %.1f um2, flops by clock: %s" [dict size $spare_groups] $spare_total $spare_area $spare_flop_clocks]

# routing layers: signals from M1 to M7, pins too
set top_layer [[ord::get_db_tech] findLayer M7]
if {[[[ord::get_db_tech] findLayer [lindex $signal_layers end]] getRoutingLevel] > [$top_layer getRoutingLevel]} {
  fault "signal routing reaches [lindex $signal_layers end], above M7"
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
        fault "port [plain [$term getName]] has a pin on [[$box getTechLayer] getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
      fault "net [plain [$net getName]] is routed on [[$shape getTechLayer] getName]"
      break
    }
  }
}

dict for {text seen} $open_items {
  if {!$seen} {
    lappend faults "open item no longer occurs: $text"
    puts "FAIL: open item no longer occurs: $text"
  }
}
if {[llength $faults]} {
  puts "floorplan check: [llength $faults] faults"
  exit 1
}
puts "floorplan check: passed, [dict size $open_items] open items"
