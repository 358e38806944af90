# The busy hold on a product's final routed database: two withdrawn flops beside the
# acknowledge synchroniser, an OR that holds the acknowledge for the ring's busy and request
# logic, and an AND for the first flop, as in the golden netlist. Every existing cell stays
# where it is. The OR and the AND stand beside the acknowledge flop, the flops beside a
# ring-clock leaf buffer with room, and they take the acknowledge flop's reset and scan
# enable and its place in the ring-clock chain, just before it.

source eco/grade150/grade_common.tcl
set ::CORE_PERIOD $::env(BUSY_PERIOD)
set ::CORE_SETUP_UNCERTAINTY $::env(BUSY_UNCERTAINTY)
set report_periods [list $::CORE_PERIOD]
set round_dir $::env(BUSY_OUT)
set eco_dir $round_dir
file mkdir $round_dir
read_routed $::env(BUSY_START_ODB)
set block [ord::get_db_block]
set before [timing_summary before]
set start_cells [cell_table]
set start_nets [net_table]

# The start's worst hold at each corner is the floor. The new flops may come nearer it than
# the flops of the start, as their leaf is the nearest with room and can stand far off.
set ::base_hold {}
foreach name {hold_func_slow hold_func_fast} {
  dict set ::base_hold $name [dict get [lrange $before 1 end] $name]
}

remove_fillers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# A load belongs to the scan path when it is an SCD pin, or a buffer or delay cell whose
# loads all belong to it
proc scan_path_load {iterm} {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [[driver_iterm_of $inst] getNet]
  foreach load [$output getITerms] {
    if {[$load isInputSignal] && ![scan_path_load $load]} {
      return 0
    }
  }
  return 1
}

proc driver_iterm_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

# The acknowledge synchroniser's last flop and the request
set acknowledge [net_named u_ring.acknowledge_sync.sync_out]
set acknowledge_flop [[driver_iterm $acknowledge] getInst]
set request [net_named u_ring.request]
set reset [[$acknowledge_flop findITerm RESET_B] getNet]
set scan_enable [[$acknowledge_flop findITerm SCE] getNet]
set scan_before [[$acknowledge_flop findITerm SCD] getNet]
set flop_name [$acknowledge_flop getName]
set suffix [string range $flop_name [string first {$} $flop_name] end]
puts "eco: acknowledge flop $flop_name, reset [$reset getName], scan enable [$scan_enable getName], scan input [$scan_before getName]"


proc new_cell {master name} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "could not create $name"
  }
  return $inst
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "could not create net $name"
  }
  return $net
}

# Functional loads of the acknowledge move to the held acknowledge
set held [new_net u_ring.acknowledge_held]
set withdraw [new_net u_ring.withdraw]
# Brackets inside a name are escaped, as the database holds the synthesized names; a bare
# bracket reads as a bus bit, and the extracted wires then miss the new flops' pins.
set withdrawn [list [new_net {u_ring.withdrawn\[0\]}] [new_net {u_ring.withdrawn\[1\]}]]
set moved {}
foreach iterm [$acknowledge getITerms] {
  if {![$iterm isInputSignal] || [scan_path_load $iterm]} continue
  lappend moved $iterm
}
if {[llength $moved] == 0} {
  error "the acknowledge has no functional load"
}
foreach iterm $moved {
  $iterm disconnect
  $iterm connect $held
}
puts "eco: [llength $moved] loads of the acknowledge moved to [$held getName]: [join [lmap iterm $moved {$iterm getName}] {, }]"

set held_or [new_cell sg13g2_or3_1 u_ring.acknowledge_held_or]
[$held_or findITerm A] connect $acknowledge
[$held_or findITerm B] connect [lindex $withdrawn 0]
[$held_or findITerm C] connect [lindex $withdrawn 1]
[$held_or findITerm X] connect $held

set withdraw_and [new_cell sg13g2_and2_1 u_ring.withdraw_and]
[$withdraw_and findITerm A] connect $request
[$withdraw_and findITerm B] connect $held
[$withdraw_and findITerm X] connect $withdraw

# The withdrawn flops, scan twins of the golden netlist's flops
set flops {}
foreach index {0 1} source [list $withdraw [lindex $withdrawn 0]] {
  set flop [new_cell sg13g2_sdfrbpq_1 "u_ring.withdrawn\\\[$index\\\]$suffix"]
  [$flop findITerm D] connect $source
  [$flop findITerm Q] connect [lindex $withdrawn $index]
  [$flop findITerm RESET_B] connect $reset
  [$flop findITerm SCE] connect $scan_enable
  lappend flops $flop
}

