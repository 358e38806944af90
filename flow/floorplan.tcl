# Floorplan: the frozen outline, macro rows, channels, keep-outs and pins

source flow/settings.tcl
source flow/floorplan_common.tcl

# Level-0 rows alternate between the north channel and the spine, so every group of
# reduce taps reads from both and neither channel carries the whole vertical filter.
set macro_channel {}
set index 0
foreach name $level0_macros {
  dict set macro_channel $name [expr {$index % 2 == 0 ? "north" : "spine"}]
  incr index
}
foreach name $coarse_macros {
  dict set macro_channel $name south
}

# Units by channel, after the architecture's floorplan: the noise lookups and the coring
# settings north, the coarse bank with the bilateral and its settings south, the rest in
# the spine. The shadow chain follows the ring map (black levels, bilateral, coring).
set channel_of_module {
  bnr_noise_lookup north
  bnr_coarse south
}
set channel_of_register {
  {^u_settings\.coring} north
  {^u_settings\.bilateral} south
}
set ring_bilateral_base 48
set ring_coring_base 576

# Cells in a macro's own scope (the outermost one that holds no other macro, with its
# capture flops) go with the macro
set macros_under {}
foreach name [dict keys $macro_channel] {
  set parts [split [plain_name $name] .]
  for {set depth 1} {$depth < [llength $parts]} {incr depth} {
    dict incr macros_under [join [lrange $parts 0 [expr {$depth - 1}]] .]
  }
}
set scope_channel {}
foreach {name channel} $macro_channel {
  set parts [split [plain_name $name] .]
  for {set depth 1} {$depth < [llength $parts]} {incr depth} {
    set scope [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict get $macros_under $scope] == 1} {
      dict set scope_channel $scope $channel
      break
    }
  }
}

proc channel_of {name} {
  set name [plain_name $name]
  foreach {scope channel} $::scope_channel {
    if {[string first "$scope." $name] == 0} {
      return $channel
    }
  }
  foreach {pattern channel} [concat {*}$::channel_of_register] {
    if {[regexp $pattern $name]} {
      return $channel
    }
  }
  if {[regexp {^u_ring\.shadow\[([0-9]+)\]} $name -> bit]} {
    if {$bit >= $::ring_coring_base} {
      return north
    } elseif {$bit >= $::ring_bilateral_base} {
      return south
    }
    return spine
  }
  foreach {path module} [modules_above $::modules $name] {
    if {[dict exists $::channel_of_module $module]} {
      return [dict get $::channel_of_module $module]
    }
  }
  return spine
}

# Cell area at placement start counts every flop as its scan twin and leaves out the
# buffers of synthesis, which go before placement
set cell_area {north 0.0 spine 0.0 south 0.0}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    incr flop_count
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set channel [channel_of [$inst getName]]
  dict set cell_area $channel [expr {[dict get $cell_area $channel] + $area}]
}
set total_cell_area [tcl::mathop::+ {*}[dict values $cell_area]]
set macro_area [expr {16 * $macro_width * $macro_height}]

# Outline: 53% of the core less the macros holds the cells, 1.6:1 west to east
set core_area [expr {$macro_area + $total_cell_area / $target_utilisation}]
set core_width [expr {sqrt($aspect_ratio * $core_area)}]
set row_width [expr {3 * $macro_width + 2 * $macro_gap + 2 * $edge_space}]
puts [format "outline: cells %.0f um2 (%d flops as scan flops), macros %.0f um2" $total_cell_area $flop_count $macro_area]
puts [format "outline: core = %.0f + %.0f / %.2f = %.0f um2, width = sqrt(%.1f x %.0f) = %.1f um" \
  $macro_area $total_cell_area $target_utilisation $core_area $aspect_ratio $core_area $core_width]
if {$core_width < $row_width} {
  puts [format "outline: %.1f um is short of a row of three macros and two gaps (%.1f um); the width is raised to it" \
    $core_width $row_width]
  set core_width $row_width
}

# Rows and sites snap the core to whole sites and rows
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]
puts [format "outline: derived core %.2f x %.2f um" $core_width $core_height]

