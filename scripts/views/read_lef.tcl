source $::env(FLOW_DIR)/open.tcl

set check read_lef
source [file join [file dirname [info script]] readback.tcl]

set lef [input_file VIEW_LEF]
set netlist [input_file VIEW_NETLIST]
set def [input_file FINAL_DEF]
set work [file dirname $::env(EXCERPT)]
file mkdir $work
set findings {}

# expected: the die of the final layout and the ports of the netlist
set channel [open $def]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} continue
  if {[regexp {^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $line -> x0 y0 x1 y1]} break
}
close $channel
if {![info exists x1] || ![info exists def_units]} {
  stop "no DIEAREA in $def"
}
set die_width [expr {($x1 - $x0) / double($def_units)}]
set die_height [expr {($y1 - $y0) / double($def_units)}]

set ports [netlist_ports $netlist]

# the kit and the abstract
read_lef $tech_lef
foreach file $cell_lefs {
  read_lef $file
}
if {[catch {read_lef $lef} message]} {
  finish [list "$lef does not load: $message"]
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  finish [list "$lef holds no macro $design"]
}
set tech [ord::get_db_tech]

# a top with one instance of the abstract
set buses {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set direction [dict get {INPUT input OUTPUT output INOUT inout} [$term getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set declarations {}
set connections {}
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  lappend declarations "  [dict get $directions $name] $range$name;"
  lappend connections "    .$name\($name\)"
}
set top $work/views_top.v
set channel [open $top w]
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $design u_block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design views_top

# placed one row pair in from a die of its own
foreach lib [[ord::get_db] getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set margin [expr {40 * $row_height}]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
place_macro -macro_name u_block -location [list $margin $margin] -orientation R0 -exact
set inst [[ord::get_db_block] findInst u_block]
set box [$inst getBBox]
set left [$box xMin]
set bottom [$box yMin]
set right [$box xMax]
set top_edge [$box yMax]
if {[um $left] != $margin || [um $bottom] != $margin} {
  lappend findings "instance placed at [um $left] [um $bottom], not at $margin $margin"
}

# size
if {abs($width - $die_width) > 1e-6 || abs($height - $die_height) > 1e-6} {
  lappend findings "size $width x $height um, the final layout's die is $die_width x $die_height um"
}

# Pins: the lanes face west, the records east, APB north, and core clock,
# reset and scan south. A horizontal edge takes the vertical pin layer.
set pin_faults {}
set sides {}
set power {}
set supply_shapes {}
set supply_pins {}
set names {}
foreach term [$inst getITerms] {
  set mterm [$term getMTerm]
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    set layers {}
    foreach pin [$mterm getMPins] {
      foreach shape [$pin getGeometry] {
        set layer [[$shape getTechLayer] getName]
        set rectangle [list [expr {$left + [$shape xMin]}] [expr {$bottom + [$shape yMin]}] \
          [expr {$left + [$shape xMax]}] [expr {$bottom + [$shape yMax]}]]
        dict set layers $layer 1
        dict lappend supply_shapes $layer $rectangle
        dict lappend supply_pins $name [list $layer {*}$rectangle]
      }
    }
    lappend power "$name on [join [dict keys $layers] {, }]"
    continue
  }
  lappend names $name
  if {[regexp {^f[ab][01]_} $name]} {
    set side west
  } elseif {[string match rec_* $name]} {
    set side east
  } elseif {[string match apb_* $name]} {
    set side north
  } else {
    set side south
  }
  set layer [expr {$side in {west east} ? $pin_layer_horizontal : $pin_layer_vertical}]
  set shapes {}
  foreach pin [$mterm getMPins] {
    foreach shape [$pin getGeometry] {
      lappend shapes [list [[$shape getTechLayer] getName] [expr {$left + [$shape xMin]}] [expr {$bottom + [$shape yMin]}] \
        [expr {$left + [$shape xMax]}] [expr {$bottom + [$shape yMax]}]]
    }
  }
  if {![llength $shapes]} {
    lappend pin_faults "$name has no shape"
    continue
  }
  set placed 0
  foreach shape $shapes {
    lassign $shape shape_layer x0 y0 x1 y1
    if {$shape_layer ne $layer} continue
    switch $side {
      west { set placed [expr {$placed || $x0 == $left}] }
      east { set placed [expr {$placed || $x1 == $right}] }
      north { set placed [expr {$placed || $y1 == $top_edge}] }
      south { set placed [expr {$placed || $y0 == $bottom}] }
    }
  }
  if {!$placed} {
    lappend pin_faults "$name has no $layer shape on the $side edge"
    continue
  }
  dict incr sides "$side $layer"
}
set absent {}
foreach name [dict keys $ports] {
  if {$name ni $names} {
    lappend absent $name
  }
}
set extra {}
foreach name $names {
  if {![dict exists $ports $name]} {
    lappend extra $name
  }
}
if {[llength $absent]} {
  lappend findings "[llength $absent] ports of the netlist have no pin, first [lindex $absent 0]"
}
if {[llength $extra]} {
  lappend findings "[llength $extra] pins are no port of the netlist, first [lindex $extra 0]"
}
if {[llength $pin_faults]} {
  lappend findings "[llength $pin_faults] pins misplaced, first: [lindex $pin_faults 0]"
}
if {[llength $power] < 2} {
  lappend findings "supply pins: [join $power {, }]"
}

# obstructions by layer, in placed coordinates
set obstructions {}
foreach shape [$master getObstructions] {
  set layer [$shape getTechLayer]
  if {$layer eq "NULL"} continue
  dict lappend obstructions [$layer getName] [list [expr {$left + [$shape xMin]}] [expr {$bottom + [$shape yMin]}] \
    [expr {$left + [$shape xMax]}] [expr {$bottom + [$shape yMax]}]]
}
set stack_bottom [[$tech findRoutingLayer 1] getNumber]
set stack_top [[$tech findLayer [lindex $signal_layers end]] getNumber]
set covered_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getNumber] >= $stack_bottom && [$layer getNumber] <= $stack_top} {
    lappend covered_layers [$layer getName]
  }
}
foreach layer $covered_layers {
  if {![dict exists $obstructions $layer]} {
    lappend findings "no obstruction on $layer"
  }
}