# Scan order: the acknowledge flop's scan input, withdrawn[0], withdrawn[1], the acknowledge flop
[[lindex $flops 0] findITerm SCD] connect $scan_before
[[lindex $flops 1] findITerm SCD] connect [lindex $withdrawn 0]
[$acknowledge_flop findITerm SCD] disconnect
[$acknowledge_flop findITerm SCD] connect [lindex $withdrawn 1]
puts "eco: ring chain [$scan_before getName] -> [join [lmap flop $flops {$flop getName}] { -> }] -> $flop_name"

# The chains as stitched now, in the lines that the scan flush reads. A chain is followed
# from its scan input through buffers and delay cells to each flop's SCD.
proc next_scan_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    set inst [$iterm getInst]
    if {$depth < 16 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[driver_iterm_of $inst] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  set clock core_clk
  while {[set scd [next_scan_flop $net]] ne ""} {
    incr count
    if {[string match "u_ring.*" [[$scd getInst] getName]]} {
      set clock ring_clk
    }
    set net [[[$scd getInst] findITerm Q] getNet]
  }
  puts "scan chain $chain: $clock, $count flops"
}

# Free sites are searched here, with blockages and fences counted, since the placer alone
# can move a new cell hundreds of um where the south edge is full.
row_occupancy
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_orients {}
foreach row [$block getRows] {
  dict set ::row_orients [[$row getBBox] yMin] [$row getOrient]
}

# Hard placement blockages keep the placer out, so they count as taken
set blocked {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# The free gaps of one row inside a window, as start and end pairs
proc row_gaps {y x0 x1} {
  set taken {}
  foreach cell [dict get $::row_cells $y] {
    if {[lindex $cell 1] > $x0 && [lindex $cell 0] < $x1} {
      lappend taken [lrange $cell 0 1]
    }
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y + $::row_height && $by1 > $y && $bx1 > $x0 && $bx0 < $x1} {
      lappend taken [list $bx0 $bx1]
    }
  }
  set gaps {}
  foreach span [dict get $::row_spans $y] {
    set free [expr {max($x0, [lindex $span 0])}]
    set limit [expr {min($x1, [lindex $span 1])}]
    foreach piece [lsort -integer -index 0 $taken] {
      lassign $piece start stop
      if {$start > $free} {
        lappend gaps [list $free [expr {min($start, $limit)}]]
      }
      set free [expr {max($free, $stop)}]
    }
    if {$limit > $free} {
      lappend gaps [list $free $limit]
    }
  }
  return $gaps
}

# The free site nearest a point for a cell of the given width, as x, y and distance, or
# nothing within reach
proc nearest_site {width anchor_x anchor_y reach} {
  set best ""
  foreach y [dict keys $::row_spans] {
    if {abs($y - $anchor_y) > $reach} continue
    set origin [lindex [lindex [dict get $::row_spans $y] 0] 0]
    foreach gap [row_gaps $y [expr {$anchor_x - $reach}] [expr {$anchor_x + $reach}]] {
      lassign $gap start stop
      set start [expr {$origin + (($start - $origin + $::site_width - 1) / $::site_width) * $::site_width}]
      set last [expr {$origin + (($stop - $width - $origin) / $::site_width) * $::site_width}]
      if {$last < $start} continue
      set x [expr {min(max($anchor_x, $start), $last)}]
      set x [expr {max($origin + (($x - $origin) / $::site_width) * $::site_width, $start)}]
      set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
      if {$best eq "" || $distance < [lindex $best 2]} {
        set best [list $x $y $distance]
      }
    }
  }
  return $best
}

proc place_at {inst site} {
  lassign $site x y
  $inst setOrient [dict get $::row_orients $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::row_cells $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}

# The OR and the AND beside the acknowledge flop
set dbu [$block getDbUnitsPerMicron]
set anchor_box [$acknowledge_flop getBBox]
foreach inst [list $held_or $withdraw_and] {
  set site [nearest_site [[$inst getMaster] getWidth] [$anchor_box xMin] [$anchor_box yMin] [expr {400 * $dbu}]]
  if {$site eq ""} {
    error "no free site for [$inst getName] within 400 um of the acknowledge flop"
  }
  place_at $inst $site
  puts "eco: [$inst getName] placed [format %.1f [expr {double([lindex $site 2]) / $dbu}]] um from the acknowledge flop"
}

# The flops go beside a ring-clock leaf buffer whose leaf has room for two more sinks, since
# a leaf was built with at most eight and a sink far from its buffer slows the whole leaf.
# Of the twelve such leaves nearest the acknowledge flop, the one with free sites nearest
# its buffer is taken.
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene [scene_named func_slow] -digits 4 $pin}
  if {![regexp {\(ring_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no ring clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc sink_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# A leaf must also come within 0.1 ns of the acknowledge flop's and the request flop's
# clock, as the new flops exchange data with both.
set request_flop [[driver_iterm $request] getInst]
set acknowledge_arrival [clock_arrival [get_pins -of_objects [get_cells [$acknowledge_flop getName]] -filter "name == CLK"]]
set request_arrival [clock_arrival [get_pins -of_objects [get_cells [$request_flop getName]] -filter "name == CLK"]]

proc leaf_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return [clock_arrival [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]]
    }
  }
}

set candidates {}
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_ring_clk [$net getName]] || [sink_count $net] > 6} continue
  set arrival [leaf_arrival $net]
  if {abs($arrival - $acknowledge_arrival) > 0.1 || abs($arrival - $request_arrival) > 0.1} continue
  set box [[[driver_iterm $net] getInst] getBBox]
  set gap [expr {abs([$box xMin] - [$anchor_box xMin]) + abs([$box yMin] - [$anchor_box yMin])}]
  lappend candidates [list $net $gap]
}
set candidates [lrange [lsort -integer -index 1 $candidates] 0 11]
if {[llength $candidates] == 0} {
  error "no ring-clock leaf with room for two more sinks"
}

