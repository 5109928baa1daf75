source $::env(FLOW_DIR)/open.tcl

# one corner a session, or the views mix the corners' delays
set corner $::env(VIEW_CORNER)
load_stage $corner $out_dir/6_final.odb
set ::clock_tree_built 1

# Each input's late slew under the ports' driving cell, from a session of its
# own. The model's arcs are single figures taken at the slews that its ports
# have while it is written. With no slew at all, the record outputs came out
# 12.8 ps faster than flat timing, where the driver gives core_clk 107 ps at
# SS (run r10). With both the early and the late slew, lane setup came out up
# to 5.8 ps optimistic, since a ramp at the port is not a driver on the
# port's wire. Late paths take the driver's slew and early paths none. That
# put every judged figure of r10 on the safe side, but not the rec_ready
# setup of r12b at TT and FF (2.6 and 3.5 ps optimistic).
set port_slews $out_dir/6_views_[string tolower $corner]_port_slews.tcl
if {[info exists ::env(VIEW_PORT_SLEWS)]} {
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef $out_dir/6_final.spef
  set channel [open $port_slews.part w]

  # A bus bit goes by its plain name: with escaped brackets get_ports found
  # none, so until run r21 the bus inputs were written without a slew.
  foreach port [all_inputs] {
    foreach edge {rise fall} {
      puts $channel [format "set_input_transition -%s -max %.3f \[get_ports {%s}\]" $edge \
        [get_property $port slew_max_$edge] [get_full_name $port]]
    }
  }
  close $channel
  file rename -force $port_slews.part $port_slews
  exit
}
set ::env(VIEW_PORT_SLEWS) 1
exec openroad -exit -no_init -threads $::env(THREADS) $::env(FLOW_DIR)/views.tcl >@ stdout 2>@ stderr
unset ::env(VIEW_PORT_SLEWS)

# The model would count the ports' driving cell into every arc, and the top
# counts its own driver again, so the constraints are read without it and
# with the slews that it gives. A drive resistance of 0 does not replace a
# driving cell in OpenSTA.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_constraints
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
source $port_slews
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef
set lib_file $out_dir/6_final_[string tolower $corner].lib
write_timing_model -library_name ${design}_[string tolower $corner] $lib_file.part

# The model gives every output arc its longest delay, which hides hold at the
# top (the record outputs were up to 17.7 ps faster than it at SS). A second
# library, read with -min beside the model's -max, holds the same arcs with
# the shortest arrival at each clocked output, measured here at every load of
# the table under write_timing_model's conditions: no derates and no load
# beyond the port's own wire. Its inputs keep the model's checks. Both
# figures cannot go in one library, because OpenSTA keeps only one of two
# timing groups with the same pins and type.
set channel [open $lib_file.part]
set lines [split [read $channel] \n]
close $channel
set early_groups {}
set pin ""
set output 0
set group {}
set index 0
foreach line $lines {
  if {[regexp {^    pin\("(.+)"\) \{$} $line -> pin]} {
    set output 0
  } elseif {[regexp {^    bus\(} $line]} {
    set pin ""
    set output 0
  } elseif {$pin ne "" && [regexp {^      direction : output;$} $line]} {
    set output 1
  } elseif {$pin ne "" && [regexp {^      capacitance : ([0-9.]+);$} $line -> capacitance]} {
    set wire_load($pin) $capacitance
  } elseif {$output && $line eq "      timing() \{"} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      set group_text [join $group \n]
      if {[regexp {related_pin : "(\S+)";\s*timing_type : (rising|falling)_edge;} $group_text -> clock edge]} {
        regexp {index_1\("([^"]+)"\)} $group_text -> loads
        lappend early_groups [list $index $pin $clock $edge [lmap load [split $loads ,] {string trim $load}] $group]
      }
      set group {}
    }
  }
  incr index
}
if {![llength $early_groups]} {
  fail "$lib_file.part has no clocked output arc"
}

unset_timing_derate
set measured {}
foreach load [lsort -real -unique [concat {*}[lmap entry $early_groups {lindex $entry 4}]]] {
  foreach entry $early_groups {
    lassign $entry index pin
    set_load [expr {max(0.0, $load - $wire_load($pin))}] [get_ports $pin]
  }
  foreach entry $early_groups {
    lassign $entry index pin clock edge
    set port_pin [sta::get_port_pin [get_ports $pin]]
    set edge_time [sta::time_sta_ui [[sta::find_clock $clock] time [string map {rising rise falling fall} $edge]]]
    foreach transition {rise fall} {
      set arrival [get_property $port_pin arrival_min_$transition]
      set slew [get_property $port_pin slew_min_$transition]
      if {![string is double -strict $arrival] || ![string is double -strict $slew]} {
        fail "$pin has no early $transition arrival from $clock"
      }
      dict set measured "$pin $load $transition" [list [expr {$arrival - $edge_time}] $slew]
    }
  }
}

# the early library
set replacements {}
foreach entry $early_groups {
  lassign $entry index pin clock edge loads group
  set early {}
  foreach line $group {
    if {[regexp {^\s+(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
      set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
      set slew_table [string match *_transition $table]
    }
    if {[regexp {^(\s+values\(")([^"]+)("\);)$} $line -> head late tail]} {
      set values {}
      foreach load $loads late_value [split $late ,] {
        lassign [dict get $measured "$pin $load $transition"] arrival slew
        if {$slew_table} {
          lappend values [format %.5f $slew]
        } else {
          lappend values [format %.5f [expr {min($arrival, $late_value)}]]
        }
      }
      set line "$head[join $values ,]$tail"
    }
    lappend early $line
  }
  dict set replacements [expr {$index - [llength $group] + 1}] $early
}
set library ${design}_[string tolower $corner]
set text {}
set skip 0
set index 0
foreach line $lines {
  if {$index == 0 && $line ne "library ($library) \{"} {
    fail "$lib_file.part opens with '$line'"
  }
  if {$index == 0} {
    lappend text "library (${library}_early) \{"
  } elseif {[dict exists $replacements $index]} {
    set early [dict get $replacements $index]
    lappend text {*}$early
    set skip [llength $early]
  }
  if {$index > 0 && $skip == 0} {
    lappend text $line
  }
  if {$skip > 0} {
    incr skip -1
  }
  incr index
}
set early_file $out_dir/6_final_[string tolower $corner]_early.lib
set channel [open $early_file.part w]
puts -nonewline $channel [join $text \n]
close $channel
file rename -force $early_file.part $early_file
file rename -force $lib_file.part $lib_file
puts "views: $lib_file and $early_file, [llength $early_groups] early output arcs"