# the part of a box that the union of rectangles covers, in dbu squared
proc covered_area {box rectangles} {
  lassign $box bx0 by0 bx1 by1
  set xs [list $bx0 $bx1]
  set ys [list $by0 $by1]
  set clipped {}
  foreach rectangle $rectangles {
    lassign $rectangle x0 y0 x1 y1
    set x0 [expr {max($x0, $bx0)}]
    set y0 [expr {max($y0, $by0)}]
    set x1 [expr {min($x1, $bx1)}]
    set y1 [expr {min($y1, $by1)}]
    if {$x0 >= $x1 || $y0 >= $y1} continue
    lappend clipped [list $x0 $y0 $x1 $y1]
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach rectangle $clipped {
        lassign $rectangle x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set area [expr {$area + ([lindex $xs $i+1] - $x) * ([lindex $ys $j+1] - $y)}]
          break
        }
      }
    }
  }
  return $area
}

# the keep-out as the floorplan derives it from the die
set core_x0 $core_margin
set core_y0 $core_margin
set keepout_x [expr {$core_x0 + ceil(($width * $keepout_width_fraction - $core_x0) / $site_width) * $site_width}]
set keepout_y [expr {$core_y0 + ceil(($height * $keepout_height_fraction - $core_y0) / $row_height) * $row_height}]
set keepout [list $left $bottom [expr {$left + [dbu $keepout_x]}] [expr {$bottom + [dbu $keepout_y]}]]
set keepout_area [expr {[dbu $keepout_x] * [dbu $keepout_y]}]
set outline [list $left $bottom $right $top_edge]
set rest_area [expr {($right - $left) * ($top_edge - $bottom) - $keepout_area}]

# Over the keep-out, every layer up to the top one that the block blocks inside
# itself must be open and every layer above it obstructed. The rest of the
# outline is obstructed on every layer. The abstract cuts the supply pins out
# of the obstruction on their layer, so there they count as cover.
set open_top [tcl::mathfunc::max {*}[lmap layer $blocked_layers {[$tech findLayer $layer] getNumber}]]
set inside_lines {}
set rest_lines {}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $obstructions $name]} {
    if {$name in $covered_layers} {
      lappend inside_lines "$name none"
      lappend rest_lines "$name none"
    }
    continue
  }
  set rectangles [dict get $obstructions $name]
  if {[dict exists $supply_shapes $name]} {
    lappend rectangles {*}[dict get $supply_shapes $name]
  }
  set inside [covered_area $keepout $rectangles]
  set rest [expr {[covered_area $outline $rectangles] - $inside}]
  set inside_share [expr {100.0 * $inside / $keepout_area}]
  set rest_share [expr {100.0 * $rest / $rest_area}]
  lappend inside_lines [format "%s %.1f%%" $name $inside_share]
  lappend rest_lines [format "%s %.1f%%" $name $rest_share]
  set needed [expr {[$layer getNumber] <= $open_top ? 0 : 100}]
  if {$inside != ($needed ? $keepout_area : 0)} {
    lappend findings [format "%s over the keep-out %.1f%% obstructed, needs %d%%" $name $inside_share $needed]
  }
  if {$rest != $rest_area} {
    lappend findings [format "%s outside the keep-out %.1f%% obstructed, needs 100%%" $name $rest_share]
  }
}

