# Supply pins on M7 for the chip's grid above the block: a VDD and VSS strap
# pair every supply_pin_pitch um across the core, built with the grid before
# placement so that the routers keep clear of them. Every strap is a pin.

# the stripe pairs, each strap centred on an M7 track, joined to M6 below
proc add_supply_pin_stripes {grid} {
  global strap_width_m7 strap_spacing_m7 supply_pin_pitch supply_pin_start
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set centre [dbu [expr {$supply_pin_start + $strap_width_m7 / 2}]]
  set centre [expr {$origin + int(ceil(double($centre - $origin) / $step)) * $step}]
  add_pdn_stripe -grid $grid -layer M7 -width $strap_width_m7 -spacing $strap_spacing_m7 \
    -pitch $supply_pin_pitch -offset [expr {[um $centre] - [um [$core xMin]]}] -nets {VDD VSS}

  # The generated V6 arrays take the cut layer's 0.034 um spacing, and the DRC
  # deck asks for 0.045 um between V6 cuts, so the cut pitch is set to 0.078 um.
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
}

# a supply pin on every M7 strap, and none elsewhere
proc make_supply_pins {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set report {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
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
    set straps 0
    set length 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        set pin [odb::dbBPin_create $term]
        odb::dbBox_create $pin $m7 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $pin setPlacementStatus FIRM
        incr straps
        incr length [expr {[$box yMax] - [$box yMin]}]
      }
    }
    if {$straps == 0} {
      fail "$name has no M7 strap for its supply pins"
    }
    lappend report "$name $straps straps, [format %.1f [um $length]] um"
  }
  puts "pdn_top: supply pins [join $report {; }]"
}
