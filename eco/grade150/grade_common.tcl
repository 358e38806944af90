# Shared steps of the 150 MHz grade's rounds and reports. The 137 MHz revision's own
# steps are read as they are and the core period is set to the grade's.

source eco/eco_common.tcl

set ::CORE_PERIOD 6.66
set ::CORE_SETUP_UNCERTAINTY 0.227
set report_periods {6.66}

# Kinds of timing endpoint, by pin name: the SRAM's address, data, mask and control
# inputs, the flops and the output ports
proc endpoint_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [$pin instance]
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock]} {
    return flop
  }
  set port [get_name [$pin port]]
  switch -glob -- $port {
    A_ADDR* {return sram_address}
    A_DIN* {return sram_data}
    A_BM* {return sram_mask}
    default {return sram_control}
  }
}

# Endpoints with their worst slack of one kind of check in one scene, under a bound
proc endpoints_under {delay scene bound} {
  set found {}
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $bound \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set pin [get_property $path endpoint]
    lappend found [list [get_full_name $pin] [endpoint_kind $pin] [get_property $path slack]]
  }
  return $found
}

# Hold of the frozen base on sign-off's wires. No round may end below these, at the SRAM
# inputs or at the flops, at either corner.
set base_hold {
  macro_hold_func_slow 0.126 flop_hold_func_slow 0.235
  macro_hold_func_fast 0.047 flop_hold_func_fast 0.064
}

proc hold_below_base {summary} {
  set below {}
  set figures [lrange $summary 1 end]
  dict for {name floor} $::base_hold {
    if {[dict get $figures $name] < $floor} {
      lappend below "$name [dict get $figures $name] under $floor"
    }
  }
  return $below
}

# Setup slack histogram in 50 ps bins and the worst paths, for the record of a round
proc write_timing_report {file} {
  set scene [scene_named func_slow]
  set bins {}
  set ends [endpoints_under max $scene 0.3]
  foreach end $ends {
    dict incr bins [expr {int(floor([lindex $end 2] / 0.05))}]
  }
  set out [open $file w]
  puts $out "# setup slack at $::CORE_PERIOD ns, func_slow: endpoints per 50 ps bin up to +0.3 ns"
  foreach bin [lsort -integer [dict keys $bins]] {
    puts $out [format "bin %+.2f %5d" [expr {$bin * 0.05}] [dict get $bins $bin]]
  }
  puts $out "\n# worst endpoints"
  foreach end [lrange [lsort -real -index 2 $ends] 0 19] {
    puts $out [format "%-70s %-12s %+.3f" {*}$end]
  }
  close $out
  report_checks -path_delay max -scenes $scene -group_path_count 5 -path_group core_clk \
    -fields {slew cap fanout} -digits 3 >> $file
}

# Sizes of a cell's family in the library, by drive strength
proc family_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$cell getName] -> other]} {
        lappend sizes $other
      }
    }
  }
  return [lsort -integer -unique $sizes]
}

# The stronger cell for a weak driver: of its family's sizes above its own, the one
# nearest 4x drive. Empty if there is none.
proc stronger_cell {master} {
  regexp {^(.*)_([0-9]+)$} $master -> family size
  set choice ""
  foreach other [family_sizes $master] {
    if {$other > $size && ($choice eq "" || $other <= 4)} {
      set choice $other
    }
  }
  expr {$choice eq "" ? "" : "${family}_$choice"}
}

# Unchanged cells and those sized where they stand go back to their places and are
# locked, so that only new cells and the repair's resized ones move, by 20 um at most
proc place_edits {start_cells max_move} {
  set block [ord::get_db_block]
  set restored 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $start_cells $name]} continue
    lassign [dict get $start_cells $name] master x y orient
    if {[[$inst getMaster] getName] ne $master && ![dict exists $::sized_in_place $name]} continue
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
  detailed_placement -max_displacement $max_move
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Wires of every net whose pins changed, moved or took another shape are taken out for
# the incremental route
proc unroute_edits {start_cells start_nets} {
  set block [ord::get_db_block]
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
}

