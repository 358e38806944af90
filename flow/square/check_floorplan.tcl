# Floorplan and scan targets of the square held against a placed or final DEF; exits 1 on
# any miss

source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/6_detailed_place.def"}]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
if {![info exists region_boxes] || ![info exists pin_regions]} {
  error "no floorplan figures in $build_dir/regions.tcl"
}

source flow/check_common.tcl

# Outline: about 1:1, die between the specification's bounds
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]
if {$ratio < 0.95 || $ratio > 1.05} {
  miss [format "outline is %.3f:1, outside 0.95 to 1.05" $ratio]
}
set die [$block getDieArea]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
puts [format "die %.2f x %.2f um, %.0f um2" [um [$die dx]] [um [$die dy]] $die_area]
if {$die_area < 3510000 || $die_area > 3580000} {
  miss [format "die area %.0f um2 lies outside 3,510,000 to 3,580,000" $die_area]
}

# Macros: sixteen of the kit's 256x48 in eight rows of two
collect_macros
if {[llength $row_keys] != 8} {
  miss "macros stand in [llength $row_keys] rows, not 8"
}

# From south to north the rows alternate MX (pins up) and R0 (pins down)
check_orientations {MX R0 MX R0 MX R0 MX R0}

# Channels D to A from south to north: the coarse macros in D, four level-0 macros in each
# of C, B and A by index, and in every channel the level-0 macros whose index modulo 4 is 0
# or 1 in the west slots
set level0_channel {0 A 1 A 6 A 7 A 2 B 3 B 8 B 9 B 4 C 5 C 10 C 11 C}
set channel_rows {D {0 1} C {2 3} B {4 5} A {6 7}}
set block_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
foreach {channel indices} $channel_rows {
  set count 0
  foreach index $indices {
    if {$index >= [llength $row_keys]} continue
    foreach inst [dict get $rows [lindex $row_keys $index]] {
      incr count
      set name [plain_name [$inst getName]]
      set west [expr {[[$inst getBBox] xMin] == $block_west}]
      if {[regexp {^u_level0\.g_macro\[([0-9]+)\]} $name -> number]} {
        if {[dict get $level0_channel $number] ne $channel} {
          miss "level-0 macro $number faces channel $channel, not [dict get $level0_channel $number]"
        }
        if {$west != ($number % 4 < 2)} {
          miss "level-0 macro $number stands in the [expr {$west ? "west" : "east"}] slot"
        }
      } elseif {[regexp {^u_coarse\.u_bank\.g_macro\[([0-9]+)\]} $name -> number]} {
        if {$channel ne "D"} {
          miss "coarse macro $number faces channel $channel, not D"
        }
      } else {
        miss "macro $name belongs to neither bank"
      }
    }
  }
  puts "channel $channel: $count macros"
  if {$count != 4} {
    miss "channel $channel faces $count macros, not 4"
  }
}

# One gap between the two macros of every row, the same in every row
set gaps {}
foreach key $row_keys {
  set boxes [lsort -integer -index 0 [lmap inst [dict get $rows $key] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  if {[llength $boxes] != 2} {
    miss [format "row at %.2f um holds %d macros" [um $key] [llength $boxes]]
    continue
  }
  lappend gaps [list [lindex $boxes 0 1] [lindex $boxes 1 0]]
}
set gaps [lsort -unique $gaps]
if {[llength $gaps] != 1} {
  miss "the rows' gaps differ: [lmap gap $gaps {format %.2f-%.2f [um [lindex $gap 0]] [um [lindex $gap 1]]}]"
}
lassign [lindex $gaps 0] gap_west gap_east
set gap_width [um [expr {$gap_east - $gap_west}]]
puts [format "gap %.2f um wide" $gap_width]
if {abs($gap_width - $macro_gap) > 0.5} {
  miss [format "the gap is %.2f um, not %.1f um" $gap_width $macro_gap]
}

# Keep-outs, and no cell but fill in the gap beside a macro
set cell_area [check_keep_outs]
set in_gap 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [regexp {^sg13g2_(fill|decap)_} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > $gap_west && [$box xMin] < $gap_east && [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      incr in_gap
    }
  }
}
if {$in_gap > 0} {
  miss "$in_gap cells in the gap beside a macro"
}

# Utilisation: 53% of the core less the macros at placement start
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "utilisation: %.1f%% at placement start, %.1f%% placed" [expr {100 * $starting_utilisation}] \
  [expr {100 * $cell_area / $free_area}]]
if {abs($starting_utilisation - $target_utilisation) > 0.01} {
  miss [format "starting utilisation %.1f%% is not within a point of %.0f%%" [expr {100 * $starting_utilisation}] \
    [expr {100 * $target_utilisation}]]
}
if {$cell_area / $free_area > $starting_utilisation + 0.10} {
  miss [format "placed utilisation %.1f%% is far above the floorplan's %.1f%%" [expr {100 * $cell_area / $free_area}] \
    [expr {100 * $starting_utilisation}]]
}

# Pins: stream in on the west edge and stream out on the east edge within their channels'
# ranges; the rest on the south edge in their ranges below the columns, never below a macro
set block_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set place [pin_side $bterm]
  if {$place eq ""} continue
  lassign $place side box
  set position [check_pin_range $name $side $box $pin_regions]
  if {$position eq ""} continue
  if {$side eq "south" && [$box xMax] > $block_west && [$box xMin] < $block_east} {
    miss [format "port %s at %.2f um lies below the macros" $name $position]
  }
}

source flow/check_layers_scan.tcl