# Each supply net has pin shapes on the top signal layer, and no obstruction on
# that layer lies over any of them, so that the chip's vias from above can land.
set pin_layer [lindex $signal_layers end]

# a supply net's pin rectangles on one layer
proc supply_pin_shapes {net_name layer} {
  global supply_pins
  set shapes {}
  if {[dict exists $supply_pins $net_name]} {
    foreach shape [dict get $supply_pins $net_name] {
      if {[lindex $shape 0] eq $layer} {
        lappend shapes [lrange $shape 1 end]
      }
    }
  }
  return $shapes
}

foreach net_name {VDD VSS} {
  set shapes [supply_pin_shapes $net_name $pin_layer]
  if {![llength $shapes]} {
    lappend findings "$net_name has no pin shape on $pin_layer"
    continue
  }
  set layer_obstructions {}
  if {[dict exists $obstructions $pin_layer]} {
    set layer_obstructions [dict get $obstructions $pin_layer]
  }
  set covered 0
  foreach shape $shapes {
    if {[covered_area $shape $layer_obstructions] > 0} {
      incr covered
    }
  }
  if {$covered} {
    lappend findings "$net_name: $covered of [llength $shapes] pin shapes on $pin_layer lie under the $pin_layer obstruction"
  }
}

# Supplies from above: a chip grid of M8 straps over the instance, joined to
# its M7 pins by a macro grid, must drop vias onto both supply nets. M8 and M9
# take their resistance from the kit's extraction rules, which setRC.tcl lacks.
# No Liberty is read here, so the units are set to those of the kit's
# libraries, and only the layer lines of setRC.tcl are taken, since its wire
# figures need a library.
set_cmd_units -time ps -capacitance fF -resistance kohm -distance um
set channel [open $platform_dir/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[string match "set_layer_rc *" $line]} {
    eval $line
  }
}
close $channel
set_layer_rc -layer M8 -resistance 8.44656E-03
set_layer_rc -layer M9 -resistance 8.89465E-03
add_global_connection -net VDD -inst_pattern {^u_block$} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^u_block$} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
set supply_report {}
utl::teeStringBegin
set grid_error [catch {
  define_pdn_grid -name chip -voltage_domains CORE -pins M8
  add_pdn_stripe -grid chip -layer M8 -width 0.48 -spacing 0.4 -pitch 10.8 -offset 2.0
  define_pdn_grid -name block -voltage_domains CORE -macro -instances u_block
  add_pdn_connect -grid block -layers [list $pin_layer M8]
  pdngen
  set connected {}
  foreach net_name {VDD VSS} {
    dict set connected $net_name [check_power_grid -net $net_name]
  }
} grid_message]
set grid_log [utl::teeStringEnd]
if {$grid_error} {
  regexp -line {^\[ERROR [^]]+\] (.*)$} $grid_log -> grid_message
  lappend findings "supplies from M8: pdngen stops, [string trim $grid_message]"
} else {
  foreach net_name {VDD VSS} {
    set pins [supply_pin_shapes $net_name $pin_layer]
    set vias 0
    set reached {}
    foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[[$via getBottomLayer] getName] ne $pin_layer} continue
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set landed 0
        for {set i 0} {$i < [llength $pins]} {incr i} {
          lassign [lindex $pins $i] px0 py0 px1 py1
          if {$x > $px0 && $x < $px1 && $y > $py0 && $y < $py1} {
            dict set reached $i 1
            set landed 1
          }
        }
        incr vias $landed
      }
    }
    lappend supply_report "$net_name $vias vias on [dict size $reached] of [llength $pins] $pin_layer pin shapes"
    if {!$vias} {
      lappend findings "supplies from M8: no via lands on the $net_name pins on $pin_layer"
    }
    if {![dict get $connected $net_name]} {
      lappend findings "supplies from M8: the $net_name grid of the top is not connected"
    }
  }
}

say "abstract $lef"
say "macro $design, CLASS [$master getType], size $width x $height um (final die $die_width x $die_height um)"
say "placed as u_block in views_top at [um $left] [um $bottom] R0, bounding box [um $left] [um $bottom] [um $right] [um $top_edge]"
say "pins: [llength $names] signal pins for [dict size $ports] netlist ports; [join [lmap {where count} $sides {format "%s %d" $where $count}] {, }]"
say "supply pins: [join $power {; }]"
say "obstructions: [join [lmap layer $covered_layers {format "%s %d" $layer [expr {[dict exists $obstructions $layer] ? [llength [dict get $obstructions $layer]] : 0}]}] {, }] rectangles"
say [format "keep-out 0 0 %.3f %.3f um, obstructed: %s" $keepout_x $keepout_y [join $inside_lines {, }]]
say "rest of the outline, obstructed: [join $rest_lines {, }]"
say "supplies from M8 straps: [expr {$grid_error ? "none, pdngen stopped" : [join $supply_report {, }]}]"
finish $findings
