# Spare cells, made after global placement and before the scan chains are
# stitched. Groups go to the regions of every unit, more where a unit holds
# more flops, and more again wherever a row lies too far from any group. The
# gates keep dont_touch, with their inputs on the group's tie cell. The flops
# stay free, because the tree builder stops on a dont_touch sink, and take the
# chain of their clock when the chains are stitched.

proc unit_of {name} {
  set first [lindex [split $name .] 0]
  return [expr {$first eq $name ? "top" : $first}]
}

# Cells split into count parts by equal halves along the longer side, and the
# cell nearest each part's median taken
proc spread_points {points count} {
  if {$count <= 1 || [llength $points] <= 1} {
    set xs [lsort -real [lmap point $points {lindex $point 0}]]
    set ys [lsort -real [lmap point $points {lindex $point 1}]]
    set middle [expr {[llength $points] / 2}]
    set x [lindex $xs $middle]
    set y [lindex $ys $middle]
    set best ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance {*}$point]
      }
    }
    return [list [lrange $best 1 2]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $points]
  set first [expr {$count / 2}]
  set cut [expr {[llength $sorted] * $first / $count}]
  return [concat [spread_points [lrange $sorted 0 $cut-1] $first] \
    [spread_points [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# points along the middle of every row, one a site group apart
proc row_points {pitch} {
  set points {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    for {set x [expr {[um [$box xMin]] + $pitch / 2}]} {$x < [um [$box xMax]]} {set x [expr {$x + $pitch}]} {
      lappend points [list $x $y]
    }
  }
  return $points
}

proc create_spare_group {index unit x y} {
  global spare_group spare_tie spare_clock
  set db [ord::get_db]
  set block [ord::get_db_block]
  set clock_port $spare_clock
  if {[regexp {^u_lane_(f[ab][01])$} $unit -> lane]} {
    set clock_port ${lane}_clk
  }
  set clock [[$block findBTerm $clock_port] getNet]
  set enable [$block findNet scan_en]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${index}_tie]
  set tie_net [odb::dbNet_create $block spare_${index}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set insts [list $tie]
  foreach {kind cell count} $spare_group {
    for {set i 0} {$i < $count} {incr i} {
      set name spare_${index}_${kind}_$i
      set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
      foreach term [$inst getITerms] {
        if {![$term isInputSignal]} continue
        switch [[$term getMTerm] getName] {
          CLK { $term connect $clock }
          SE { $term connect $enable }
          SI {}
          default { $term connect $tie_net }
        }
      }
      lappend insts $inst
    }
  }
  # global_connect passes over dont_touch cells, so their supplies are joined here
  foreach inst $insts {
    foreach term [$inst getITerms] {
      switch [[$term getMTerm] getSigType] {
        POWER { $term connect [$block findNet VDD] }
        GROUND { $term connect [$block findNet VSS] }
      }
    }
    if {![string match SDF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
  $tie_net setDoNotTouch 1

  # side by side about the group's place; the legalizer finds them sites
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set left [expr {[dbu $x] - $width / 2}]
  foreach inst $insts {
    $inst setLocation $left [dbu $y]
    $inst setPlacementStatus PLACED
    incr left [[$inst getMaster] getWidth]
  }
  return [list $index $unit $x $y]
}

proc add_spare_cells {} {
  global spare_flops_per_group spare_placement_distance keepout_width_fraction keepout_height_fraction
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set keepout_x [expr {[um [$die dx]] * $keepout_width_fraction}]
  set keepout_y [expr {[um [$die dy]] * $keepout_height_fraction}]

  # placed cells and flops of each unit, outside the keep-out
  set cells {}
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {$x < $keepout_x && $y < $keepout_y} continue
    set unit [unit_of [$inst getName]]
    dict lappend cells $unit [list $x $y]
    if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
      dict incr flops $unit
    }
  }

  set groups {}
  foreach unit [lsort [dict keys $cells]] {
    set count [expr {max(1, int(ceil([expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}] / double($spare_flops_per_group))))}]
    foreach point [spread_points [dict get $cells $unit] $count] {
      lappend groups [list $unit {*}$point]
    }
  }
  set by_unit [llength $groups]

  # farthest row point first, until every one is near a group
  set points [row_points 1.08]
  set nearest [lrepeat [llength $points] 1e9]
  set added 0
  while {1} {
    set far -1
    set far_distance 0.0
    for {set i 0} {$i < [llength $points]} {incr i} {
      lassign [lindex $points $i] px py
      set distance [lindex $nearest $i]
      foreach group [lrange $groups end-[expr {$added == 0 ? [llength $groups] - 1 : 0}] end] {
        lassign $group unit gx gy
        set distance [expr {min($distance, hypot($px - $gx, $py - $gy))}]
      }
      lset nearest $i $distance
      if {$distance > $far_distance} {
        set far_distance $distance
        set far $i
      }
    }
    if {$far_distance <= $spare_placement_distance} break
    lappend groups [list fill {*}[lindex $points $far]]
    incr added
  }

  set index 0
  set report {}
  foreach group $groups {
    lassign $group unit x y
    lappend report [create_spare_group $index $unit $x $y]
    incr index
  }
  puts [format "spares: %d groups, %d by unit flops and %d for distance, farthest row point %.1f um" \
    [llength $groups] $by_unit $added $far_distance]
  return $report
}
