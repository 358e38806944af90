# Global placement as the base places, then one spare scan flop for each spare group. The
# flops come before the scan stitch, so that the chains take them in like any other flop;
# the groups' gates follow after detailed placement, where the tie cells are settled.

source flow/global_place.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Free standard-cell area: inside a row, outside blockages, fences and macro halos, on a
# 20 um grid
set spare_groups 72
set grid_pitch [expr {round(20.0 * $dbu)}]
set clearance [expr {round(15.0 * $dbu)}]
set keep_outs {}
foreach blockage [$block getBlockages] {
  lappend keep_outs [[$blockage getBBox] getBox]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keep_outs $box
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keep_outs [$inst getBBox]
  }
}
proc in_keep_out {x y} {
  foreach box $::keep_outs {
    if {$x > [$box xMin] - $::clearance && $x < [$box xMax] + $::clearance &&
        $y > [$box yMin] - $::clearance && $y < [$box yMax] + $::clearance} {
      return 1
    }
  }
  return 0
}

set candidates {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {([$box xMin] / $grid_pitch + 1) * $grid_pitch}]} {$x < [$box xMax] - $clearance} {incr x $grid_pitch} {
    if {![in_keep_out $x $y]} {
      dict set candidates "$x [expr {$y / $grid_pitch}]" [list $x [$box yMin]]
    }
  }
}
set candidates [dict values $candidates]
puts "spare cells: [llength $candidates] candidate places"
if {[llength $candidates] < $spare_groups} {
  error "spare cells: only [llength $candidates] free places for $spare_groups groups"
}

# Farthest-point picks, from the candidate nearest the south-west corner, spread the groups
# evenly over the free area
set core [$block getCoreArea]
set picked {}
set nearest {}
set first [lindex [lsort -integer -index 0 [lmap place $candidates {
  list [expr {([lindex $place 0] - [$core xMin]) + ([lindex $place 1] - [$core yMin])}] $place
}]] 0 1]
lappend picked $first
foreach place $candidates {
  lappend nearest [expr {hypot([lindex $place 0] - [lindex $first 0], [lindex $place 1] - [lindex $first 1])}]
}
while {[llength $picked] < $spare_groups} {
  set best -1
  set best_distance -1
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    if {[lindex $nearest $i] > $best_distance} {
      set best_distance [lindex $nearest $i]
      set best $i
    }
  }
  set place [lindex $candidates $best]
  lappend picked $place
  for {set i 0} {$i < [llength $candidates]} {incr i} {
    set other [lindex $candidates $i]
    set distance [expr {hypot([lindex $other 0] - [lindex $place 0], [lindex $other 1] - [lindex $place 1])}]
    if {$distance < [lindex $nearest $i]} {
      lset nearest $i $distance
    }
  }
}
set least_spacing 1e9
foreach a $picked {
  foreach b $picked {
    if {$a eq $b} continue
    set least_spacing [expr {min($least_spacing, hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]))}]
  }
}
puts [format "spare cells: %d groups, nearest neighbours at least %.0f um apart" $spare_groups [expr {$least_spacing / $dbu}]]

# The spare flop of each group: D low and the reset released through tie cells, which the
# detailed placement regroups, scan enable from the branch of the scan_en tree that serves
# the nearest flop, and its clock from core_clk, where the tree builder gives it a nearby leaf
set scan_branches {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} continue
  lassign [$inst getLocation] flop_x flop_y
  lappend scan_branches [list $flop_x $flop_y [$enable getNet]]
}
proc nearest_branch {x y} {
  set best ""
  set best_distance -1
  foreach branch $::scan_branches {
    lassign $branch flop_x flop_y net
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}
set core_clock [[$block findBTerm core_clk] getNet]
set flop_master [$db findMaster sg13g2_sdfrbpq_1]
set index 0
foreach place $picked {
  lassign $place x y
  set name spare_$index
  set flop [odb::dbInst_create $block $flop_master ${name}_flop]
  set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${name}_flop_low]
  set high [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_flop_high]
  set low_net [odb::dbNet_create $block ${name}_flop_d]
  set high_net [odb::dbNet_create $block ${name}_flop_reset]
  [$low findITerm L_LO] connect $low_net
  [$high findITerm L_HI] connect $high_net
  [$flop findITerm D] connect $low_net
  [$flop findITerm RESET_B] connect $high_net
  [$flop findITerm SCE] connect [nearest_branch $x $y]
  [$flop findITerm CLK] connect $core_clock
  set tie_x [expr {$x + [[$flop getMaster] getWidth]}]
  foreach cell [list $flop $low $high] offset [list 0 0 [[$low getMaster] getWidth]] {
    set cell_x [expr {$cell eq $flop ? $x : $tie_x + $offset}]
    $cell setLocation $cell_x $y
    $cell setPlacementStatus PLACED
  }
  incr index
}
global_connect
puts "spare cells: $index spare flops placed"

write_stage 4_global_place
