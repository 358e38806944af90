# Grade round 1: setup at 6.66 ns and hold at both corners on the routed base

source eco/grade150/grade_common.tcl
set round round1
set round_dir $eco_dir/$round
file mkdir $round_dir
read_routed $::env(ECO_START_ODB)
set block [ord::get_db_block]
set scene [scene_named func_slow]
set base_cells [def_cell_table $::env(ECO_BASE_DEF)]
set before [timing_summary before]
write_timing_report $round_dir/before_paths.rpt
set start_cells [cell_table]
set start_nets [net_table]

# Repairs work on the cells alone, so the fill goes first and comes back after routing
remove_fillers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# The worst paths start at capture_hit of a coarse macro, whose fan-out tree of 1x
# buffers, about four deep with eight loads each, drives the 96 select inputs of the
# macro's read data mux. Every buffer and inverter of the four trees on a path with under
# 0.5 ns of slack takes the 4x size, or the largest that fits where it stands.
row_occupancy
set near_slack 0.5
set tree_resized 0
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc tree_cells {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    lappend found $inst {*}[tree_cells [[output_iterm $inst] getNet]]
  }
  return $found
}
foreach flop [get_cells -hierarchical {u_coarse.u_bank.g_macro*.capture_hit*}] {
  set inst [sta::sta_to_db_inst $flop]
  foreach cell [tree_cells [[output_iterm $inst] getNet]] {
    set pin [get_pins [[output_iterm $cell] getName]]
    regexp {^(.*)_[0-9]+$} [[$cell getMaster] getName] -> family
    if {[get_property $pin slack_max] < $near_slack && [size_in_place $cell ${family}_4] ne ""} {
      incr tree_resized
    }
  }
}
puts "eco: capture_hit trees, $tree_resized cells sized up"

# The read data mux gates (a22oi_1, which has no larger size) and the lane muxes behind
# them drive wires of 60 to 190 fF across the south channel, with slews of 1 to 1.5 ns.
# The base's repair left them, as they met 7.575 ns. Every cell on a path with under
# 0.5 ns of slack whose output slew at the slow corner exceeds 0.5 ns takes a stronger
# size that fits where it stands, or else a 4x buffer at its output. Registers are
# buffered, not sized.
set weak_slew 0.5
set weak {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [is_fill $master] || [regexp {tie|antenna} $master]} continue
  set iterm [output_iterm $inst]
  if {$iterm eq "" || [[$iterm getNet] getSigType] ne "SIGNAL"} continue
  set pin [get_pins [$iterm getName]]
  if {[get_property $pin slack_max] < $near_slack && [get_property $pin slew_max] > $weak_slew} {
    lappend weak $inst
  }
}
set weak_resized 0
set weak_buffered 0
foreach inst $weak {
  set stronger [stronger_cell [[$inst getMaster] getName]]
  if {$stronger ne "" && ![[$inst getMaster] isSequential] && [size_in_place $inst $stronger] ne ""} {
    incr weak_resized
  } else {
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [[[output_iterm $inst] getNet] getName]] \
      -buffer_name drive_buffer -net_name drive_net
    incr weak_buffered
  }
}
puts "eco: [llength $weak] weak drivers, $weak_resized sized up, $weak_buffered buffered"
puts "eco: after the drivers setup_wns [slack_ns [sta::worst_slack_scene $scene max]]"

# Setup at the slow corner by sizing, buffering and swaps of like pins only, as in the
# 137 MHz round. Logic and the clock tree are frozen.
set setup_margin 0.05
repair_timing -setup -setup_margin $setup_margin -sequence {size buffer swap} -skip_last_gasp

# Hold at both corners. On the base one SRAM data input lies under 0.06 ns at the fast
# corner. The router's own option that pads only the ends under the margin, so that the
# round's change goes to setup, comes from the tool settings.
set hold_margin 0.06
set hold_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : ""}]
repair_timing -hold -hold_margin $hold_margin -skip_last_gasp {*}$hold_options

# The stronger drivers also speed some short paths to the lane and delay registers, whose
# hold at the slow corner would fall under the base's. Those ends get a buffer. The
# routed wires read up to 15 ps below the estimate, hence the margin of 20 ps.
pad_hold_to_base 0.02

# Placement of new and resized cells, and the incremental route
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

set out [open $round_dir/summary.txt w]
puts $out "# generated by eco/grade150/$round.tcl"
puts $out $before
puts $out $after
puts $out "round [touched_cells $start_cells]"
puts $out "total [touched_cells $base_cells]"
puts $out "routes $violations antenna $antenna_violations"
set below [hold_below_base $after]
puts $out "hold under the base: [expr {[llength $below] ? [join $below {, }] : {none}}]"
close $out
puts [exec cat $round_dir/summary.txt]
if {[llength $below]} {
  error "hold under the base's figures: [join $below {, }]"
}
