source $::env(FLOW_DIR)/open.tcl

load_stage {SS FF} $out_dir/3_place.odb
read_constraints
set_wire_parasitics
set_dont_use $place_dont_use
set block [ord::get_db_block]

# The tree builder would give the macros a tree of their own, clocked well
# ahead of the flops, so their clock pins leave the net until the register
# tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getName] in $macro_clock_pins && [$term getNet] ne "NULL"} {
      lappend macro_clocks $term
      $term disconnect
    }
  }
}
puts "cts: [llength $macro_clocks] macro clock pins set aside"

# Lane capture flops leave the tree builder's net: they hang on one buffer
# beside them, fed from the clock pin through a short chain set below, so that
# their insertion, spread and distance from the lane's mean arrival stay within
# budget.
set capture_clocks {}
foreach lane $lanes {
  set terms {}
  foreach inst [$block getInsts] {
    if {[string match "u_lane_${lane}.beat_*" [$inst getName]]} {
      set term [$inst findITerm CLK]
      lappend terms $term
      $term disconnect
    }
  }
  if {![llength $terms]} {
    fail "lane $lane has no capture flops"
  }
  dict set capture_clocks $lane $terms
}

# every sink left on the clock ports' nets, to check the builder's result
set tree_sinks {}
foreach port [concat core_clk apb_clk [lmap lane $lanes {string cat $lane _clk}]] {
  foreach term [[[$block findBTerm $port] getNet] getITerms] {
    lappend tree_sinks $term
  }
}

# trees, wired on M5
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -apply_ndr none
repair_clock_nets

