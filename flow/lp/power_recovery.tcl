# Power recovery on the routed database: cells on paths with slack are sized down and
# buffers that timing does not need come out, keeping setup at +0.05 ns or more on the
# wires as sign-off extracts them; hold is mended to 0 on the same wires, and the changed
# nets are routed again.

source flow/settings.tcl
set ::env(ECO_DIR) $build_dir/power_recovery
source eco/eco_common.tcl
read_routed $build_dir/10_route_detailed.odb
set block [ord::get_db_block]

proc cell_area {} {
  set area 0
  set cells 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_fill [$master getName]]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    incr cells
  }
  set dbu [$::block getDbUnitsPerMicron]
  format "%d cells, %.0f um2" $cells [expr {double($area) / $dbu / $dbu}]
}

set before [timing_summary before]
puts "power recovery: before [cell_area]"
set start_cells [cell_table]
set start_nets [net_table]

remove_fillers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set recovery_margin 0.05
repair_timing -recover_power 100 -setup_margin $recovery_margin
repair_timing -setup
repair_timing -hold
puts "power recovery: after repair [cell_area]"

# Unchanged cells stay where they stood, so that only resized and new cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} continue
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved are routed again
set moved_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y]} {
    dict set moved_cells $name 1
  }
}
set changed_nets {}
dict for {name pins} [net_table] {
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $moved_cells [lindex [split $pin /] 0]]} {
      set changed 1
    }
  }
  if {$changed} {
    dict set changed_nets $name [$block findNet $name]
  }
}
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "power recovery: [dict size $moved_cells] cells changed or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental

set_dont_use {sg13g2_decap_*}
set diode_cell sg13g2_antennanp
detailed_route -output_drc $build_dir/11_power_recovery_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/11_power_recovery_drc.rpt -verbose 1
  incr antenna_rounds
}
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas]
puts "detailed route: $violations violations, $antenna_violations antenna violations"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 11_power_recovery
extract_as_signoff $build_dir/power_recovery/11_power_recovery.spef
read_corner_parasitics $build_dir/power_recovery/11_power_recovery.spef
set after [timing_summary after]
puts "power recovery: $before"
puts "power recovery: $after"
write_stage_report 11_power_recovery
