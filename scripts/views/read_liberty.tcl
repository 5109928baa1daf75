set check read_liberty
source [file join [file dirname [info script]] readback.tcl]

set netlist [input_file VIEW_NETLIST]
set chains [input_file VIEW_CHAINS]
set flat [input_file FLAT_PORTS]
set corners {SS TT FF}
set design $::env(DESIGN)
set findings {}
set ports [netlist_ports $netlist]

# A model used in place of the netlist should reproduce its port arcs, so the
# tolerance only covers rounding.
set tolerance 1.0

# chain clocks from the chain description
set chain_clocks {}
set channel [open $chains]
foreach line [split [read $channel] \n] {
  if {[regexp {^(\d+)\s+scan_in\[\d+\]\s+scan_out\[\d+\]\s+(\S+)} $line -> index clock]} {
    dict set chain_clocks $index $clock
  }
}
close $channel
if {![dict size $chain_clocks]} {
  stop "no chain in $chains"
}

# flat figures: corner, group, setup and hold; and the inputs without a load
set channel [open $flat]
set text [read $channel]
close $channel
set flat_figures {}
foreach {-> corner group setup hold} [regexp -all -inline -line {^(SS|TT|FF)\s+(\S+ (?:in|out))\s+(\S+)\s+(\S+)$} $text] {
  dict set flat_figures "$corner $group" [list $setup $hold]
}
if {![regexp -line {^inputs without a load: (.*)$} $text -> unused]} {
  stop "$flat names no inputs without a load"
}
if {[dict size $flat_figures] != 18} {
  stop "$flat holds [dict size $flat_figures] of 18 figures"
}
set flat_arcs {}
foreach {-> corner port transition longest shortest} [regexp -all -inline -line {^arc (SS|TT|FF)\s+(\S+)\s+(rise|fall)\s+(\S+)\s+(\S+)$} $text] {
  dict set flat_arcs "$corner $port $transition" [list $longest $shortest]
}
if {![dict size $flat_arcs]} {
  stop "$flat holds no output arcs"
}

# The models, with the drivers and macros that the functional constraints name.
source $::env(FLOW_DIR)/platform.tcl
define_corners {*}[string tolower $corners]
set models {}
foreach corner $corners {
  set lib [input_file VIEW_LIB_$corner]
  set early_lib [input_file VIEW_LIB_${corner}_EARLY]
  foreach file [concat [list $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib] $macro_libs] {
    read_liberty -corner [string tolower $corner] $file
  }

  # the model for late paths and checks, its early library for early ones
  set new {}
  foreach file [list $lib $early_lib] delay {-max -min} {
    set before [get_libs *]
    sta::redirect_string_begin
    set status [catch {read_liberty -corner [string tolower $corner] $delay $file} message]
    set messages [sta::redirect_string_end]
    set added {}
    foreach library [get_libs *] {
      if {$library ni $before} {
        lappend added $library
      }
    }
    if {$status || [llength $added] != 1} {
      lappend findings "$corner: $file does not load ([string trim "$message $messages"])"
      continue
    }
    if {[[lindex $added 0] find_liberty_cell $design] eq "NULL"} {
      lappend findings "$corner: [[lindex $added 0] name] has no cell $design"
      continue
    }
    lappend new [lindex $added 0]
  }
  if {[llength $new] != 2} {
    continue
  }
  lassign $new late early
  dict set models $corner [list $lib [$late name] [$late find_liberty_cell $design] [$early find_liberty_cell $design]]
}
if {[llength $findings]} {
  finish $findings
}

# arcs: {pin {role from edge}}
proc model_arcs {cell} {
  set arcs {}
  foreach set [$cell timing_arc_sets] {
    if {[$set from] eq "NULL" || [$set to] eq "NULL"} continue
    set role [$set role]
    if {$role eq "Reg Clk to Q"} {
      set role output
    }
    dict set arcs [[$set to] name] [list $role [[$set from] name] [[lindex [$set timing_arcs] 0] from_edge_name]] 1
  }
  return $arcs
}

# Each group lists its ports, the roles that every port with a load needs
# from its clock, and the clock edges that must appear among the group's arcs.
set requirements {}
foreach lane {fa0 fa1 fb0 fb1} {
  lappend requirements "lane $lane" [lsearch -all -inline -regexp [dict keys $ports] "^${lane}_(data\\\[\\d+\\\]|frame)$"] {setup hold} ${lane}_clk {rise fall}
}
lappend requirements "record in" {rec_ready} {setup hold} core_clk rise
lappend requirements "record out" [lsearch -all -inline -regexp [dict keys $ports] {^rec_(valid|mask|data)}] output core_clk rise
lappend requirements "apb in" [lsearch -all -inline -regexp [dict keys $ports] {^apb_p(sel|enable|write|addr|wdata)}] {setup hold} apb_clk rise
lappend requirements "apb out" [lsearch -all -inline -regexp [dict keys $ports] {^apb_p(rdata|ready|slverr)}] output apb_clk rise
lappend requirements "reset core" rst_n setup core_clk rise
lappend requirements "reset apb" apb_rst_n setup apb_clk rise
dict for {index clock} $chain_clocks {
  lappend requirements "scan in" [list "scan_in\[$index\]"] {setup hold} $clock {}
  lappend requirements "scan out" [list "scan_out\[$index\]"] output $clock {}
}