# Detailed route of what the edits left open, then antenna repair until clean
proc route_edits {round_dir max_move} {
  set_dont_use {sg13g2_decap_*}
  detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
  set antenna_rounds 0
  while {[check_antennas] > 0 && $antenna_rounds < 3} {
    global_route -start_incremental
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_placement -max_displacement $max_move
    global_route -end_incremental
    detailed_route -output_drc $round_dir/route_drc.rpt -verbose 1
    incr antenna_rounds
  }
  set violations [detailed_route_num_drvs]
  set antenna_violations [check_antennas]
  puts "eco: detailed route $violations violations, $antenna_violations antenna violations after $antenna_rounds antenna rounds"
  return [list $violations $antenna_violations]
}

# What a round touched against the frozen base, fill aside
proc touched_cells {base_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set added 0
  set removed 0
  set resized 0
  set moved 0
  set largest_move 0.0
  set end_cells [cell_table]
  dict for {name entry} $end_cells {
    lassign $entry master x y
    if {[is_fill $master]} continue
    if {![dict exists $base_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $base_cells $name] base_master base_x base_y
    if {$master ne $base_master} {
      incr resized
    }
    if {$x != $base_x || $y != $base_y} {
      incr moved
      set largest_move [expr {max($largest_move, hypot($x - $base_x, $y - $base_y) / $dbu)}]
    }
  }
  set count 0
  dict for {name entry} $base_cells {
    if {[is_fill [lindex $entry 0]]} continue
    incr count
    if {![dict exists $end_cells $name]} {
      incr removed
    }
  }
  format "base %d added %d removed %d resized %d moved %d largest_move_um %.2f" \
    $count $added $removed $resized $moved $largest_move
}

# Cells of a DEF's COMPONENTS section by name, as cell_table gives them
proc def_cell_table {def} {
  set table {}
  set channel [open $def r]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master status x y orient]} {
      dict set table $name [list $master $x $y $orient]
    }
  }
  close $channel
  return $table
}

# A base cell keeps its place, so a stronger size is taken only where it fits the free
# sites to the right of the cell, with the fill taken out. Rows by height, and the
# standard cells in each.
proc row_occupancy {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} continue
    set box [$inst getBBox]
    dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
  set ::row_spans $rows
  set ::row_cells $cells
  set ::sized_in_place {}
}

proc fits_where_it_stands {inst master_name} {
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y [$box yMin]
  set x1 [expr {$x0 + [[[ord::get_db] findMaster $master_name] getWidth]}]
  set inside 0
  foreach span [dict get $::row_spans $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  foreach cell [dict get $::row_cells $y] {
    lassign $cell other0 other1 name
    if {$name ne [$inst getName] && $other0 < $x1 && $other1 > $x0} {
      return 0
    }
  }
  return 1
}

# Of the sizes from the wanted one down to the next above the cell's own, the first that
# fits where the cell stands; empty if none does
proc size_in_place {inst wanted} {
  set master [[$inst getMaster] getName]
  regexp {^(.*)_([0-9]+)$} $master -> family size
  regexp {_([0-9]+)$} $wanted -> most
  foreach other [lsort -integer -decreasing [family_sizes $master]] {
    if {$other > $size && $other <= $most && [fits_where_it_stands $inst ${family}_$other]} {
      set box [$inst getBBox]
      replace_cell [get_cells [$inst getName]] ${family}_$other
      dict set ::sized_in_place [$inst getName] 1
      set y [$box yMin]
      dict set ::row_cells $y [lmap cell [dict get $::row_cells $y] {
        expr {[lindex $cell 2] eq [$inst getName] ? [lreplace $cell 1 1 [[$inst getBBox] xMax]] : $cell}
      }]
      return ${family}_$other
    }
  }
  return ""
}

# Ends whose hold fell under the base's figure at either corner get a buffer before the
# pin, if their setup slack can spare it
proc pad_hold_to_base {margin} {
  set padded 0
  foreach corner {slow fast} {
    set scene [scene_named func_$corner]
    set bound [expr {max([dict get $::base_hold macro_hold_func_$corner], [dict get $::base_hold flop_hold_func_$corner]) + $margin}]
    foreach end [endpoints_under min $scene $bound] {
      lassign $end name kind slack
      set floor [dict get $::base_hold [expr {$kind eq "flop" ? "flop" : "macro"}]_hold_func_$corner]
      if {$kind eq "port" || $slack >= $floor + $margin} continue
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$setup < 0.3} {
        puts "eco: hold at $name is $slack at $corner, left as its setup slack is $setup"
        continue
      }
      insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pin -buffer_name hold_floor -net_name hold_floor_net
      incr padded
    }
  }
  puts "eco: $padded ends padded to the base's hold"
}