# The frozen outline stands; a netlist of another size changes the utilisation only
lassign $frozen_core_size core_width core_height
set utilisation [expr {$total_cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "outline: core %.2f x %.2f um (%.3f:1), starting utilisation %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilisation}]]

# Channel heights share the free height so that each channel reaches the same
# utilisation. The edge columns beside a channel's two macro rows, and the east slots of
# rows 5 and 6, are logic area of that channel too, and its gaps at their density.
set row_slots {north 3 spine 3 south 2}
set free_height [expr {$core_height - 6 * $macro_height - 2 * $back_to_back_space - 2 * $edge_space}]
set fixed_area {}
foreach channel $channel_names {
  set slots [dict get $row_slots $channel]
  set gaps [expr {($slots - 1) * $macro_gap}]
  set beside [expr {$core_width - $slots * $macro_width - $gaps + $gaps * $gap_density / 100.0}]
  dict set fixed_area $channel [expr {2 * $beside * $macro_height}]
}
# A channel that macro pins face needs at least room for their capture flops and wires
set least_channel [expr {2 * $macro_halo + 10 * $row_height}]
set open_channels $channel_names
set channel_height {}
while {1} {
  set open_cells 0.0
  set open_fixed 0.0
  set open_height $free_height
  foreach channel $channel_names {
    if {$channel in $open_channels} {
      set open_cells [expr {$open_cells + [dict get $cell_area $channel]}]
      set open_fixed [expr {$open_fixed + [dict get $fixed_area $channel]}]
    } else {
      set open_height [expr {$open_height - [dict get $channel_height $channel]}]
    }
  }
  set channel_utilisation [expr {$open_cells / ($core_width * $open_height + $open_fixed)}]
  set clamped 0
  foreach channel $open_channels {
    set height [expr {([dict get $cell_area $channel] / $channel_utilisation - [dict get $fixed_area $channel]) / $core_width}]
    if {$height < $least_channel} {
      dict set channel_height $channel $least_channel
      set open_channels [lsearch -all -inline -not -exact $open_channels $channel]
      set clamped 1
    } else {
      dict set channel_height $channel $height
    }
  }
  if {!$clamped} break
}

# Whole rows for each channel; the south channel takes what rounding leaves
foreach channel {north spine} {
  dict set channel_height $channel [expr {floor([dict get $channel_height $channel] / $row_height) * $row_height}]
}
dict set channel_height south [expr {$free_height - [dict get $channel_height north] - [dict get $channel_height spine]}]
puts [format "channel heights: derived %s, frozen %s" \
  [join [lmap {channel height} $channel_height {format "%s %.2f" $channel $height}]] $frozen_channel_heights]
set channel_height $frozen_channel_heights
foreach channel $channel_names {
  set area [expr {$core_width * [dict get $channel_height $channel] + [dict get $fixed_area $channel]}]
  puts [format "channel %-5s cells %8.0f um2  height %6.2f um  area %8.0f um2  utilisation %.1f%%" $channel \
    [dict get $cell_area $channel] [dict get $channel_height $channel] $area [expr {100 * [dict get $cell_area $channel] / $area}]]
}

# Die and rows
set die [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
set core [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro rows from south to north, centred west to east so that width beyond the row of
# three macros opens columns of logic at both edges; R0 has its pins on the south edge,
# MX on the north
set core_x [expr {$core_margin_x + $edge_space + ($core_width - $row_width) / 2}]
set slot_x {}
for {set slot 0} {$slot < 3} {incr slot} {
  lappend slot_x [expr {$core_x + $slot * ($macro_width + $macro_gap)}]
}
set y [expr {$core_margin_y + $edge_space}]
set row_y {}
dict set row_y 6 $y
set y [expr {$y + $macro_height + [dict get $channel_height south]}]
dict set row_y 5 $y
set y [expr {$y + $macro_height + $back_to_back_space}]
dict set row_y 4 $y
set y [expr {$y + $macro_height + [dict get $channel_height spine]}]
dict set row_y 3 $y
set y [expr {$y + $macro_height + $back_to_back_space}]
dict set row_y 2 $y
set y [expr {$y + $macro_height + [dict get $channel_height north]}]
dict set row_y 1 $y
set row_orientation {1 R0 2 MX 3 R0 4 MX 5 R0 6 MX}
set row_channel {1 north 2 north 3 spine 4 spine 5 south 6 south}

# Each channel's macros fill its north row west to east, then its south row; rows 5 and
# 6 leave their east slot to logic. The places are frozen, and each must stand where the
# rows above put it, on the site and row grid.
set placed 0
set waiting {}
foreach name [lsort -dictionary [dict keys $macro_channel]] {
  dict lappend waiting [dict get $macro_channel $name] $name
}
foreach row {1 2 3 4 5 6} {
  set slots [expr {$row >= 5 ? 2 : 3}]
  set channel [dict get $row_channel $row]
  for {set slot 0} {$slot < $slots} {incr slot} {
    set names [dict get $waiting $channel]
    set name [lindex $names 0]
    dict set waiting $channel [lrange $names 1 end]
    set x [expr {round([lindex $slot_x $slot] / $site_width) * $site_width}]
    set y [expr {$core_margin_y + round(([dict get $row_y $row] - $core_margin_y) / $row_height) * $row_height}]
    set place [format "%.2f %.2f %s" $x $y [dict get $row_orientation $row]]
    set frozen [dict get $frozen_macro_places [plain_name $name]]
    if {$place ne [format "%.2f %.2f %s" {*}$frozen]} {
      error "macro [plain_name $name] falls at $place, not at its frozen place $frozen"
    }
    place_macro -macro_name $name -location [lrange $frozen 0 1] -orientation [lindex $frozen 2] -exact
    [$block findInst $name] setPlacementStatus FIRM
    incr placed
  }
}
if {$placed != 16 || [dict size $frozen_macro_places] != 16} {
  error "placed $placed of 16 macros, [dict size $frozen_macro_places] frozen places"
}

# Keep-outs: no rows within the halo of a macro, which also clears the space between
# rows that stand back to back
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fences of the flops at each macro's pin edge
foreach macro [dict keys $macro_channel] {
  fence_macro $macro
}

# North-south wires cross the macro rows only in the gaps, on Metal2 and Metal4, so the
# gaps take cells at no more than the gap density and keep their tracks and pin access
# for those wires. Rows 2 and 4 stand back to back on rows 3 and 5, so
# their gaps reach down over the space between, where the row below has a gap too.
foreach row {1 2 3 4 5 6} {
  set high [expr {[dict get $row_y $row] + $macro_height}]
  set slots [expr {$row >= 5 ? 2 : 3}]
  for {set slot 1} {$slot < $slots} {incr slot} {
    set low [dict get $row_y $row]
    if {$row in {2 4} && ($row == 2 || $slot == 1)} {
      set low [expr {[dict get $row_y [expr {$row + 1}]] + $macro_height}]
    }
    set west [expr {[lindex $slot_x [expr {$slot - 1}]] + $macro_width}]
    set east [lindex $slot_x $slot]
    create_blockage -region [list $west $low $east $high] -max_density $gap_density
  }
}

# Pins: stream in on the west edge and stream out on the east edge within the spine;
# ring, clocks, resets and scan on the south edge in the two gaps of row 6
set spine_pin_low [expr {[dict get $row_y 4] + $macro_height + $macro_halo}]
set spine_pin_high [expr {[dict get $row_y 3] - $macro_halo}]
set gap_west [list [expr {[lindex $slot_x 0] + $macro_width + $macro_halo}] [expr {[lindex $slot_x 1] - $macro_halo}]]
set gap_east [list [expr {[lindex $slot_x 1] + $macro_width + $macro_halo}] [expr {[lindex $slot_x 2] - $macro_halo}]]
set pin_regions [list \
  {in_*} [list left $spine_pin_low $spine_pin_high] \
  {out_*} [list right $spine_pin_low $spine_pin_high] \
  {ring_* core_rst_n} [list bottom {*}$gap_west] \
  {core_clk scan_*} [list bottom {*}$gap_east]]
foreach {patterns region} $frozen_pin_regions {
  set derived [format "%s %.2f %.2f" {*}[dict get $pin_regions $patterns]]
  if {$derived ne [format "%s %.2f %.2f" {*}$region]} {
    error "pins $patterns fall in $derived, not in their frozen range $region"
  }
  set_io_pin_constraint -pin_names [port_names $patterns] -region [format "%s:%.2f-%.2f" {*}$region]
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# Channel outlines for the later stages and the check
set plan [open $build_dir/channels.tcl w]
puts $plan "# generated by the floorplan stage"
set south_top [expr {[dict get $row_y 5] + $macro_height + $back_to_back_space / 2}]
set spine_top [expr {[dict get $row_y 3] + $macro_height + $back_to_back_space / 2}]
puts $plan [list set channel_bounds [dict create \
  south [list $core_margin_y $south_top] \
  spine [list $south_top $spine_top] \
  north [list $spine_top [expr {$core_margin_y + $core_height}]]]]
puts $plan [list set planned_cell_area $cell_area]
puts $plan [list set starting_utilisation $utilisation]
close $plan

write_stage 1_floorplan
