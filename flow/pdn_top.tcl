# Supply pins on M7 for the chip's grid above the block, at the places of
# release 1.1's abstract (flow/settings/supply_pins.tcl). The straps are built
# with the grid, before placement, so that the routers keep clear of them, and
# each one is then cut to its listed pieces.

# a VDD and VSS stripe pair at each listed VDD strap, joined to M6 below
proc add_supply_pin_stripes {grid} {
  global supply_pin_pieces strap_width_m7 strap_spacing_m7
  set core [[ord::get_db_block] getCoreArea]
  set lefts {}
  foreach piece $supply_pin_pieces {
    if {[lindex $piece 0] eq "VDD"} {
      lappend lefts [lindex $piece 1]
    }
  }
  foreach left [lsort -unique -real $lefts] {
    add_pdn_stripe -grid $grid -layer M7 -width $strap_width_m7 -spacing $strap_spacing_m7 \
      -pitch [expr {[um [$core dx]] + 1.0}] -offset [expr {$left + $strap_width_m7 / 2 - [um [$core xMin]]}] \
      -nets {VDD VSS}
  }

  # The generated V6 arrays take the cut layer's 0.034 um spacing, and the DRC
  # deck asks for 0.045 um between V6 cuts, so the cut pitch is set to 0.078 um.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

proc near {a b} {
  return [expr {abs($a - $b) <= 1}]
}

# each M7 strap cut to its listed pieces, the V6 arrays outside them removed,
# and a supply pin on every piece
proc cut_supply_pin_straps {} {
  global supply_pin_pieces
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set report {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set listed {}
    foreach piece $supply_pin_pieces {
      if {[lindex $piece 0] eq $name} {
        lappend listed [lmap value [lrange $piece 1 4] {dbu $value}]
      }
    }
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
            lappend vias $box
          }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          lappend straps [list $swire $box]
        }
      }
    }

    set pieces {}
    foreach strap $straps {
      lassign $strap swire box
      set found 0
      foreach piece $listed {
        lassign $piece x0 y0 x1 y1
        if {![near $x0 [$box xMin]] || ![near $x1 [$box xMax]]} continue
        if {$y0 < [$box yMin] - 1 || $y1 > [$box yMax] + 1} {
          fail "$name piece at [um $x0] um reaches beyond its strap ([um [$box yMin]] to [um [$box yMax]] um)"
        }
        lappend pieces [list $swire {*}$piece [$box getWireShapeType]]
        incr found
      }
      if {!$found} {
        fail "$name strap at [um [$box xMin]] um has no listed piece"
      }
      odb::dbSBox_destroy $box
    }
    if {[llength $pieces] != [llength $listed]} {
      fail "$name: [llength $pieces] of [llength $listed] listed pieces lie on a built strap"
    }

    set used {}
    set removed 0
    foreach box $vias {
      set inside -1
      for {set i 0} {$i < [llength $pieces]} {incr i} {
        lassign [lindex $pieces $i] swire x0 y0 x1 y1
        if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
          set inside $i
          break
        }
      }
      if {$inside < 0} {
        odb::dbSBox_destroy $box
        incr removed
      } else {
        dict incr used $inside
      }
    }

    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        odb::dbBPin_destroy $pin
      }
    }
    set term [lindex [$net getBTerms] 0]
    if {$term eq ""} {
      set term [odb::dbBTerm_create $net $name]
      $term setSigType [$net getSigType]
      $term setIoType INOUT
    }
    set length 0
    for {set i 0} {$i < [llength $pieces]} {incr i} {
      lassign [lindex $pieces $i] swire x0 y0 x1 y1 type
      if {![dict exists $used $i]} {
        fail "$name piece at [um $x0], [um $y0] um has no V6 array"
      }
      odb::dbSBox_create $swire $m7 $x0 $y0 $x1 $y1 $type
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $m7 $x0 $y0 $x1 $y1
      $pin setPlacementStatus FIRM
      incr length [expr {$y1 - $y0}]
    }
    lappend report "$name [llength $pieces] pieces, [format %.1f [um $length]] um,\
      [expr {[llength $vias] - $removed}] V6 arrays ($removed removed)"
  }
  puts "pdn_top: [join $report {; }]"
}
