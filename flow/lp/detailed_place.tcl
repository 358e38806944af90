# Detailed placement as the base places, then the gates of each spare group beside its
# flop, fixed with the flop and kept out of every repair. Gate inputs are tied low by the
# group's own tie cell, which the tie grouping has already passed, and outputs stay open.

source flow/detailed_place.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_masters {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_mux2_1 sg13g2_a21o_1 sg13g2_buf_1}

set groups 0
set spare_cells {}
foreach flop [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_flop$} [$flop getName] -> group]} continue
  set low [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${group}_low]
  set low_net [odb::dbNet_create $block ${group}_inputs]
  [$low findITerm L_LO] connect $low_net
  set cells [list $low]
  foreach master_name $spare_masters {
    set kind [lindex [split $master_name _] 1]
    set gate [odb::dbInst_create $block [$db findMaster $master_name] ${group}_$kind]
    foreach iterm [$gate getITerms] {
      if {[$iterm getIoType] eq "INPUT" && ![$iterm isSpecial] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        $iterm connect $low_net
      }
    }
    lappend cells $gate
  }

  # The group stands in a row beside its flop, above it where the row is full
  lassign [$flop getLocation] x y
  set x [expr {$x + [[$flop getMaster] getWidth]}]
  foreach cell $cells {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  lappend spare_cells $flop {*}$cells
  incr groups
}
global_connect
detailed_placement
check_placement -verbose

# Fixed in place; the gates and their ties are also left alone by repair. The flops stay
# free for the tree builder, which refuses a flop it may not touch.
foreach cell $spare_cells {
  $cell setPlacementStatus FIRM
  if {![string match *_flop [$cell getName]]} {
    $cell setDoNotTouch 1
  }
}

set instances 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_fill* [[$inst getMaster] getName]]} {
    incr instances
  }
}
puts [format "spare cells: %d groups, %d cells, %.2f%% of %d instances" $groups [llength $spare_cells] \
  [expr {100.0 * [llength $spare_cells] / $instances}] $instances]
if {$groups == 0} {
  error "spare cells: no spare flop found"
}

write_stage 6_detailed_place
