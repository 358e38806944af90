# Square floorplan: outline, macro rows, regions, keep-outs and pins, derived from the netlist

source flow/settings.tcl
source flow/square/regions.tcl
source flow/floorplan_common.tcl

# Macros of each channel, by level-0 index or in channel D
set macro_channel {}
foreach name $level0_macros {
  regexp {g_macro\\?\[([0-9]+)\\?\]} $name -> index
  dict set macro_channel $name [level0_channel $index]
}
foreach name $coarse_macros {
  dict set macro_channel $name D
}

# Cell area at placement start by region, gates going with what they feed
set region [assign_regions $block]
set cell_area [region_areas $block $region]
if {[dict get $cell_area unreached] > 100.0} {
  error [format "%.0f um2 of cells reach no register, macro or port" [dict get $cell_area unreached]]
}
set total_cell_area [tcl::mathop::+ {*}[dict values $cell_area]]
set macro_area [expr {16 * $macro_width * $macro_height}]
foreach name $region_names {
  puts [format "region %-4s cells %8.0f um2" $name [dict get $cell_area $name]]
}

# Outline: 53% of the core less the macros holds the cells, square
set core_area [expr {$macro_area + $total_cell_area / $target_utilisation}]
set side [expr {sqrt($core_area / $aspect_ratio)}]
set site_width 0.48
set row_height 3.78
set core_width [expr {round($side * $aspect_ratio / $site_width) * $site_width}]
set core_height [expr {round($side / $row_height) * $row_height}]
set utilisation [expr {$total_cell_area / ($core_width * $core_height - $macro_area)}]
puts [format "outline: cells %.0f um2, macros %.0f um2, core = %.0f + %.0f / %.2f = %.0f um2" \
  $total_cell_area $macro_area $macro_area $total_cell_area $target_utilisation $core_area]
puts [format "outline: core %.2f x %.2f um (%.3f:1), starting utilisation %.1f%%" \
  $core_width $core_height [expr {$core_width / $core_height}] [expr {100 * $utilisation}]]

# Columns: the two macro slots and the gap leave the rest of the width to a west and an
# east column, each as wide as its own cells need at one utilisation for both, so the
# macro block stands off centre where the columns differ
set block_width [expr {2 * $macro_width + $macro_gap}]
set column_room [expr {$core_width - $block_width - 2 * $macro_halo}]
set column_utilisation [expr {([dict get $cell_area west] + [dict get $cell_area east]) / ($column_room * $core_height)}]
set west_width [expr {[dict get $cell_area west] / $column_utilisation / $core_height + $macro_halo}]
set west_width [expr {round($west_width / $site_width) * $site_width}]
set east_width [expr {$core_width - $block_width - $west_width}]
puts [format "columns: west %.2f um, east %.2f um, %.1f%% of their rows" $west_width $east_width \
  [expr {100 * $column_utilisation}]]

# Channels: the height between the macro rows goes to the four channels by their own
# cells at one utilisation, and a channel that needs less keeps its fences and a margin
set free_height [expr {$core_height - 8 * $macro_height - 3 * $back_to_back_space - 2 * $edge_space}]
set least_channel [expr {2 * $macro_halo + $least_channel_rows * $row_height}]
set open_channels $channel_names
set channel_height {}
while {1} {
  set open_cells 0.0
  set open_height $free_height
  foreach channel $channel_names {
    if {$channel in $open_channels} {
      set open_cells [expr {$open_cells + [dict get $cell_area $channel]}]
    } else {
      set open_height [expr {$open_height - [dict get $channel_height $channel]}]
    }
  }
  set channel_utilisation [expr {$open_cells / ($block_width * ($open_height - 2 * $macro_halo * [llength $open_channels]))}]
  set clamped 0
  foreach channel $open_channels {
    set height [expr {[dict get $cell_area $channel] / $channel_utilisation / $block_width + 2 * $macro_halo}]
    set least [expr {[dict exists $least_channel_height $channel] ? [dict get $least_channel_height $channel] : $least_channel}]
    if {$height < $least} {
      dict set channel_height $channel $least
      set open_channels [lsearch -all -inline -not -exact $open_channels $channel]
      set clamped 1
    } else {
      dict set channel_height $channel $height
    }
  }
  if {!$clamped} break
}

