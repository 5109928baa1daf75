source $::env(FLOW_DIR)/open.tcl

read_views SS
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints
check_constrained

set block [ord::get_db_block]

# synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
odb::dbDoubleProperty_create $block synth_cell_area_um2 $cell_area

# core less the keep-out for a die height
proc free_core_area {height} {
  global width_over_height core_margin keepout_width_fraction keepout_height_fraction
  set width [expr {$width_over_height * $height}]
  set core [expr {($width - 2 * $core_margin) * ($height - 2 * $core_margin)}]
  set keepout [expr {($width * $keepout_width_fraction - $core_margin) * ($height * $keepout_height_fraction - $core_margin)}]
  return [expr {$core - $keepout}]
}

# outline sized for the utilization, on whole row pairs
foreach lib [[ord::get_db] getLibs] {
  if {[set site_master [$lib findSite $site]] ne "NULL"} break
}
set row_height [um [$site_master getHeight]]
set site_width [um [$site_master getWidth]]
set step [expr {2 * $row_height}]
set height [expr {sqrt(($cell_area + $macro_area) / $utilization / $width_over_height)}]
for {set i 0} {$i < 40} {incr i} {
  set free [free_core_area $height]
  set height [expr {$height * sqrt(($cell_area + $macro_area) / $utilization / $free)}]
}
set height [expr {round($height / $step) * $step}]
set width [expr {$width_over_height * $height}]
puts [format "utilization %.4f of the free core at %.3f x %.3f um" \
  [expr {($cell_area + $macro_area) / [free_core_area $height]}] $width $height]
initialize_floorplan -site $site \
  -die_area [list 0 0 $width $height] \
  -core_area [list $core_margin $core_margin [expr {$width - $core_margin}] [expr {$height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $width $height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# keep-out in the south-west corner, on the placement grid
set keepout_x [expr {$core_x0 + ceil(($width * $keepout_width_fraction - $core_x0) / $site_width) * $site_width}]
set keepout_y [expr {$core_y0 + ceil(($height * $keepout_height_fraction - $core_y0) / $row_height) * $row_height}]
set keepout [list 0 0 $keepout_x $keepout_y]
create_blockage -region $keepout
foreach layer $blocked_layers {
  create_obstruction -region $keepout -layer $layer
}

# Rows stop a little short of the keep-out, so that the rails beside it keep their vias.
set row_x [expr {$keepout_x + $keepout_spacing}]
set row_y [expr {$keepout_y + $keepout_spacing}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $row_y || [um [$box xMin]] >= $row_x} continue
  set name [$row getName]
  set sites [expr {[$row getSiteCount] - round(($row_x - [um [$box xMin]]) / $site_width)}]
  set orient [$row getOrient]
  set origin_y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master [dbu $row_x] $origin_y $orient HORIZONTAL $sites [dbu $site_width]
}

# pins
proc pin_positions {count from to pitch offset} {
  set positions {}
  set spacing [expr {($to - $from) / double($count)}]
  for {set i 0} {$i < $count} {incr i} {
    set position [expr {$from + ($i + 0.5) * $spacing}]
    lappend positions [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
  }
  return $positions
}

# names in order along the edge: west and east from north to south, north and south from west to east
proc place_edge_pins {names edge from to} {
  global width height pin_layer_horizontal pin_layer_vertical

  # Pins sit on the block's routing tracks, whose offsets differ from the
  # technology LEF's. Off-track pins stopped the detailed router (DRT-0206).
  if {$edge in {west east}} {
    set layer [[ord::get_db_tech] findLayer $pin_layer_horizontal]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternY 0] origin count step
    set positions [lreverse [pin_positions [llength $names] $from $to [um $step] [um $origin]]]
  } else {
    set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    lassign [$grid getGridPatternX 0] origin count step
    set positions [pin_positions [llength $names] $from $to [um $step] [um $origin]]
  }
  set thickness [um [$layer getWidth]]
  set length [expr {8 * $thickness}]
  foreach name $names position $positions {
    switch $edge {
      west  { set location [list [expr {$length / 2}] $position]; set size [list $length $thickness] }
      east  { set location [list [expr {$width - $length / 2}] $position]; set size [list $length $thickness] }
      south { set location [list $position [expr {$length / 2}]]; set size [list $thickness $length] }
      north { set location [list $position [expr {$height - $length / 2}]]; set size [list $thickness $length] }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size
  }
}

proc bus {name high low} {
  set bits {}
  for {set i $high} {$i >= $low} {incr i -1} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# pins spread between the die edges less the pin margin
set pin_y0 $pin_margin
set pin_y1 [expr {$height - $pin_margin}]
set pin_x1 [expr {$width - $pin_margin}]

# lanes above the keep-out, fa0 northmost, each clock amid its data
set lane_height [expr {($pin_y1 - $keepout_y) / [llength $lanes]}]
set lane_top $pin_y1
foreach lane $lanes {
  set names [concat [bus ${lane}_data 31 16] ${lane}_clk [bus ${lane}_data 15 0] ${lane}_frame]
  place_edge_pins $names west [expr {$lane_top - $lane_height}] $lane_top
  set lane_top [expr {$lane_top - $lane_height}]
}

set names [concat [bus rec_data 255 128] rec_valid rec_ready [bus rec_mask 3 0] [bus rec_data 127 0]]
place_edge_pins $names east $pin_y0 $pin_y1

set names [concat [bus apb_paddr 11 0] [bus apb_pwdata 31 16] apb_psel apb_penable apb_pwrite apb_clk apb_rst_n \
  apb_pready apb_pslverr [bus apb_pwdata 15 0] [bus apb_prdata 31 0]]
place_edge_pins $names north [expr {$width * $north_pins_from}] [expr {$width * $north_pins_to}]

set names [concat [bus scan_in 12 0] rst_n scan_en core_clk test_mode [bus scan_out 12 0]]
place_edge_pins $names south $keepout_x $pin_x1

set unplaced {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} { set placed 1 }
  }
  if {!$placed} { lappend unplaced [$term getName] }
}
if {[llength $unplaced]} {
  fail "ports without a pin: $unplaced"
}

# Heights from north to south, spread evenly between the core edges on the grid
# and at least a row apart; empty if they do not fit.
proc stack_positions {heights grid} {
  global core_y0 core_y1 row_height
  set bottom [expr {ceil($core_y0 / $grid - 1e-6) * $grid}]
  set top [expr {floor(($core_y1 - [lindex $heights 0]) / $grid + 1e-6) * $grid}]
  set steps [expr {max([llength $heights] - 1, 1)}]
  set positions {}
  for {set i 0} {$i < [llength $heights]} {incr i} {
    set y [expr {$top - $i * ($top - $bottom) / $steps}]
    lappend positions [expr {round($y / $grid) * $grid}]
  }
  for {set i 1} {$i < [llength $heights]} {incr i} {
    if {[lindex $positions $i] + [lindex $heights $i] + $row_height > [lindex $positions $i-1] + 1e-6} {
      return {}
    }
  }
  return $positions
}

# macro columns, stacked from north to south in the order of their patterns
set placed_macros {}
foreach {column patterns left facing} $macro_columns {
  set stack {}
  foreach pattern $patterns {
    set matches {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [regexp -- $pattern [string map {\\ {}} [$inst getName]]]} {
        lappend matches [$inst getName]
      }
    }
    if {![llength $matches]} {
      fail "macro column $column: no macro matches $pattern"
    }
    lappend stack {*}[lsort -dictionary $matches]
  }
  set orient [dict get {west R0 east MY} $facing]
  set x [expr {$core_x0 + round(($width * $left - $core_x0) / $site_width) * $site_width}]
  set heights [lmap name $stack {um [[[$block findInst $name] getMaster] getHeight]}]
  set positions [stack_positions $heights $macro_grid_y]
  if {![llength $positions]} {
    puts "macro column $column: too tall for the track grid, placed on the row grid"
    set positions [stack_positions $heights $row_height]
  }
  if {![llength $positions]} {
    fail "macro column $column does not fit into the core height"
  }
  foreach name $stack y $positions {
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$block findInst $name] setPlacementStatus FIRM
    lappend placed_macros $name
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $placed_macros} {
    fail "macro [$inst getName] is in no column"
  }
}
check_macros

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# scan flops in place of the plain ones
source $::env(FLOW_DIR)/scan.tcl
swap_scan_flops

