# Electrical ECO on the routed database: the nets that break a slew or capacitance limit on
# the wires as sign-off extracts them are buffered, and the changed nets are routed again.
# Power recovery's reroute can send a long net around a full gap on Metal5, which only the
# extracted wires show.

source flow/settings.tcl
set ::env(ECO_DIR) $build_dir/electrical_eco
source eco/eco_common.tcl
read_routed $build_dir/11_power_recovery.odb
set block [ord::get_db_block]

set before [timing_summary before]
report_check_types -max_slew -max_capacitance -violators
set start_cells [cell_table]
set start_nets [net_table]

# Repair on the extracted wires; buffers go in at placement and are legalised below
remove_fillers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set slew_margin 10
set cap_margin 10
repair_design_scan_free -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
repair_timing -hold

# Unchanged cells stay where they stood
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
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_cells $name]} {
    lassign [dict get $start_cells $name] master x y
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} continue
  } elseif {[is_fill [[$inst getMaster] getName]]} {
    continue
  }
  dict set changed_cells $name 1
}
set changed_nets {}
dict for {name pins} [net_table] {
  set changed [expr {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins}]
  foreach pin $pins {
    if {[dict exists $changed_cells [lindex [split $pin /] 0]]} {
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
puts "electrical eco: [dict size $changed_cells] cells added, changed or moved, [dict size $changed_nets] nets to route again"
global_route -end_incremental

set_dont_use {sg13g2_decap_*}
set diode_cell sg13g2_antennanp
detailed_route -output_drc $build_dir/12_electrical_eco_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 10
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc $build_dir/12_electrical_eco_drc.rpt -verbose 1
  incr antenna_rounds
}
puts "detailed route: [detailed_route_num_drvs] violations, [check_antennas] antenna violations"

set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

write_stage 12_electrical_eco
extract_as_signoff $build_dir/electrical_eco/12_electrical_eco.spef
read_corner_parasitics $build_dir/electrical_eco/12_electrical_eco.spef
set after [timing_summary after]
report_check_types -max_slew -max_capacitance -violators
puts "electrical eco: $before"
puts "electrical eco: $after"
write_stage_report 12_electrical_eco
