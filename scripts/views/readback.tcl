set excerpt {}
proc say {line} {
  global excerpt
  lappend excerpt $line
  puts $line
}

# the verdict is the last line of the output and of the excerpt
proc finish {findings} {
  global check excerpt
  if {[llength $findings]} {
    say "FAIL $check: [join $findings {; }]"
  } else {
    say "PASS $check"
  }
  if {[info exists ::env(EXCERPT)] && $::env(EXCERPT) ne ""} {
    file mkdir [file dirname $::env(EXCERPT)]
    set channel [open $::env(EXCERPT) w]
    puts $channel [join $excerpt \n]
    close $channel
  }
  exit [expr {[llength $findings] > 0}]
}

proc stop {message} {
  finish [list "cannot run, $message"]
}

# a stop inside the flow's own procs ends in the verdict too
proc fail {message} {
  stop $message
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  set file $::env($name)
  if {![file isfile $file] || [file size $file] == 0} {
    stop "$name: $file is missing or empty"
  }
  return $file
}

proc short {number} {
  return [format %.1f $number]
}

# flat design in sta: the kit's cells and macros at each corner, the netlist and its parasitics
proc load_flat {corners netlist} {
  global macro_libs
  uplevel #0 {source $::env(FLOW_DIR)/platform.tcl}
  define_corners {*}[string tolower $corners]
  foreach corner $corners {
    foreach lib [concat [cell_libs $corner] $macro_libs] {
      read_liberty -corner [string tolower $corner] $lib
    }
  }
  sta::redirect_string_begin
  read_verilog $netlist
  set linked [link_design $::env(DESIGN)]
  set messages [sta::redirect_string_end]
  if {!$linked} {
    stop "$netlist does not link: [string trim $messages]"
  }
  if {[regexp -line {^.*(?:Warning|Error).*$} $messages warning]} {
    stop "$netlist links with warnings, first '$warning'"
  }
}

proc read_parasitics {corners spef} {
  foreach corner $corners {
    if {[catch {read_spef -corner [string tolower $corner] $spef} message]} {
      stop "$spef unreadable: $message"
    }
  }
}

# driven nets with loads but without parasitics
proc unannotated_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [regexp {^(Found|Report)} $name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      set port [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
      if {![llength $port]} continue
      set pin [sta::get_port_pin $port]
    }
    set loads 0
    set others [$pin connected_pin_iterator]
    while {[$others has_next]} {
      if {[[$others next] is_load]} {
        incr loads
      }
    }
    $others finish
    if {$loads} {
      lappend found $name
    }
  }
  return $found
}

# bit names and directions of the top module's ports
proc netlist_ports {netlist} {
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set ports {}
  foreach {-> direction range high low name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
    if {$range eq ""} {
      dict set ports $name $direction
    } else {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    }
  }
  if {![dict size $ports]} {
    stop "no ports in $netlist"
  }
  return $ports
}

# Arc figures as the timing model defines them: the functional constraints
# with their clocks, port drivers, loads and exceptions, the group ports timed
# from zero at their clock edge, and no derates, since the model holds none.
proc port_constraints {} {
  uplevel #0 {source constraints/func.sdc}
  set_propagated_clock [all_clocks]
  unset_timing_derate
  foreach lane {fa0 fa1 fb0 fb1} {
    set ports [get_ports "${lane}_data* ${lane}_frame"]
    set_input_delay 0 -clock ${lane}_clk $ports
    set_input_delay 0 -clock ${lane}_clk -clock_fall -add_delay $ports
  }
  set_input_delay 0 -clock core_clk [get_ports rec_ready]
  set_output_delay 0 -clock core_clk [get_ports {rec_valid rec_mask* rec_data*}]
}

proc port_groups {} {
  set groups {}
  foreach lane {fa0 fa1 fb0 fb1} {
    dict set groups "$lane in" [list from [get_ports "${lane}_data* ${lane}_frame"]]
  }
  dict set groups "rec_ready in" [list from [get_ports rec_ready]]
  dict set groups "records out" [list to [get_ports {rec_valid rec_mask* rec_data*}]]
  return $groups
}

# For an input, setup is the data delay less the capture clock latency plus
# the flop's setup time, and hold the latency less the data delay plus the
# hold time, the largest over the group. For an output, the longest and the
# shortest delay from the clock edge at its port.
proc port_figures {corners} {
  set figures {}
  foreach corner $corners {
    foreach {group selection} [port_groups] {
      lassign $selection side ports
      set values {}
      foreach delay {max min} {
        set found {}
        foreach end [find_timing_paths -$side $ports -path_delay $delay -corner [string tolower $corner] \
                       -group_path_count 1000000 -endpoint_path_count 2] {
          set start [[lindex [get_property $end points] 0] arrival]
          if {$side eq "from"} {
            set data [expr {[$end data_arrival_time] - $start}]
            set latency [$end target_clk_delay]
            set value [expr {$delay eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          } else {
            # the launching edge, as the path's first tag names it
            set first [lindex [get_property $end points] 0]
            if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$first tag] -> clock mark]} {
              stop "no launching clock in the tag '[$first tag]'"
            }
            set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
            set value [expr {[$end data_arrival_time] - $edge_time}]
            if {$delay eq "min"} {
              set value [expr {-$value}]
            }
          }
          if {$found eq "" || $value > $found} {
            set found $value
          }
        }
        if {$found eq ""} {
          lappend values none
        } else {
          lappend values [format %.1f [expr {($delay eq "min" && $side eq "to" ? -$found : $found) * 1e12}]]
        }
      }
      lappend figures [list $corner $group {*}$values]
    }
  }
  return $figures
}

# The longest and the shortest delay from the launching clock edge to every
# output port, by its transition: {corner port transition} {max min}.
proc output_arcs {corners} {
  set figures {}
  foreach corner $corners {
    foreach transition {rise fall} {
      foreach delay {max min} {
        foreach end [find_timing_paths -${transition}_to [all_outputs] -path_delay $delay -corner [string tolower $corner] \
                       -group_path_count 1000000 -endpoint_path_count 1] {
          set points [get_property $end points]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[lindex $points 0] tag] -> clock mark]} {
            stop "no launching clock in the tag '[[lindex $points 0] tag]'"
          }
          set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
          set port [get_full_name [[lindex $points end] pin]]
          dict set figures "$corner $port $transition" $delay [format %.1f [expr {([$end data_arrival_time] - $edge_time) * 1e12}]]
        }
      }
    }
  }
  return $figures
}
