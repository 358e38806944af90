# Floorplan and scan targets held against a placed DEF; exits 1 on any miss

source flow/settings.tcl
set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "$build_dir/6_detailed_place.def"}]
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
source $build_dir/channels.tcl
set modules [read_hierarchy $synth_dir/$design.hierarchy.tsv]

source flow/check_common.tcl

# Outline: about 1.6:1, long side west to east
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, %.3f:1" $core_width $core_height $ratio]
if {abs($ratio - $aspect_ratio) > 0.05} {
  miss [format "outline is %.3f:1, not %.1f:1" $ratio $aspect_ratio]
}

# The frozen outline of the base
set size [format "%.2f %.2f" $core_width $core_height]
if {$size ne [format "%.2f %.2f" {*}$frozen_core_size]} {
  miss "core is $size um, not the frozen $frozen_core_size"
}
set die_box [$block getDieArea]
set die_size [format "%.2f %.2f" [um [$die_box dx]] [um [$die_box dy]]]
set frozen_die [format "%.2f %.2f" [expr {[lindex $frozen_core_size 0] + 2 * $core_margin_x}] \
  [expr {[lindex $frozen_core_size 1] + 2 * $core_margin_y}]]
if {$die_size ne $frozen_die} {
  miss "die is $die_size um, not the frozen $frozen_die"
}

# Macros: sixteen of the kit's 256x48, level-0 in rows facing the north channel and the
# spine, coarse ones facing the south channel
collect_macros

# Frozen macro places and orientations
foreach inst $macros {
  set name [plain_name [$inst getName]]
  if {![dict exists $frozen_macro_places $name]} {
    miss "macro $name has no frozen place"
    continue
  }
  lassign [$inst getLocation] x y
  set place [format "%.2f %.2f %s" [um $x] [um $y] [$inst getOrient]]
  if {$place ne [format "%.2f %.2f %s" {*}[dict get $frozen_macro_places $name]]} {
    miss "macro $name stands at $place, not at its frozen [dict get $frozen_macro_places $name]"
  }
}
if {[llength $row_keys] != 6} {
  miss "macros stand in [llength $row_keys] rows, not 6"
}

# A row's pins face north in MX and south in R0; channels lie between an MX row and the
# R0 row above it
check_orientations {MX R0 MX R0 MX R0}
set channel_rows {south {0 1} spine {2 3} north {4 5}}
foreach channel {south spine north} {
  set kinds {}
  set count 0
  foreach index [dict get $channel_rows $channel] {
    foreach inst [dict get $rows [lindex $row_keys $index]] {
      set above [dict values [modules_above $modules [$inst getName]]]
      lappend kinds [expr {"bnr_coarse" in $above ? "coarse" : ("bnr_level0" in $above ? "level0" : "other")}]
      incr count
    }
  }
  set kinds [lsort -unique $kinds]
  set want [expr {$channel eq "south" ? {coarse 4} : {level0 6}}]
  puts "channel $channel: $count macros, $kinds"
  if {$kinds ne [lindex $want 0] || $count != [lindex $want 1]} {
    miss "channel $channel faces $count macros of kinds $kinds, not [lindex $want 1] [lindex $want 0]"
  }
}

# Two aligned gaps of about 100 um in every row
set gap_starts {}
foreach key $row_keys {
  set boxes [lsort -integer -index 0 [lmap inst [dict get $rows $key] {list [[$inst getBBox] xMin] [[$inst getBBox] xMax]}]]
  set starts {}
  for {set slot 1} {$slot < [llength $boxes]} {incr slot} {
    set gap [um [expr {[lindex $boxes $slot 0] - [lindex $boxes $slot-1 1]}]]
    if {$gap < 90.0 || $gap > 150.0} {
      miss [format "row at %.2f um has a gap of %.2f um" [um $key] $gap]
    }
    lappend starts [lindex $boxes $slot-1 1]
  }
  lappend gap_starts $starts
}

# Rows 5 and 6 end after two macros, so their one gap lines up with the first of the others
set full [lindex [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $gap_starts] 0]
foreach starts $gap_starts {
  if {[llength $full] != 2 || $starts ne [lrange $full 0 [expr {[llength $starts] - 1}]]} {
    miss "gaps are not aligned from row to row: $gap_starts"
    break
  }
}

# Keep-outs, and the cell area without fill
set cell_area [check_keep_outs]

# Utilisation: 53% at placement start, lower only where the row of macros set the width
set free_area [expr {$core_width * $core_height - $macro_area}]
set macro_width [um [[[ord::get_db] findMaster $sram_master] getWidth]]
set row_width [expr {3 * $macro_width + 2 * $macro_gap + 2 * $edge_space}]
puts [format "utilisation: %.1f%% at placement start, %.1f%% placed" [expr {100 * $starting_utilisation}] \
  [expr {100 * $cell_area / $free_area}]]
if {$starting_utilisation > $target_utilisation + 0.01} {
  miss [format "starting utilisation %.1f%% is over %.0f%%" [expr {100 * $starting_utilisation}] [expr {100 * $target_utilisation}]]
}
# Repairs add buffers after placement starts, but a placed design far above its floorplan's
# figure was laid out in another outline
if {$cell_area / $free_area > $starting_utilisation + 0.10} {
  miss [format "placed utilisation %.1f%% is far above the floorplan's %.1f%%" [expr {100 * $cell_area / $free_area}] \
    [expr {100 * $starting_utilisation}]]
}
if {$starting_utilisation < $target_utilisation - 0.01 && $core_width > $row_width + 1.0} {
  miss [format "starting utilisation %.1f%% is under %.0f%% while the macros do not set the width" \
    [expr {100 * $starting_utilisation}] [expr {100 * $target_utilisation}]]
}

# Pin sides: stream in west, stream out east, the rest south; pins on signal layers
set die [$block getDieArea]
set spine_row [lindex [dict get $rows [lindex $row_keys 2]] 0]
set spine_low [expr {[lindex $row_keys 2] + [[$spine_row getBBox] getDY]}]
set spine_high [lindex $row_keys 3]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set place [pin_side $bterm]
  if {$place eq ""} continue
  lassign $place side box
  if {[string match in_* $name]} {
    set want west
  } elseif {[string match out_* $name]} {
    set want east
  } else {
    set want south
  }
  if {$side ne $want} {
    miss "port $name is on the $side edge, not the $want edge"
  } elseif {$side in {west east} && ([$box yMin] < $spine_low || [$box yMax] > $spine_high)} {
    miss [format "port %s at %.2f um lies outside the spine" $name [um [$box yMin]]]
  }

  # Frozen pin ranges along each edge
  check_pin_range $name $side $box $frozen_pin_regions "frozen "
}

source flow/check_layers_scan.tcl