# In run r26 the builder left one of lane fa0's 16 clock gates without a
# clock net, and nothing reported it until the checks after repair. A sink
# left so joins the net of its nearest sink of the same cell type.
set joined {}
foreach term $tree_sinks {
  if {[$term getNet] ne "NULL"} continue
  set inst [$term getInst]
  lassign [$inst getLocation] x y
  set nearest ""
  foreach other $tree_sinks {
    set other_inst [$other getInst]
    if {[$other getNet] eq "NULL" || [$other_inst getMaster] ne [$inst getMaster]} continue
    lassign [$other_inst getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    fail "clock sink [$inst getName]/[[$term getMTerm] getName] has no net after the tree and no sibling"
  }
  $term connect [$nearest getNet]
  lappend joined "[$inst getName] to [[$nearest getNet] getName]"
}
puts "cts: [llength $joined] sinks left without a clock net joined their nearest sibling's: [join $joined {, }]"
step clock_tree_synthesis

# The builder put some tree buffers over a macro column, and the legalizer
# carried them up to 75 um from their loads (run r07), which left a register
# bank branch and queue slots 1 and 2 about 90 ps late. Each buffer below the
# second level goes to the middle of its loads, the lowest level first, and
# beside the column where that middle lies on a macro.
proc tree_level {name} {
  if {[string match clkbuf_leaf_* $name]} {
    return 99
  }
  if {[regexp {^clkbuf_(\d+)_} $name -> level]} {
    return $level
  }
  return -1
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu [expr {$macro_halo + 1.0}]]
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]]
  }
}
set tree {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clkbuf_*_core_clk $name] && [tree_level $name] >= 2} {
    lappend tree [list [tree_level $name] $inst]
  }
}
foreach entry [lsort -integer -decreasing -index 0 $tree] {
  set inst [lindex $entry 1]
  set x 0
  set y 0
  set loads 0
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    if {[$term getInst] eq $inst} continue
    set box [$term getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr loads
  }
  if {!$loads} continue
  set x [expr {$x / $loads}]
  set y [expr {$y / $loads}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set x [expr {$x - $x0 < $x1 - $x ? $x0 : $x1}]
    }
  }
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# The root and the first level sit at the core's middle row, which lies under
# a pair of M6 supply straps: that routing row had no free M6 track across the
# queue columns, where M6 is the only free horizontal layer, and the global
# router took the root's net to the west half over the die's north edge, about
# 170 um for 41 um (runs r10 and r11: the west half 37 to 56 ps late). The
# trunk buffers move to the middle of the nearest band between strap pairs.
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      if {[$box getDX] > [$box getDY]} {
        lappend straps [list [$box yMin] [$box yMax]]
      }
    }
  }
}
set bands {}
foreach strap [lsort -integer -index 0 $straps] {
  lassign $strap y0 y1
  if {[llength $bands] && $y0 <= [lindex $bands end 1] + [dbu 0.2]} {
    lset bands end 1 [expr {max([lindex $bands end 1], $y1)}]
  } else {
    lappend bands [list $y0 $y1]
  }
}
if {[llength $bands] < 2} {
  fail "cts: no M6 supply straps found to place the clock trunk between"
}
set trunk_moves {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_*_core_clk $name] || [tree_level $name] < 0 || [tree_level $name] > 1} continue
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set mid [expr {$y + [$master getHeight] / 2}]
  set best ""
  for {set i 1} {$i < [llength $bands]} {incr i} {
    set centre [expr {([lindex $bands [expr {$i - 1}] 1] + [lindex $bands $i 0]) / 2}]
    if {$best eq "" || abs($centre - $mid) < abs($best - $mid)} {
      set best $centre
    }
  }
  $inst setLocation $x [expr {$best - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend trunk_moves [format "%s %.2f->%.2f" $name [um $mid] [um $best]]
}
if {![llength $trunk_moves]} {
  fail "cts: no core_clk trunk buffer of level 0 or 1"
}
puts "cts: trunk buffers between M6 strap pairs: [join $trunk_moves {, }]"
join_lane_regions
detailed_placement -max_displacement $legalize_displacement
set far 0.0
foreach entry $tree {
  set inst [lindex $entry 1]
  lassign [$inst getLocation] x y
  foreach term [[[$inst findITerm Y] getNet] getITerms] {
    lassign [[$term getInst] getLocation] load_x load_y
    set far [expr {max($far, [um [expr {abs($load_x - $x) + abs($load_y - $y)}]])}]
  }
}
puts [format "cts: %d core_clk tree buffers placed by their loads, farthest load %.1f um" [llength $tree] $far]
step tree_placement

# Each macro clock pin gets a buffer beside it, fed from the output of the
# nearest tree buffer of one level. A leaf's input came 25 to 40 ps after the
# flop median with the buffer's 55 ps, the output of the level above within
# 20 ps of it, and picking each tap by its measured arrival did not settle in
# four passes (run r08). The builder numbers its levels by their branch count
# and can skip numbers, so the tap level is counted up from the leaves.
proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}
set levels {}
foreach entry $tree {
  if {[lindex $entry 0] != 99} {
    lappend levels [lindex $entry 0]
  }
}
set levels [lsort -integer -unique $levels]
if {[llength $levels] < $macro_clock_tap_height} {
  fail "the core_clk tree has [llength $levels] levels above the leaves from level 2 ([join $levels {, }]),\
    fewer than $macro_clock_tap_height"
}
set tap_level [lindex $levels end-[expr {$macro_clock_tap_height - 1}]]
set taps {}
foreach entry $tree {
  if {[lindex $entry 0] == $tap_level} {
    lappend taps [lindex $entry 1]
  }
}
puts "cts: macro clock taps on level $tap_level of [join $levels {, }] ([llength $taps] buffers)"
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set count 0
foreach term $macro_clocks {
  set box [$term getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e30
  foreach tap $taps {
    lassign [$tap getLocation] tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $tap
    }
  }
  set name macro_clock_[incr count]
  set buffer [odb::dbInst_create $block $macro_clock_master ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $term connect $net
  set macro_box [[$term getInst] getBBox]
  set buffer_x [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? $x - [dbu 2.0] : $x + [dbu 0.5]}]
  $buffer setLocation $buffer_x [expr {$y - [dbu 0.27]}]
  $buffer setPlacementStatus PLACED
}
global_connect