set table {}
dict for {corner model} $models {
  lassign $model lib library cell early_cell
  set arcs [model_arcs $cell]

  # the early library must hold exactly the model's arcs
  set early_arcs [model_arcs $early_cell]
  set same [expr {[lsort [dict keys $arcs]] eq [lsort [dict keys $early_arcs]]}]
  foreach pin [dict keys $arcs] {
    if {$same && [lsort [dict keys [dict get $arcs $pin]]] ne [lsort [dict keys [dict get $early_arcs $pin]]]} {
      set same 0
    }
  }
  if {!$same} {
    lappend findings "$corner: the early library's arcs differ from the model's"
  }

  # ports against the netlist; the supplies have no arcs
  set model_pins {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend model_pins [[$members next] name]
      }
      $members finish
    } else {
      lappend model_pins [$port name]
    }
  }
  $iterator finish
  foreach pin $model_pins {
    if {![dict exists $ports $pin] && ($pin ni {VDD VSS} || [dict exists $arcs $pin])} {
      lappend findings "$corner: the model has a port $pin that the netlist has not"
    }
  }
  foreach pin [dict keys $ports] {
    if {$pin ni $model_pins} {
      lappend findings "$corner: the model has no port $pin"
    }
  }
  foreach pin $unused {
    if {[dict exists $arcs $pin]} {
      lappend findings "$corner: $pin has arcs but no load in the netlist"
    }
  }

  set groups {}
  foreach {group members roles clock edges} $requirements {
    if {![llength $members]} {
      lappend findings "$corner $group: no port in the netlist"
      continue
    }
    set missing {}
    set edges_seen {}
    set present 0
    foreach pin $members {
      if {$pin in $unused} continue
      foreach role $roles {
        set found 0
        if {[dict exists $arcs $pin]} {
          foreach key [dict keys [dict get $arcs $pin]] {
            lassign $key arc_role arc_clock edge
            if {($arc_role eq $role || ($role eq "setup" && $arc_role eq "recovery")) && $arc_clock eq $clock} {
              set found 1
              dict set edges_seen $edge 1
            }
          }
        }
        if {$found} {
          incr present
        } else {
          lappend missing "$pin $role from $clock"
        }
      }
    }
    foreach edge $edges {
      if {![dict exists $edges_seen $edge]} {
        lappend missing "no arc at the $edge edge of $clock"
      }
    }
    if {[llength $missing]} {
      lappend findings "$corner $group: [llength $missing] arcs missing, first [lindex $missing 0]"
    }
    lassign [expr {[dict exists $groups $group] ? [dict get $groups $group] : {0 0}}] port_count arc_count
    dict set groups $group [list [expr {$port_count + [llength $members]}] [expr {$arc_count + $present}]]
  }
  dict set table $corner [list $library $groups]
}
if {[llength $findings]} {
  foreach {corner row} $table {
    say "$corner: [lindex $row 0]"
  }
  finish $findings
}

# the models in a top of their own, against the flat figures
set top [file dirname $::env(EXCERPT)]/views_top.v
file mkdir [file dirname $top]
set buses {}
dict for {name direction} $ports {
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base $bit
    dict set directions $base $direction
  } else {
    dict set buses $name {}
    dict set directions $name $direction
  }
}
set channel [open $top w]
puts $channel "module views_top ([join [dict keys $buses] {, }]);"
dict for {name bits} $buses {
  set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
  puts $channel "  [dict get $directions $name] $range$name;"
}
puts $channel "  $design u_block ([join [lmap name [dict keys $buses] {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $top
link_design views_top
port_constraints

