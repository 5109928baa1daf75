yosys -import
foreach file [lsort [glob $::env(FLOW_DIR)/settings/*.tcl]] {
  source $file
}
set design $::env(DESIGN)
source $::env(FLOW_DIR)/platform.tcl

set out_dir $::env(OUT_DIR)
set report_dir $::env(REPORT_DIR)
set libs [cell_libs SS]

# libraries and black boxes
foreach lib $libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}
foreach lib $macro_libs {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# the behavioural clock gate is replaced by the library's gate
foreach file $::env(RTL_FILES) {
  read_verilog -defer -sv $file
}
read_verilog -defer $::env(FLOW_DIR)/mcl_icg_cell.v
hierarchy -check -top $design

# generic synthesis, flat
synth -top $design -flatten -noabc -extra-map +/choices/kogge-stone.v
opt_clean -purge

# register names on the flops
splitnets
yosys rename -wire
opt -purge

# flops
set dont_use_args {}
foreach cell $map_dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty [lsearch -inline $libs *SEQ_RVT_SS*] {*}$dont_use_args
opt

# Logic mapped for delay in RVT and LVT. The mapper's own script recovers area
# wherever its timing shows slack, and it cannot see the 240 ps read of the
# macros, so it turned the adders behind them into ripple chains. The classic
# mapper keeps them fast.
setundef -zero
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
foreach cell $map_dont_use_vt {
  lappend dont_use_args -dont_use $cell
}
abc -script $::env(FLOW_DIR)/abc.script -D $clock_period_ps -constr $constraint_file {*}$liberty_args {*}$dont_use_args

# netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf $buffer_cell A Y
opt_clean -purge
check -assert -mapped

# reports
tee -q -o $report_dir/synth_check.txt check
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -q -o $report_dir/synth_stat.txt stat {*}$liberty_args
tee -q -o $report_dir/synth_stat.json stat -json {*}$liberty_args

# cells and area by threshold flavour, macros apart
package require json
set channel [open $report_dir/synth_stat.json]
set stat [dict get [json::json2dict [read $channel]] design]
close $channel
set totals {flops 0}
foreach group [concat $vt_names macro] {
  dict set totals $group,cells 0
  dict set totals $group,area 0.0
}
foreach {type count} [dict get $stat num_cells_by_type] {
  set area [expr {$count * [rtlil::get_attr -mod -string $type area]}]
  if {[lsearch $macro_names $type] >= 0} {
    set group macro
  } elseif {[regexp {_(R|L|SL)$} $type -> suffix]} {
    set group [dict get {R RVT L LVT SL SLVT} $suffix]
  } else {
    error "cell $type has no threshold flavour"
  }
  dict incr totals $group,cells $count
  dict set totals $group,area [expr {[dict get $totals $group,area] + $area}]
  if {[regexp {^(DFF|SDF)} $type]} {
    dict incr totals flops $count
  }
}
set cells 0
set area 0
foreach vt $vt_names {
  incr cells [dict get $totals $vt,cells]
  set area [expr {$area + [dict get $totals $vt,area]}]
}
set channel [open $report_dir/synth_area.txt w]
puts $channel [format "%-12s %8s %7s %10s" group cells share area_um2]
foreach vt $vt_names {
  set count [dict get $totals $vt,cells]
  puts $channel [format "%-12s %8d %6.1f%% %10.1f" $vt $count [expr {100.0 * $count / $cells}] [dict get $totals $vt,area]]
}
puts $channel [format "%-12s %8d %7s %10.1f" standard $cells "" $area]
puts $channel [format "%-12s %8d" flops [dict get $totals flops]]
puts $channel [format "%-12s %8d %7s %10.1f" macros [dict get $totals macro,cells] "" [dict get $totals macro,area]]
close $channel

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