# arrivals against the flops' median, for the log
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_arrivals {}
set macro_masters {}
foreach term $macro_clocks {
  lappend macro_arrivals [rise_arrival [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
  dict set macro_masters [[[$term getInst] getMaster] getName] 1
}
set arrivals {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {![dict exists $macro_masters [get_property [$pin instance] ref_name]]} {
    lappend arrivals [rise_arrival $pin]
  }
}
set arrivals [lsort -real $arrivals]
set macro_arrivals [lsort -real $macro_arrivals]
puts [format "cts: %d macro clock pins at %.1f to %.1f ps, flops %.1f to %.1f ps, median %.1f ps" \
  [llength $macro_arrivals] [lindex $macro_arrivals 0] [lindex $macro_arrivals end] \
  [lindex $arrivals 0] [lindex $arrivals end] [lindex $arrivals [expr {[llength $arrivals] / 2}]]]
global_connect
step macro_clocks

# A lane's gated FIFO entries are nine tenths of its registers and set its
# mean clock arrival. The tree builder put a root buffer behind each entry's
# clock gate ahead of the leaf buffers; that buffer goes, and the gate, one
# size up, drives the leaf buffers itself.
set gate_master [[ord::get_db] findMaster $lane_gate_cell]
foreach lane $lanes {
  set bypassed 0
  foreach inst [$block getInsts] {
    if {![string match "u_lane_${lane}.g_entry*" [$inst getName]] || ![string match ICG* [[$inst getMaster] getName]]} continue
    $inst swapMaster $gate_master
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach term [$gated getITerms] {
      if {[$term isOutputSignal]} continue
      lappend loads $term
    }
    if {[llength $loads] != 1} continue
    set root [[lindex $loads 0] getInst]
    if {![string match BUF* [[$root getMaster] getName]]} continue
    set root_net [[$root findITerm Y] getNet]
    foreach term [$root_net getITerms] {
      if {[$term getInst] eq $root} continue
      $term disconnect
      $term connect $gated
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr bypassed
  }
  puts "cts: $lane, $bypassed gated root buffers bypassed"
}

# Above the gates, the tree builder left levels of one or two buffers and, on
# the branch of the ungated registers, a chain of delay buffers matched to the
# gated one. A buffer fed by another buffer that drives no more than two
# buffers goes too, and its loads move to its input net.
proc lane_tree_buffers {lane} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match BUF* [[$inst getMaster] getName]] && [string match "*_${lane}_clk*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}
foreach lane $lanes {
  set collapsed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [lane_tree_buffers $lane] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} continue
      set driver ""
      foreach term [$input getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
      set loads {}
      foreach term [$output getITerms] {
        if {[$term getInst] ne $inst} {
          lappend loads $term
        }
      }
      if {![llength $loads] || [llength $loads] > 2 || [llength [$output getBTerms]]} continue
      set buffers_only 1
      foreach term $loads {
        if {![string match BUF* [[[$term getInst] getMaster] getName]]} {
          set buffers_only 0
        }
      }
      if {!$buffers_only} continue
      foreach term $loads {
        $term disconnect
        $term connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr collapsed
      set changed 1
      break
    }
  }
  puts "cts: $lane, $collapsed tree buffers collapsed"
}

# Each lane's capture flops hang on one buffer beside them.
foreach lane $lanes {
  set terms [dict get $capture_clocks $lane]
  set x 0
  set y 0
  foreach term $terms {
    lassign [[$term getInst] getLocation] flop_x flop_y
    incr x $flop_x
    incr y $flop_y
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $capture_clock_buffer] ${lane}_capture_clock_buffer]
  set net [odb::dbNet_create $block ${lane}_capture_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$block findBTerm ${lane}_clk] getNet]
  [$buffer findITerm Y] connect $net
  foreach term $terms {
    $term connect $net
  }
  $buffer setLocation [expr {$x / [llength $terms]}] [expr {$y / [llength $terms]}]
  $buffer setPlacementStatus PLACED
  puts "cts: $lane capture flops, [llength $terms], on ${lane}_capture_clock_buffer"
}
global_connect