set flop_width [[[lindex $flops 0] getMaster] getWidth]
set clock_leaf ""
foreach candidate $candidates {
  set net [lindex $candidate 0]
  set box [[[driver_iterm $net] getInst] getBBox]
  set sites {}
  set farthest 0
  foreach flop $flops {
    set site [nearest_site $flop_width [$box xMin] [$box yMin] [expr {150 * $dbu}]]
    if {$site eq ""} break
    lassign $site x y distance
    dict lappend ::row_cells $y [list $x [expr {$x + $flop_width}] trial]
    lappend sites $site
    set farthest [expr {max($farthest, $distance)}]
  }
  foreach site $sites {
    lassign $site x y
    dict set ::row_cells $y [lrange [dict get $::row_cells $y] 0 end-1]
  }
  if {[llength $sites] == 2 && ($clock_leaf eq "" || $farthest < $leaf_distance)} {
    set clock_leaf $net
    set leaf_distance $farthest
    set leaf_sites $sites
  }
}
if {$clock_leaf eq ""} {
  error "no free sites within 150 um of the nearest ring-clock leaves with room"
}
foreach flop $flops site $leaf_sites {
  place_at $flop $site
  [$flop findITerm CLK] connect $clock_leaf
}
set new_cells [list $held_or $withdraw_and {*}$flops]
puts "eco: the new flops join [$clock_leaf getName], at most [format %.1f [expr {double($leaf_distance) / $dbu}]] um from its buffer"

puts "eco: the new flops' clock comes [format %.3f [expr {[leaf_arrival $clock_leaf] - $request_arrival}]] ns after the request flop's"

# Placement of the new cells, every existing cell locked, and the incremental route
set max_move 20
set chosen [lmap inst $new_cells {$inst getLocation}]
place_edits $start_cells $max_move
foreach inst $new_cells location $chosen {
  if {[$inst getLocation] ne $location} {
    error "the placer moved [$inst getName] from $location to [$inst getLocation]"
  }
}
unroute_edits $start_cells $start_nets
global_route -end_incremental
lassign [route_edits $round_dir $max_move] violations antenna_violations

# Fill cells alone, as in the start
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

# The ring-clock paths through the new cells, at the slow corner
set scene [scene_named func_slow]
foreach {label through} [list held [get_pins u_ring.acknowledge_held_or/X] withdraw [get_pins u_ring.withdraw_and/X]] {
  report_checks -path_delay max -scenes $scene -through $through -fields {slew cap fanout} -digits 3 \
    > $round_dir/${label}_path.rpt
  set path [find_timing_paths -path_delay max -scenes $scene -through $through]
  puts "eco: path through [get_full_name $through], slack [format %.3f [get_property $path slack]]"
}
set clock_sinks [llength [lmap iterm [$clock_leaf getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]

set out [open $round_dir/summary.txt w]
puts $out "# generated by eco/busy/layout.tcl"
puts $out $before
puts $out $after
puts $out "start [touched_cells $start_cells]"
if {[info exists ::env(BUSY_FROZEN_DEF)]} {
  puts $out "frozen [touched_cells [def_cell_table $::env(BUSY_FROZEN_DEF)]]"
}
puts $out "routes $violations antenna $antenna_violations"
puts $out "clock leaf [$clock_leaf getName] $clock_sinks sinks"
set below [hold_below_base $after]
puts $out "hold under the start: [expr {[llength $below] ? [join $below {, }] : {none}}]"
close $out
puts [exec cat $round_dir/summary.txt]
if {[llength $below]} {
  error "hold under the start's figures: [join $below {, }]"
}
if {$violations > 0 || $antenna_violations > 0} {
  error "$violations route violations and $antenna_violations antenna violations"
}
