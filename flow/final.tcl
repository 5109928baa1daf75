source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/abstract.tcl

load_stage SS $out_dir/5_6_eco.odb

set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# hand-off views
write_verilog $out_dir/6_final.v
write_def $out_dir/6_final.def

write_block_abstract $out_dir/6_final.lef

save_stage 6_final

# parasitics from the kit's extraction rules
set ::env(EXTRACT_ODB) $out_dir/6_final.odb
set ::env(EXTRACT_SPEF) $out_dir/6_final.spef
exec openroad -exit -no_init -threads $::env(THREADS) $::env(FLOW_DIR)/extract.tcl >@ stdout 2>@ stderr
step extraction

# stream out through KLayout with the kit's layer map
set cell_gds [lmap vt $vt_names {format "%s/gds/asap7sc7p5t_28_%s_220121a.gds" $platform_dir [dict get $vt_suffix $vt]}]
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/stream.py $platform_dir/KLayout/asap7.lyt $out_dir/6_final.def \
  $out_dir/6_final.gds [join [concat [list $tech_lef] $cell_lefs $macro_lefs] ,] [join $cell_gds ,] >@ stdout 2>@ stderr
step stream
