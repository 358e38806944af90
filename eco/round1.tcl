# ECO round 1: setup at 7.30 ns and hold at both corners on the routed base

source eco/eco_common.tcl
set round round1
set round_dir $eco_dir/$round
file mkdir $round_dir
read_routed $::env(ECO_START_ODB)
set block [ord::get_db_block]
set before [timing_summary before]
set start_cells [cell_table]
set start_nets [net_table]

# Repairs work on the cells alone, so the fill goes first and comes back after routing
remove_fillers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Setup at the slow corner by sizing, buffering and swaps of like pins only. Logic is
# frozen, so no cone is rebuilt, and the clock tree is frozen, so the repair's last
# steps, which may move clock buffers, are left out.
set setup_margin 0.05
repair_timing -setup -setup_margin $setup_margin -sequence {size buffer swap} -skip_last_gasp

# Hold at both corners. On sign-off's wires the base reads +0.047 ns at the fast corner,
# at an SRAM input, its thinnest margin. The repair aims at 0.06 ns and also pads the ends
# that meet it, which keeps the round near 1.5% of the base; a margin of 0.1 ns took 3.3%
# and a move of 21 um on the flow's lighter via resistance.
set hold_margin 0.06
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp

# Unchanged cells go back to where they stood and are locked, so that only new and
# resized cells move, by 20 um at most
set restored 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock] || ![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {[[$inst getMaster] getName] ne $master} continue
  if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: $restored unchanged cells put back, [llength $locked] locked"
set max_move 20
detailed_placement -max_displacement $max_move
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed, moved or took another shape are rerouted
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
puts "eco: [dict size $changed_nets] nets to reroute"
global_route -end_incremental

# Detailed route of what the edits left open, then antenna repair until clean
set_dont_use {sg13g2_decap_*}
set diode_cell sg13g2_antennanp
detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] > 0 && $antenna_rounds < 3} {
  global_route -start_incremental
  repair_antennas $diode_cell -ratio_margin 10
  detailed_placement -max_displacement $max_move
  global_route -end_incremental
  detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
  incr antenna_rounds
}
set violations [detailed_route_num_drvs]
set antenna_violations [check_antennas]
puts "eco: detailed route $violations violations, $antenna_violations antenna violations after $antenna_rounds antenna rounds"

# Fill cells alone, as in the base
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and the DEF come first
write_db $round_dir/$design.odb
write_def $round_dir/$design.def
write_verilog $round_dir/$design.v
extract_as_signoff $round_dir/$design.spef
read_corner_parasitics $round_dir/$design.spef
set after [timing_summary after]

# What the round touched, fill aside
set added 0
set removed 0
set resized 0
set moved 0
set largest_move 0.0
set dbu [$block getDbUnitsPerMicron]
set end_cells [cell_table]
dict for {name entry} $end_cells {
  lassign $entry master x y
  if {[is_fill $master]} continue
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] start_master start_x start_y
  if {$master ne $start_master} {
    incr resized
  }
  if {$x != $start_x || $y != $start_y} {
    incr moved
    set largest_move [expr {max($largest_move, hypot($x - $start_x, $y - $start_y) / $dbu)}]
  }
}
set base_cells 0
dict for {name entry} $start_cells {
  if {[is_fill [lindex $entry 0]]} continue
  incr base_cells
  if {![dict exists $end_cells $name]} {
    incr removed
  }
}
set out [open $round_dir/summary.txt w]
puts $out "# generated by eco/$round.tcl"
puts $out $before
puts $out $after
puts $out [format "cells base %d added %d removed %d resized %d moved %d largest_move_um %.2f routes %d antenna %d" \
  $base_cells $added $removed $resized $moved $largest_move $violations $antenna_violations]
close $out
puts [exec cat $round_dir/summary.txt]
