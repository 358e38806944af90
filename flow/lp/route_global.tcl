# Global route of the clocked placement, antenna diodes and fill, with hold repaired to 0

source flow/settings.tcl
source flow/timing_scenes.tcl
set ::clock_tree_built 1
read_timing_setup $build_dir/8_clock_tree.odb

foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
foreach {layer adjustment box} $routing_region_adjustments {
  set_global_routing_region_adjustment $box -layer $layer -adjustment $adjustment
}

# Without -allow_congestion the route stops where an edge is short of tracks; use over the
# adjusted capacity is counted at the end of the stage
global_route -congestion_report_file $build_dir/9_route_global_congestion.rpt -verbose
estimate_parasitics -global_routing

# Limits and hold again on the routes' wires, which lengthen the scan ports' paths most.
# Hold is repaired to 0 and setup is left alone; the power recovery stage mends what the
# extracted wires move.
set slew_margin 20
set cap_margin 10
global_route -start_incremental
repair_design_scan_free -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Diodes where a long wire meets a gate before the metal above joins the driver
set diode_cell sg13g2_antennanp
global_route -start_incremental
repair_antennas $diode_cell -ratio_margin 10
detailed_placement
global_route -end_incremental
check_antennas

# Fill cells alone, since the decap cells break rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Use over the adjusted capacity, gcell by gcell; the use counts the tracks that the
# adjustments hold back
set grid [[ord::get_db_block] getGCellGrid]
set overflow {}
foreach layer_name [dict keys $routing_layer_adjustments] {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set tracks 0
  for {set column 0} {$column < [llength [$grid getGridX]]} {incr column} {
    for {set row 0} {$row < [llength [$grid getGridY]]} {incr row} {
      set excess [expr {[$grid getUsage $layer $column $row] - [$grid getCapacity $layer $column $row]}]
      if {$excess > 0} {
        incr tracks [expr {int($excess)}]
      }
    }
  }
  lappend overflow "$layer_name $tracks"
}
set overflow_note "global route: [tcl::mathop::+ {*}[lmap entry $overflow {lindex $entry 1}]] tracks over the adjusted capacity ([join $overflow {, }])"
puts $overflow_note

write_guides $build_dir/9_route_global.guide
write_stage 9_route_global
estimate_parasitics -global_routing
write_stage_report 9_route_global [list $overflow_note]