say "models: [join [lmap {corner model} $models {format "%s %s" $corner [lindex $model 0]}] {, }], each with its early library"
say "arcs found, by group and corner (ports, port and role pairs with an arc from the group's clock):"
foreach group [dict keys [lindex [dict get $table SS] 1]] {
  say [format "  %-12s %s" $group [join [lmap corner $corners {format "%s %s" $corner [dict get [lindex [dict get $table $corner] 1] $group]}] ", "]]
}
say "Port arcs in ps beside the flat netlist with its parasitics, both under the functional constraints and their"
say "port drivers: setup and hold at an input, the longest and the shortest delay from the clock edge at an output,"
say "the shortest from the early library. A figure more than $tolerance ps on the optimistic side of the flat one is"
say "a finding."
say [format "%-6s %-14s %9s %9s %6s   %9s %9s %6s" corner group model flat diff model flat diff]
set largest 0.0
foreach row [port_figures $corners] {
  lassign $row corner group setup hold
  lassign [dict get $flat_figures "$corner $group"] flat_setup flat_hold
  set cells {}
  foreach figure {setup hold} model_value [list $setup $hold] flat_value [list $flat_setup $flat_hold] {
    if {![string is double -strict $model_value] || ![string is double -strict $flat_value]} {
      lappend findings "$corner $group: no $figure figure (model $model_value, flat $flat_value)"
      lappend cells $model_value $flat_value -
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    lappend cells $model_value $flat_value [format %.1f $difference]
    set largest [expr {max($largest, abs($difference))}]

    # an output's shortest delay is optimistic when the model's is longer
    set output [string match "* out" $group]
    set optimism [expr {$output && $figure eq "hold" ? $difference : -$difference}]
    if {$optimism > $tolerance} {
      set name [expr {$output ? ($figure eq "hold" ? "shortest delay" : "longest delay") : $figure}]
      lappend findings [format "%s %s %s: model %s ps, flat %s ps, %.1f ps optimistic" $corner $group $name $model_value $flat_value $optimism]
    }
  }
  say [format "%-6s %-14s %9s %9s %6s   %9s %9s %6s" $corner $group {*}$cells]
}
say [format "largest difference of the judged figures %.1f ps" $largest]

# every output arc, late against the longest and early against the shortest
say "Output arcs by port and transition, as margins in ps toward the safe side: the model's delay less the flat"
say "longest, and the flat shortest less the early library's delay. The least of each port group is shown."
say [format "%-6s %-12s %5s %9s %9s" corner ports arcs late early]
set model_arcs [output_arcs $corners]
set summary {}
set arc_counts {}
set optimistic {}
dict for {key flat_pair} $flat_arcs {
  lassign $key corner port transition
  if {![dict exists $model_arcs $key max] || ![dict exists $model_arcs $key min]} {
    lappend findings "$corner $port $transition: the model has no delay to it"
    continue
  }
  lassign $flat_pair flat_late flat_early
  set model_late [dict get $model_arcs $key max]
  set model_early [dict get $model_arcs $key min]
  if {![string is double -strict $flat_late] || ![string is double -strict $flat_early]} {
    lappend findings "$corner $port $transition: no flat figure (longest $flat_late, shortest $flat_early)"
    continue
  }
  set late_margin [expr {$model_late - $flat_late}]
  set early_margin [expr {$flat_early - $model_early}]
  set ports [regsub {\[\d+\]$} $port {}]
  foreach kind {late early} margin [list $late_margin $early_margin] model_value [list $model_late $model_early] \
    flat_value [list $flat_late $flat_early] flat_name {longest shortest} {
    dict incr arc_counts "$corner $ports $kind"
    if {-$margin <= $tolerance} continue
    lassign [expr {[dict exists $optimistic "$corner $ports $kind"] ? [dict get $optimistic "$corner $ports $kind"] : {0 0 {}}}] count worst text
    if {-$margin > $worst} {
      set worst [expr {-$margin}]
      set text [format "%s %s: model %s ps, flat %s %s ps, %.1f ps optimistic" $port $transition $model_value $flat_name $flat_value $worst]
    }
    dict set optimistic "$corner $ports $kind" [list [incr count] $worst $text]
  }
  lassign [expr {[dict exists $summary "$corner $ports"] ? [dict get $summary "$corner $ports"] : [list 0 $late_margin $early_margin]}] count least_late least_early
  dict set summary "$corner $ports" [list [incr count] [expr {min($least_late, $late_margin)}] [expr {min($least_early, $early_margin)}]]
}
dict for {key entry} $optimistic {
  lassign $entry count worst text
  lassign $key corner ports kind
  lappend findings "$corner $ports $kind delay: $count of [dict get $arc_counts $key] arcs optimistic, worst $text"
}
dict for {key model_pair} $model_arcs {
  if {![dict exists $flat_arcs $key]} {
    lappend findings "[join $key]: the model has a delay that flat timing has not"
  }
}
foreach corner $corners {
  foreach key [lsort -dictionary [dict keys $summary "$corner *"]] {
    lassign [dict get $summary $key] count least_late least_early
    say [format "%-6s %-12s %5d %9.1f %9.1f" {*}$key $count $least_late $least_early]
  }
}
finish $findings
