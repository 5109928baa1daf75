set check flat_ports
source [file join [file dirname [info script]] readback.tcl]

set netlist [input_file VIEW_NETLIST]
set spef [input_file VIEW_SPEF]
set corners {SS TT FF}

load_flat $corners $netlist
port_constraints
read_parasitics $corners $spef
set bare [unannotated_nets]
if {[llength $bare]} {
  stop "[llength $bare] driven nets have no parasitics, first [lindex $bare 0]"
}

# inputs that reach nothing, so a model has no arc for them
set unused {}
foreach port [all_inputs] {
  set loads 0
  set pins [[sta::get_port_pin $port] connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr loads
    }
  }
  $pins finish
  if {!$loads} {
    lappend unused [get_name $port]
  }
}

say "flat port figures of $netlist with $spef"
say "inputs without a load: [lsort -dictionary $unused]"
say "Arc figures in ps as the timing model defines them: setup and hold at an input, the longest and shortest"
say "delay from the clock edge at an output; functional constraints with their port drivers, no derates."
say [format "%-6s %-14s %10s %10s" corner group setup hold]
foreach row [port_figures $corners] {
  say [format "%-6s %-14s %10s %10s" {*}$row]
}
say "Output arcs in ps, by port and transition: the longest and the shortest delay from the launching clock edge."
dict for {key figures} [output_arcs $corners] {
  set cells [lmap delay {max min} {expr {[dict exists $figures $delay] ? [dict get $figures $delay] : "none"}}]
  say [format "arc %-6s %-16s %-4s %10s %10s" {*}$key {*}$cells]
}
finish {}