# Whole rows for each channel; channel D takes what rounding leaves
foreach channel {A B C} {
  dict set channel_height $channel [expr {round([dict get $channel_height $channel] / $row_height) * $row_height}]
}
dict set channel_height D [expr {$free_height - [dict get $channel_height A] - [dict get $channel_height B] - [dict get $channel_height C]}]
foreach channel $channel_names {
  set room [expr {$block_width * ([dict get $channel_height $channel] - 2 * $macro_halo)}]
  puts [format "channel %s: height %.2f um, %.1f%% of its rows" $channel [dict get $channel_height $channel] \
    [expr {100 * [dict get $cell_area $channel] / $room}]]
}

# Die and rows
set die [list 0 0 [expr {$core_width + 2 * $core_margin_x}] [expr {$core_height + 2 * $core_margin_y}]]
set core [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
initialize_floorplan -die_area $die -core_area $core -site CoreSite
puts [format "outline: die %.2f x %.2f um, %.0f um2" [lindex $die 2] [lindex $die 3] [expr {[lindex $die 2] * [lindex $die 3]}]]

# Tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# Macro rows from south to north: row 8 at the south edge, row 1 at the north. R0 has its
# pins on the south edge and MX on the north, so each channel faces an R0 row above it and
# an MX row below it, and the rows between channels stand back to back.
set block_x [expr {$core_margin_x + $west_width}]
set slot_x [list $block_x [expr {$block_x + $macro_width + $macro_gap}]]
set y [expr {$core_margin_y + $edge_space}]
set row_y {}
foreach {row channel_above} {8 D 7 {} 6 C 5 {} 4 B 3 {} 2 A 1 {}} {
  dict set row_y $row [expr {$core_margin_y + round(($y - $core_margin_y) / $row_height) * $row_height}]
  set y [expr {$y + $macro_height}]
  if {$channel_above ne ""} {
    set y [expr {$y + [dict get $channel_height $channel_above]}]
  } elseif {$row != 1} {
    set y [expr {$y + $back_to_back_space}]
  }
}
set row_orientation {1 R0 2 MX 3 R0 4 MX 5 R0 6 MX 7 R0 8 MX}
set channel_rows {A {1 2} B {3 4} C {5 6} D {7 8}}

# Synthesis ORs the read data of neighbouring level-0 macros (0 with 1, 2 with 3 and so on)
# for the output, and each reduce lane takes every fourth macro. Macros whose index modulo 4
# is 0 or 1 therefore stand in the west slots and the others in the east slots, so that the
# lanes and the pairs of each half close before they meet. Coarse macros fill the west
# slots first.
proc macro_side {name} {
  if {[regexp {g_macro\\?\[([0-9]+)\\?\]\.u_macro\.u_sram} $name -> index]} {
    return [expr {$index % 4 < 2 ? 0 : 1}]
  }
  regexp {g_macro\\?\[([0-9]+)\\?\]} $name -> index
  return [expr {$index % 2}]
}
set placed 0
foreach {channel rows} $channel_rows {
  set names [lsort -dictionary [dict keys [dict filter $macro_channel value $channel]]]
  foreach side {0 1} {
    set row_index 0
    foreach name $names {
      if {[macro_side $name] != $side} continue
      set row [lindex $rows $row_index]
      incr row_index
      set x [expr {round([lindex $slot_x $side] / $site_width) * $site_width}]
      place_macro -macro_name $name -location [list $x [dict get $row_y $row]] -orientation [dict get $row_orientation $row] -exact
      [$block findInst $name] setPlacementStatus FIRM
      puts [format "macro %s: row %d, %.2f %.2f %s" [plain_name $name] $row $x [dict get $row_y $row] [dict get $row_orientation $row]]
      incr placed
    }
    if {$row_index != 2} {
      error "channel $channel has $row_index macros for its [lindex {west east} $side] slots"
    }
  }
}
if {$placed != 16} {
  error "placed $placed of 16 macros"
}

# Keep-outs: no rows within the halo of a macro, which also clears the space between
# rows that stand back to back
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Fences of the flops at each macro's pin edge
foreach macro [lsort -dictionary [dict keys $macro_channel]] {
  fence_macro $macro
}

# North-south wires cross the macro rows only in the central gap, on Metal2 and Metal4, so
# the gap takes no cells from the top of a pair of back-to-back rows to its bottom
set gap_west [expr {[lindex $slot_x 0] + $macro_width}]
set gap_east [lindex $slot_x 1]
foreach {high_row low_row} {1 1 2 3 4 5 6 7 8 8} {
  set low [dict get $row_y $low_row]
  set high [expr {[dict get $row_y $high_row] + $macro_height}]
  create_blockage -region [list $gap_west $low $gap_east $high] -max_density 0
}

# Metal2 outside the gap's blocked strips keeps the base's share free for pin access. Each
# box's share comes on top of the layer's, so it is what takes the layer's share to the base's.
set metal2_layer_share [dict get $routing_layer_adjustments Metal2]
set metal2_box_share [expr {1.0 - (1.0 - $cell_area_metal2_adjustment) / (1.0 - $metal2_layer_share)}]
set die_top [lindex $die 3]
set routing_region_adjustments {}
foreach box [list [list 0 0 $gap_west $die_top] [list $gap_east 0 [lindex $die 2] $die_top]] {
  lappend routing_region_adjustments Metal2 $metal2_box_share $box
}
set strip_low 0
foreach {high_row low_row} {8 8 6 7 4 5 2 3 1 1} {
  set low [dict get $row_y $low_row]
  if {$low > $strip_low} {
    lappend routing_region_adjustments Metal2 $metal2_box_share [list $gap_west $strip_low $gap_east $low]
  }
  set strip_low [expr {[dict get $row_y $high_row] + $macro_height}]
}
lappend routing_region_adjustments Metal2 $metal2_box_share [list $gap_west $strip_low $gap_east $die_top]
puts [format "routing: Metal2 share %.2f over the cells, %.2f in the gap's strips" \
  [expr {1.0 - (1.0 - $metal2_layer_share) * (1.0 - $metal2_box_share)}] $metal2_layer_share]

# Region outlines: the columns over the whole height, the channels between them, split
# at the middle of the spaces between back-to-back rows
set core_top [expr {$core_margin_y + $core_height}]
set block_east [expr {[lindex $slot_x 1] + $macro_width}]
set split {}
foreach {upper lower} {2 3 4 5 6 7} {
  lappend split [expr {([dict get $row_y $upper] + [dict get $row_y $lower] + $macro_height) / 2}]
}
lassign $split split_ab split_bc split_cd
set region_boxes [dict create \
  west [list $core_margin_x $core_margin_y $block_x $core_top] \
  east [list $block_east $core_margin_y [expr {$core_margin_x + $core_width}] $core_top] \
  A [list $block_x $split_ab $block_east $core_top] \
  B [list $block_x $split_bc $block_east $split_ab] \
  C [list $block_x $split_cd $block_east $split_bc] \
  D [list $block_x $core_margin_y $block_east $split_cd]]

# Pins: stream in on the west edge beside channel B, whose level-0 bank it feeds first;
# stream out on the east edge beside channel C, between the bank's G0 and the coarse E1;
# ring, clocks, resets and scan on the south edge below the two columns
set channel_b [list [expr {[dict get $row_y 4] + $macro_height + $macro_halo}] [expr {[dict get $row_y 3] - $macro_halo}]]
set channel_c [list [expr {[dict get $row_y 6] + $macro_height + $macro_halo}] [expr {[dict get $row_y 5] - $macro_halo}]]
set pin_regions [list \
  {in_*} [list left {*}$channel_b] \
  {out_*} [list right {*}$channel_c] \
  {ring_* core_rst_n} [list bottom [expr {$core_margin_x + $macro_halo}] [expr {$block_x - $macro_halo}]] \
  {core_clk scan_*} [list bottom [expr {$block_east + $macro_halo}] [expr {$core_margin_x + $core_width - $macro_halo}]]]
foreach {patterns range} $pin_regions {
  puts [format "pins %s: %s %.2f to %.2f um" $patterns {*}$range]
  set_io_pin_constraint -pin_names [port_names $patterns] -region [format "%s:%.2f-%.2f" {*}$range]
}
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

# Region outlines and planned figures for the later stages and the check
set plan [open $build_dir/regions.tcl w]
puts $plan "# generated by the square floorplan stage"
puts $plan [list set region_boxes $region_boxes]
puts $plan [list set planned_cell_area $cell_area]
puts $plan [list set starting_utilisation $utilisation]
puts $plan [list set channel_height $channel_height]
puts $plan [list set column_widths [list west $west_width east $east_width]]
puts $plan [list set pin_regions $pin_regions]
puts $plan [list set routing_region_adjustments $routing_region_adjustments]
close $plan

write_stage 1_floorplan
