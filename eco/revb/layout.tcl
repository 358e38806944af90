# Revision B on a released final database: the bilateral and coring boundaries into the
# settings unit are gated with the schedule's advance term, as in the golden netlist.
# Every existing cell stays where it is; the new cells go into free sites beside their
# fan-in, and only the nets whose pins changed are routed again.

source eco/grade150/grade_common.tcl
set ::CORE_PERIOD $::env(REVB_PERIOD)
set report_periods [list $::CORE_PERIOD]
set round_dir $::env(REVB_OUT)
set eco_dir $round_dir
file mkdir $round_dir
read_routed $::env(REVB_START_ODB)
set block [ord::get_db_block]
set base_cells [def_cell_table $::env(REVB_BASE_DEF)]
set before [timing_summary before]
set start_cells [cell_table]
set start_nets [net_table]

# The released revision's hold at the SRAM inputs and at the flops is the floor
set ::base_hold {}
foreach name {macro_hold_func_slow flop_hold_func_slow macro_hold_func_fast flop_hold_func_fast} {
  dict set ::base_hold $name [dict get [lrange $before 1 end] $name]
}

remove_fillers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Advance is the schedule clock gate's enable. The net at the gate pin comes through slew
# buffers from the line scheduler, so the first driver that is no buffer gives the net
# that the new gates tap.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

set schedule_gate [$block findInst u_schedule_clock.schedule_gate.gate_cell]
set advance [[$schedule_gate findITerm GATE] getNet]
while {[regexp {^sg13g2_buf_} [[[[driver_iterm $advance] getInst] getMaster] getName]]} {
  set advance [[[[driver_iterm $advance] getInst] findITerm A] getNet]
}
set advance_driver [[driver_iterm $advance] getInst]
puts "eco: advance is net [$advance getName] from [$advance_driver getName]"

proc place_beside {inst other} {
  set box [$other getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# The advance driver (a22oi_1) already drives two long wires at a slew of 0.85 ns. A 4x
# buffer beside it takes over all its loads, the new gates included, so that the driver
# sees one small load.
set advance_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] u_settings.advance_buffer]
set advance_branch [odb::dbNet_create $block u_settings.advance_branch]
set advance_loads [lmap iterm [$advance getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $advance_loads {
  $iterm disconnect
  $iterm connect $advance_branch
}
[$advance_buffer findITerm A] connect $advance
[$advance_buffer findITerm X] connect $advance_branch
place_beside $advance_buffer $advance_driver

# Each boundary flop's loads move behind an AND with advance; its scan path stays
set boundary_flops {
  coring u_coring.boundary$_DFF_PP0_
  bilateral u_coarse.u_window.u_detail.sample_first$_DFF_PP0_
}
foreach {unit flop_name} $boundary_flops {
  set flop [$block findInst $flop_name]
  set source [[$flop findITerm Q] getNet]
  set loads [lmap iterm [$source getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" ? $iterm : [continue]}
  }]
  if {[llength $loads] != 1} {
    error "$flop_name drives [llength $loads] functional loads, one expected"
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] u_settings.${unit}_advance_and]
  set gated [odb::dbNet_create $block u_settings.${unit}_boundary_advance]
  [$gate findITerm A] connect $source
  [$gate findITerm B] connect $advance_branch
  [$gate findITerm X] connect $gated
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $gated
  }
  place_beside $gate [[lindex $loads 0] getInst]
  puts "eco: $unit boundary [$source getName] gated into [$gated getName] at [[[lindex $loads 0] getInst] getName]"
}

# The new paths, before placement: from the schedule's advance through the settings
# unit's copy logic to the clock gates of the active settings
set scene [scene_named func_slow]
foreach unit {coring bilateral} {
  set through [get_pins u_settings.${unit}_advance_and/B]
  report_checks -path_delay max -scenes $scene -through $through \
    -fields {slew cap fanout} -digits 3 > $round_dir/${unit}_path_placed.rpt
  set path [find_timing_paths -path_delay max -scenes $scene -through $through]
  puts "eco: $unit path through advance, slack [format %.3f [get_property $path slack]] before placement"
}

# Placement of the new cells, every existing cell locked, and the incremental route
set max_move 20
place_edits $start_cells $max_move
unroute_edits $start_cells $start_nets
global_route -end_incremental
lassign [route_edits $round_dir $max_move] violations antenna_violations

# Fill cells alone, as in the base
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and the DEF come first
write_db $round_dir/$design.odb
write_def $round_dir/$design.def
write_verilog $round_dir/$design.v
extract_as_signoff $round_dir/$design.spef
read_corner_parasitics $round_dir/$design.spef
set after [timing_summary after]
write_timing_report $round_dir/after_paths.rpt
foreach unit {coring bilateral} {
  report_checks -path_delay max -scenes $scene -through [get_pins u_settings.${unit}_advance_and/B] \
    -fields {slew cap fanout} -digits 3 > $round_dir/${unit}_path_routed.rpt
}

set out [open $round_dir/summary.txt w]
puts $out "# generated by eco/revb/layout.tcl"
puts $out $before
puts $out $after
puts $out "start [touched_cells $start_cells]"
puts $out "base [touched_cells $base_cells]"
puts $out "routes $violations antenna $antenna_violations"
set below [hold_below_base $after]
puts $out "hold under the released revision: [expr {[llength $below] ? [join $below {, }] : {none}}]"
close $out
puts [exec cat $round_dir/summary.txt]
if {[llength $below]} {
  error "hold under the released revision's figures: [join $below {, }]"
}
