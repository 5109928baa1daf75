# Supply pins on M7 for the chip's grid above the block.
#
# The chip feeds the block from its M8 straps, so the block's supply pins must
# lie on M7, its top routing layer, with nothing of the block above them. The
# power grid stage ends on M6, and the block routes signals on M7 (about 3% of
# its tracks), so the pins are made on the routed database: a VDD and VSS pair
# of M7 straps about every $top_strap_pitch um, each placed on the M7 tracks
# near its nominal place where the fewest signal wires lie, cut around the
# signal wires that remain in its column, and joined by V6 arrays to the M6
# straps that each piece crosses. No signal wire or cell moves.
#
# Straps built by the power grid stage and routed around were tried first
# (run records t14): the placer and the global router then lost the M7 tracks
# over the queue and record FIFO columns, and global route ended tens to
# hundreds of ps worse than without the straps.

# signal shapes on a layer, vias with a cut just below it included, as
# rectangles in dbu
proc signal_shapes_on {layer_name} {
  set rectangles {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          if {[[$via getTopLayer] getName] ne $layer_name && [[$via getBottomLayer] getName] ne $layer_name} continue
        } elseif {[[$shape getTechLayer] getName] ne $layer_name} {
          continue
        }
        lappend rectangles [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $rectangles
}

# the parts of the span low to high that no blocked interval covers and that are
# at least min_length long
proc free_intervals {low high blocked min_length} {
  set free {}
  set start $low
  foreach interval [lsort -integer -index 0 $blocked] {
    lassign $interval a b
    if {$a > $start} {
      lappend free [list $start [expr {min($a, $high)}]]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return [lmap interval $free {
    if {[lindex $interval 1] - [lindex $interval 0] < $min_length} continue
    set interval
  }]
}

# y intervals of the column x0 to x1 that signal shapes block, with a clearance
proc blocked_intervals {shapes x0 x1 clearance} {
  set blocked {}
  foreach shape $shapes {
    lassign $shape sx0 sy0 sx1 sy1
    if {$sx1 + $clearance <= $x0 || $sx0 - $clearance >= $x1} continue
    lappend blocked [list [expr {$sy0 - $clearance}] [expr {$sy1 + $clearance}]]
  }
  return $blocked
}

proc add_supply_pin_straps {} {
  global strap_width_m7 strap_spacing_m7 top_strap_pitch top_strap_offset top_strap_search \
    top_strap_clearance top_strap_min_piece
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set core [$block getCoreArea]
  set width [dbu $strap_width_m7]
  set pair [expr {2 * $width + [dbu $strap_spacing_m7]}]
  set clearance [dbu $top_strap_clearance]
  set min_piece [dbu $top_strap_min_piece]
  # the block's vertical M7 tracks
  set tracks [[$block findTrackGrid $m7] getGridX]
  set track_offset [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set y_low [$core yMin]
  set y_high [$core yMax]

  set shapes [signal_shapes_on M7]
  puts "pdn_top: [llength $shapes] signal shapes on M7"

  # each pair's left edge: on the nominal pitch from the core's west edge, then
  # moved by whole M7 tracks, within the search range, to where most of its
  # column is free of signal shapes
  set pairs {}
  set steps [expr {int([dbu $top_strap_search] / $track_pitch)}]
  set nominal [expr {[$core xMin] + [dbu $top_strap_offset] + $width / 2}]
  while {$nominal + $pair <= [$core xMax]} {
    # the VDD strap's centre on the M7 track nearest to the nominal place
    set centre [expr {$track_offset + round(double($nominal - $track_offset) / $track_pitch) * $track_pitch}]
    set best {}
    for {set step -$steps} {$step <= $steps} {incr step} {
      set left [expr {$centre + $step * $track_pitch - $width / 2}]
      if {$left < [$core xMin] || $left + $pair > [$core xMax]} continue
      set blocked [blocked_intervals $shapes $left [expr {$left + $pair}] $clearance]
      set kept 0
      foreach interval [free_intervals $y_low $y_high $blocked $min_piece] {
        incr kept [expr {[lindex $interval 1] - [lindex $interval 0]}]
      }
      set score [list $kept [expr {-abs($step)}]]
      if {$best eq "" || [lindex $score 0] > [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] > [lindex $best 1])} {
        set best [list {*}$score $left]
      }
    }
    lappend pairs [lindex $best 2]
    set nominal [expr {$nominal + [dbu $top_strap_pitch]}]
  }

  # straps on the chosen places, through pdngen so that the V6 arrays follow
  # the kit's via rules
  foreach name {VDD VSS} {
    foreach term [[$block findNet $name] getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
  }
  set_voltage_domain -name CORE -power VDD -ground VSS
  define_pdn_grid -name pins -voltage_domains CORE
  foreach left $pairs {
    add_pdn_stripe -grid pins -layer M7 -width $strap_width_m7 -spacing $strap_spacing_m7 \
      -pitch [expr {[um [$core dx]] + 1.0}] -offset [um [expr {$left + $width / 2 - [$core xMin]}]] -nets {VDD VSS}
  }
  # The generated V6 arrays take the cut layer's 0.034 um spacing, and the DRC
  # deck asks for 0.045 um between V6 cuts, so the cut pitch is set to 0.078 um.
  add_pdn_connect -grid pins -layers {M6 M7} -cut_pitch 0.078
  pdngen

  # each strap cut around the signal shapes in its column; pieces without a
  # V6 array and the arrays outside every piece are removed
  set report {}
  set built {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set pieces {}
    set vias {}
    set straps {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          if {[[$via getTopLayer] getName] eq "M7"} {
            lappend vias [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list $swire $box]
        }
      }
    }
    foreach strap $straps {
      lassign $strap swire box
      set x0 [$box xMin]
      if {$name eq "VDD"} {
        lappend built $x0
      }
      set x1 [$box xMax]
      set blocked [blocked_intervals $shapes $x0 $x1 $clearance]
      set free [free_intervals [$box yMin] [$box yMax] $blocked $min_piece]
      set type [$box getWireShapeType]
      odb::dbSBox_destroy $box
      foreach interval $free {
        lassign $interval y0 y1
        lappend pieces [list $swire $x0 $y0 $x1 $y1 $type]
      }
    }
    set kept_vias 0
    set removed_vias 0
    set used {}
    foreach via $vias {
      lassign $via box vx0 vy0 vx1 vy1
      set inside -1
      for {set i 0} {$i < [llength $pieces]} {incr i} {
        lassign [lindex $pieces $i] swire x0 y0 x1 y1
        if {$vx0 >= $x0 && $vx1 <= $x1 && $vy0 >= $y0 && $vy1 <= $y1} {
          set inside $i
          break
        }
      }
      if {$inside < 0} {
        odb::dbSBox_destroy $box
        incr removed_vias
      } else {
        dict set used $inside 1
        incr kept_vias
      }
    }
    set term [lindex [$net getBTerms] 0]
    if {$term eq ""} {
      set term [odb::dbBTerm_create $net $name]
      $term setSigType [$net getSigType]
      $term setIoType INOUT
    }
    set length 0
    set count 0
    for {set i 0} {$i < [llength $pieces]} {incr i} {
      if {![dict exists $used $i]} continue
      lassign [lindex $pieces $i] swire x0 y0 x1 y1 type
      odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 $type
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $m7 $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      incr length [expr {$y1 - $y0}]
      incr count
    }
    if {!$count} {
      fail "no M7 supply pin left for $name"
    }
    lappend report "$name $count pieces, [format %.1f [um $length]] um, $kept_vias V6 arrays ($removed_vias removed)"
  }
  if {[lsort -integer $built] ne [lsort -integer $pairs]} {
    fail "VDD straps built at [join [lmap left [lsort -integer $built] {um $left}] {, }] um, chosen at\
      [join [lmap left $pairs {um $left}] {, }] um"
  }
  puts "pdn_top: pairs chosen at [join [lmap left $pairs {format %.3f [um $left]}] {, }] um,\
    VDD straps built at [join [lsort -real [lmap left $built {format %.3f [um $left]}]] {, }] um"
  puts "pdn_top: [join $report {; }]"
  foreach name {VDD VSS} {
    if {![check_power_grid -net $name]} {
      fail "the $name grid is not connected after the M7 straps"
    }
  }
}
