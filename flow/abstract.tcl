# The tool obstructs every layer that the block uses over the whole outline.
# Over the keep-out, the layers that the block obstructs inside itself and
# every layer below them are opened again, so that the chip can place its
# monitor there. V4 and above stay obstructed, because the block's M5 to M7
# straps and wires cross the keep-out. The supply pins are cut out of the
# obstruction on their layer, so that the chip's tools see pin metal there
# and no overlap of pin and obstruction that a checker could read as a short.

# a list of rectangles less one box, as the parts south, north, west and east of it
proc cut_rectangles {rectangles box} {
  lassign $box bx0 by0 bx1 by1
  set pieces {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    if {$x1 <= $bx0 || $bx1 <= $x0 || $y1 <= $by0 || $by1 <= $y0} {
      lappend pieces $rectangle
      continue
    }
    set low [expr {max($y0, $by0)}]
    set high [expr {min($y1, $by1)}]
    foreach piece [list [list $x0 $y0 $x1 $by0] [list $x0 $by1 $x1 $y1] \
                     [list $x0 $low $bx0 $high] [list $bx1 $low $x1 $high]] {
      lassign $piece px0 py0 px1 py1
      if {$px0 < $px1 && $py0 < $py1} {
        lappend pieces $piece
      }
    }
  }
  return $pieces
}

proc write_block_abstract {file} {
  global signal_layers
  set part $file.part
  write_abstract_lef -bloat_occupied_layers $part

  # keep-out from the block's own routing obstructions
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set die [$block getDieArea]
  set keepout {}
  set open_top -1
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
    set corners [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
      [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
    if {$keepout ne "" && $corners ne $keepout} {
      fail "routing obstructions on two boxes, [join $keepout] and [join $corners] dbu"
    }
    set keepout $corners
    set open_top [expr {max($open_top, [$layer getNumber])}]
  }
  if {$keepout eq ""} {
    fail "no routing obstruction in the block marks the keep-out"
  }

  # supply pin shapes by layer
  set supply_pins {}
  foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        dict lappend supply_pins [[$box getTechLayer] getName] [list [expr {[$box xMin] - [$die xMin]}] \
          [expr {[$box yMin] - [$die yMin]}] [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
  }

  # obstructions as the tool wrote them
  set channel [open $part]
  set text [read $channel]
  close $channel
  if {![regexp {^(.*\n)  OBS\n(.*?)\n  END\n(END .*)$} $text -> head body tail]} {
    fail "no OBS section in $part"
  }
  set obstructions {}
  foreach line [split $body \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;$} $line -> name]} continue
    if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$} $line -> x0 y0 x1 y1]} {
      fail "unexpected line in the abstract's obstructions: '$line'"
    }
    dict lappend obstructions $name [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
  }

  # Every layer from M1 to the top signal layer is obstructed, cuts included,
  # even where this database has no shape on it yet.
  set stack_bottom [[$tech findRoutingLayer 1] getNumber]
  set stack_top [[$tech findLayer [lindex $signal_layers end]] getNumber]
  set outline [list 0 0 [$die dx] [$die dy]]
  set lines {}
  set opened {}
  set pin_layers {}
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    set number [$layer getNumber]
    if {[dict exists $obstructions $name]} {
      set rectangles [dict get $obstructions $name]
    } elseif {$number >= $stack_bottom && $number <= $stack_top} {
      set rectangles [list $outline]
    } else {
      continue
    }

    if {$number <= $open_top} {
      set rectangles [cut_rectangles $rectangles $keepout]
      lappend opened $name
    }
    if {[dict exists $supply_pins $name]} {
      foreach pin [dict get $supply_pins $name] {
        set rectangles [cut_rectangles $rectangles $pin]
      }
      lappend pin_layers $name
    }

    if {![llength $rectangles]} continue
    lappend lines "    LAYER $name ;"
    foreach rectangle $rectangles {
      lappend lines "      RECT [join [lmap value $rectangle {um $value}]] ;"
    }
  }
  set channel [open $file w]
  puts -nonewline $channel "$head  OBS\n[join $lines \n]\n  END\n$tail"
  close $channel
  file delete $part
  puts "abstract: keep-out [join [lmap value $keepout {um $value}]] um open on [join $opened {, }],\
    supply pins cut out on [join $pin_layers {, }]"
}
