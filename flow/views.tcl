source $::env(FLOW_DIR)/open.tcl

# one corner a session, or the views mix the corners' delays
set corner $::env(VIEW_CORNER)
load_stage $corner $out_dir/6_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $out_dir/6_final.spef

# The model would count the ports' driving cell into every arc, so it is
# written with ideal drivers.
set_drive 0 [all_inputs]
write_timing_model -library_name ${design}_[string tolower $corner] $out_dir/6_final_[string tolower $corner].lib
