# Tie cells in groups of at most eight nearby pins, sourced by the detailed placement

set tie_fanout 8
set tie_reach 40.0
set fence_tie_reach 100.0
set tie_cells {0 {sg13g2_tielo L_LO low} 1 {sg13g2_tiehi L_HI high}}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Constant pins behind the tie cells, through buffers and inverters. Each entry holds the
# value, the kind of pin, the pin and its place.
set constant_loads {}
set constant_cells {}
set constant_nets {}
proc collect_constant {net value} {
  lappend ::constant_nets $net
  foreach load [$net getITerms] {
    if {[$load getIoType] ne "INPUT"} continue
    set inst [$load getInst]
    if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} {
      lappend ::constant_cells $inst
      set output [$inst findITerm [expr {$kind eq "buf" ? "X" : "Y"}]]
      if {[$output getNet] ne "NULL"} {
        collect_constant [$output getNet] [expr {$kind eq "buf" ? $value : !$value}]
      }
      continue
    }
    lassign [$load getAvgXY] found x y
    if {!$found} {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend ::constant_loads [list $value iterm $load $x $y]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ::constant_loads [list $value bterm $bterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set old_ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {value cell} $tie_cells {
    lassign $cell tie_master tie_pin
    if {$master eq $tie_master} {
      set net [[$inst findITerm $tie_pin] getNet]
      if {$net ne "NULL"} {
        collect_constant $net $value
      }
      lappend constant_cells $inst
      incr old_ties
    }
  }
}

# A macro's pins take ties from the fence along its pin edge; other pins from their own
# cell's fence, if it has one
proc fence_of_macro {macro} {
  set box [$macro getBBox]
  set nearest NULL
  set least_distance -1
  foreach group [$::block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} continue
    foreach fence [$region getBoundaries] {
      if {[$fence xMin] != [$box xMin] || [$fence xMax] != [$box xMax]} continue
      set distance [expr {max([$fence yMin] - [$box yMax], [$box yMin] - [$fence yMax])}]
      if {$distance >= 0 && ($least_distance < 0 || $distance < $least_distance)} {
        set nearest $group
        set least_distance $distance
      }
    }
  }
  return $nearest
}
set macro_fence {}
set groups {}
foreach entry $constant_loads {
  lassign $entry value kind load x y
  set owner NULL
  if {$kind eq "iterm"} {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      if {![dict exists $macro_fence $inst]} {
        dict set macro_fence $inst [fence_of_macro $inst]
      }
      set owner [dict get $macro_fence $inst]
    } else {
      set owner [$inst getGroup]
    }
  }
  dict lappend groups [list $value $owner] [list $load $x $y]
}

# Old ties, their buffers and nets go
foreach entry $constant_loads {
  [lindex $entry 2] disconnect
}
foreach inst [lsort -unique $constant_cells] {
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $constant_nets] {
  odb::dbNet_destroy $net
}

# Runs of pins: from each pin not yet served, in a serpentine over bands of two rows,
# its nearest free pins within reach. Fences lie along the macros' pin edges, where the
# pins stand in one line, so runs there may reach further.
set band [expr {round(2 * 3.78 * $dbu)}]
set new_ties 0
set new_tie_names {}
set core [$block getCoreArea]
dict for {key loads} $groups {
  lassign $key value owner
  lassign [dict get $tie_cells $value] tie_master tie_pin tie_level
  set reach [expr {round(($owner ne "NULL" ? $fence_tie_reach : $tie_reach) * $dbu)}]

  set keyed {}
  foreach load $loads {
    lassign $load pin x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 == 0 ? $x : -$x}] $load]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set bins {}
  set index 0
  foreach load $ordered {
    lassign $load pin x y
    dict lappend bins "[expr {$x / $reach}] [expr {$y / $reach}]" $index
    incr index
  }
  set served {}

  set runs {}
  set index -1
  foreach load $ordered {
    incr index
    if {[dict exists $served $index]} continue
    lassign $load pin x y
    set bin_x [expr {$x / $reach}]
    set bin_y [expr {$y / $reach}]
    set near {}
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        set bin "[expr {$bin_x + $i}] [expr {$bin_y + $j}]"
        if {![dict exists $bins $bin]} continue
        foreach other [dict get $bins $bin] {
          if {$other == $index || [dict exists $served $other]} continue
          lassign [lindex $ordered $other] other_pin other_x other_y
          set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$distance <= $reach} {
            lappend near [list $distance $other]
          }
        }
      }
    }
    set run [list $load]
    dict set served $index 1
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$tie_fanout - 2}]] {
      set other [lindex $entry 1]
      lappend run [lindex $ordered $other]
      dict set served $other 1
    }
    lappend runs $run
  }

  # One tie a run, at the middle of its pins, inside its owner's fence
  foreach run $runs {
    set name "tie_${tie_level}_$new_ties"
    set tie [odb::dbInst_create $block [$db findMaster $tie_master] $name]
    set net [odb::dbNet_create $block "${name}_net"]
    [$tie findITerm $tie_pin] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $run {
      lassign $load pin x y
      $pin connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $run]}]
    set y [expr {$sum_y / [llength $run]}]
    if {$owner ne "NULL"} {
      $owner addInst $tie
      set fence [lindex [[$owner getRegion] getBoundaries] 0]
      set x [expr {min(max($x, [$fence xMin]), [$fence xMax] - [[$tie getMaster] getWidth])}]
      set y [expr {min(max($y, [$fence yMin]), [$fence yMax] - [[$tie getMaster] getHeight])}]
    }
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$tie getMaster] getWidth])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$tie getMaster] getHeight])}]
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    lappend new_tie_names $name
    incr new_ties
  }
}

# Repairs would merge close ties and give each macro pin its own again
set_dont_touch $new_tie_names
puts "tie cells: [llength $constant_loads] constant pins, $old_ties ties and [expr {[llength [lsort -unique $constant_cells]] - $old_ties}] buffers before, $new_ties ties after"