# Synthesis names only the registers after their unit, so the FIFO read
# multiplexers would fall outside the lane regions and every entry bit would
# cross the region edge. Gates fed only from a lane join its region.
proc join_fanout_cone {group} {
  set members {}
  foreach inst [$group getInsts] {
    dict set members [$inst getName] 1
  }
  set total 0
  while 1 {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[dict exists $members [$inst getName]] || [$master isBlock] || [$master isSequential] || [$inst getGroup] ne "NULL"} continue
      set inputs 0
      set inside 1
      foreach term [$inst getITerms] {
        if {![$term isInputSignal] || [set net [$term getNet]] eq "NULL"} continue
        incr inputs
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
        if {![dict exists $members $driver]} {
          set inside 0
          break
        }
      }
      if {$inside && $inputs} {
        lappend added $inst
      }
    }
    if {![llength $added]} break
    foreach inst $added {
      $group addInst $inst
      dict set members [$inst getName] 1
    }
    incr total [llength $added]
  }
  return $total
}

# lane regions beside their pins
set region_height [expr {($core_y1 - $keepout_y) / [llength $lanes]}]
set lane_top $core_y1
set lane_right [expr {$core_x0 + round(($width * $lane_width_fraction - $core_x0) / $site_width) * $site_width}]
foreach lane $lanes {
  set bottom [expr {$core_y0 + round(($lane_top - $region_height - $core_y0) / $row_height) * $row_height}]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [dbu $core_x0] [dbu $bottom] [dbu $lane_right] [dbu $lane_top]
  set group [odb::dbGroup_create $region lane_$lane]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match "u_lane_${lane}.*" [$inst getName]]} {
      $group addInst $inst
      incr count
    }
  }
  if {!$count} {
    fail "no instance of lane $lane"
  }
  set added [join_fanout_cone $group]
  puts "lane $lane: $count instances and $added from their fanout in [format {%.2f %.2f %.2f %.2f} $core_x0 $bottom $lane_right $lane_top]"
  set lane_top $bottom
}

save_stage 2_1_floorplan
