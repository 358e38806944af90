# Global placement

source flow/settings.tcl
read_libraries
read_db $build_dir/3_power_grid.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# Synthesis buffered by fanout alone; repair after placement buffers by distance
remove_buffers

global_placement -density $placement_density -timing_driven

write_stage 4_global_place
