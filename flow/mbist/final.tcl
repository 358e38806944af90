# Final database after the electrical ECO, then its timing on extracted wires

source flow/settings.tcl
source flow/timing_scenes.tcl
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "[file dirname $build_dir]/final"}]
file mkdir $final_dir
set ::clock_tree_built 1
read_timing_setup $build_dir/12_electrical_eco.odb

# The router's antenna cure adds diodes after the global connections were made
global_connect
check_placement -verbose

# Rule M1.b fails beside decap cells, so the rows hold plain fill alone
set decaps [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {[$inst getMaster] getName}] sg13g2_decap_*]
if {[llength $decaps] > 0} {
  error "final: [llength $decaps] decap cells in the rows"
}

# Extraction drops the router's patches, so the database and the DEF come first
write_db $final_dir/$design.odb
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_corner_parasitics $build_dir/final.spef
write_stage_report final
