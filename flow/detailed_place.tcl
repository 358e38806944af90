# Repair of fanout, detailed placement and tie cells

source flow/settings.tcl
read_libraries
read_db $build_dir/5_scan_stitch.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers
set_dont_use $dont_use_cells

# A buffer at every port that switches, scan ports included
buffer_ports

# High-fanout nets such as scan_en and the resets get buffer trees
estimate_parasitics -placement
repair_design
detailed_placement

# Each tie cell serves up to eight nearby pins, grouped where the cells now stand
source flow/tie_cells.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage 6_detailed_place
