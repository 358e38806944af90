# Pictures of the placed layout and of the global route's congestion

source flow/settings.tcl
set picture_dir $::env(PICTURE_DIR)
set picture_width 800
file mkdir $picture_dir

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $build_dir/6_detailed_place.def

# Macros, cells, pins and the power grid as the viewer draws them by default
save_image -width $picture_width $picture_dir/placed.png

# Use over capacity per gcell as the global route wrote it, the share that the adjustments
# hold back included. Metal2 to Metal4 under a macro are taken up by its blockage, so
# they are left out there.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc under_macro {x y} {
  foreach box $::macro_boxes {
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}
set grid [odb::dbGCellGrid_create $block]
set map [open $build_dir/7_congestion_map.txt r]
while {[gets $map line] >= 0} {
  if {[string match "#*" $line]} continue
  set fields [split $line]
  switch [lindex $fields 0] {
    x {
      $grid addGridPatternX {*}[lrange $fields 1 end]
      lassign [lrange $fields 1 end] origin_x count step_x
    }
    y {
      $grid addGridPatternY {*}[lrange $fields 1 end]
      lassign [lrange $fields 1 end] origin_y count step_y
    }
    default {
      lassign $fields layer column row capacity use
      set x [expr {$origin_x + ($column + 0.5) * $step_x}]
      set y [expr {$origin_y + ($row + 0.5) * $step_y}]
      if {$layer ne "Metal5" && [under_macro $x $y]} continue
      set layer [$tech findLayer $layer]
      $grid setCapacity $layer $column $row $capacity
      $grid setUsage $layer $column $row $use
    }
  }
}
close $map

# From 80% of the tracks up, power straps off so that the map shows through
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing DisplayMin 80
save_image -width $picture_width \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $picture_dir/congestion.png
