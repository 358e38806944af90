# Detailed route on the global route's guides

source flow/settings.tcl
source flow/timing_scenes.tcl
set ::clock_tree_built 1
read_timing_setup $build_dir/9_route_global.odb
read_guides $build_dir/9_route_global.guide

# The router refills the rows beside the diodes of its antenna cure, and decap cells
# there would break rule M1.b
set_dont_use {sg13g2_decap_*}
detailed_route -output_drc $build_dir/10_route_detailed_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas]
puts "detailed route: $violations violations, $antenna_violations antenna violations"

write_stage 10_route_detailed