# Input budgets count from the lane's mean clock arrival, and the capture
# flops must lie within 5% of the lane period of it, while their own insertion
# stays within the lane budget. Buffers go in ahead of the capture buffer, one
# at a time, until the capture flops are within the set gap of the mean, or
# the next buffer would pass the insertion cap. Arrivals are late ones at SS
# on placement parasitics, each flop at its own edge.
proc lane_arrivals {lane} {
  set clock [get_clocks ${lane}_clk]
  set port [sta::get_port_pin [get_ports ${lane}_clk]]
  set arrivals {}
  foreach {edge pins} [list rise [all_registers -rise_clock $clock -clock_pins] fall [all_registers -fall_clock $clock -clock_pins]] {
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_$edge]
      set origin [get_property $port arrival_max_$edge]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![string is double -strict $origin]} {
        fail "no clock arrival at [get_full_name $pin]"
      }
      lappend arrivals [get_full_name $pin] [expr {$arrival - $origin}]
    }
  }
  return $arrivals
}
proc capture_figures {lane} {
  set sum 0.0
  set count 0
  set capture {}
  foreach {pin arrival} [lane_arrivals $lane] {
    set sum [expr {$sum + $arrival}]
    incr count
    if {[string match "u_lane_${lane}.beat_*" $pin]} {
      lappend capture $arrival
    }
  }
  if {!$count || ![llength $capture]} {
    fail "lane $lane has no timed capture flops"
  }
  set mean [expr {$sum / $count}]
  set early [tcl::mathfunc::min {*}$capture]
  set late [tcl::mathfunc::max {*}$capture]
  return [list $mean $early $late [expr {$mean - $early}]]
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set chain_master [[ord::get_db] findMaster $capture_chain_buffer]
foreach lane $lanes {
  set capture_buffer [$block findInst ${lane}_capture_clock_buffer]
  set port_net [[$block findBTerm ${lane}_clk] getNet]
  lassign [$capture_buffer getLocation] buffer_x buffer_y
  set stages 0
  while 1 {
    lassign [capture_figures $lane] mean early late gap
    puts [format "cts: %s, %d chain buffers, mean %.1f ps, capture %.1f to %.1f ps, gap %.1f ps" \
      $lane $stages $mean $early $late $gap]
    if {$gap <= $capture_gap_target} break
    if {$stages && $late + $stage_delay > $capture_insertion_cap} break
    if {$stages >= 8} break
    set chain [odb::dbInst_create $block $chain_master ${lane}_capture_chain_[incr stages]]
    set chain_net [odb::dbNet_create $block ${lane}_capture_chain_net_$stages]
    $chain_net setSigType CLOCK
    set input [$capture_buffer findITerm A]
    if {$stages > 1} {
      set input [[$block findInst ${lane}_capture_chain_[expr {$stages - 1}]] findITerm A]
    }
    $input disconnect
    $input connect $chain_net
    [$chain findITerm A] connect $port_net
    [$chain findITerm Y] connect $chain_net
    $chain setLocation $buffer_x $buffer_y
    $chain setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [capture_figures $lane] mean_after early_after
    set stage_delay [expr {$early_after - $early}]
    if {$late + $stage_delay > $capture_insertion_cap} {
      # one buffer too many: take it out again
      $input disconnect
      $input connect $port_net
      odb::dbInst_destroy $chain
      odb::dbNet_destroy $chain_net
      incr stages -1
      estimate_parasitics -placement
      lassign [capture_figures $lane] mean early late gap
      puts [format "cts: %s, %d chain buffers, mean %.1f ps, capture %.1f to %.1f ps, gap %.1f ps (cap reached)" \
        $lane $stages $mean $early $late $gap]
      break
    }
  }
}
global_connect

# new clock buffers in the lane regions join them
join_lane_regions
detailed_placement -max_displacement $legalize_displacement
check_placement -verbose

# constraints again, now against the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $report_dir/4_cts.skew.txt
report_clock_latency > $report_dir/4_cts.latency.txt
step lane_clocks

# setup at SS, hold at both corners
repair_timing -setup -repair_tns $repair_tns_percent -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
join_lane_regions
detailed_placement -max_displacement $legalize_displacement
optimize_mirroring
check_placement -verbose
step repair_timing

global_connect
check_supplies
check_constrained
estimate_parasitics -placement
report_timing_summary 4_cts
save_stage 4_cts
step reports
