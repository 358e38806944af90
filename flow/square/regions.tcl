# Region of every cell of the square derivative, by unit and by connectivity

# Level-0 macros stand two by two in channels A, B and C in index order, so the four rows
# that a reduce reads (consecutive macros) never take more than two macros of one channel
proc level0_channel {index} {
  lindex {A B C} [expr {($index / 2) % 3}]
}

# Flops and macros go by name. The first pattern that matches wins; the ring's shadow goes
# by its bit, after the ring map (black levels, bilateral, coring).
proc unit_region {name} {
  set name [plain_name $name]
  if {[regexp {^u_level0\.g_macro\[([0-9]+)\]} $name -> index]} {
    return [level0_channel $index]
  }
  if {[regexp {^u_ring\.shadow\[([0-9]+)\]} $name -> bit]} {
    if {$bit >= $::ring_coring_base} {
      return $::coring_shadow_region
    } elseif {$bit >= $::ring_bilateral_base} {
      return $::bilateral_region
    }
    return west
  }
  foreach {pattern region} $::region_of_unit {
    if {[regexp $pattern $name]} {
      return [expr {$region eq "bilateral" ? $::bilateral_region : $region}]
    }
  }
  return west
}

proc is_register {inst} {
  regexp {^sg13g2_(s?dfrbpq?_|slgcp_)} [[$inst getMaster] getName]
}

# Synthesis buffers go before placement and are not counted
proc is_counted {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && ![string match sg13g2_buf_* [$master getName]]}
}

proc cell_area_um2 {inst} {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [[ord::get_db] findMaster $twin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Gates have flat names, so each goes with the register, macro or output port that its
# output reaches first: a breadth-first walk backwards from every data input, level by
# level, so that a cone of logic goes with the stage that captures it.
proc assign_regions {block} {
  set region {}
  set frontier {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![is_register $inst]} continue
    set home [unit_region [$inst getName]]
    dict set region [$inst getName] $home
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE}} continue
      lappend frontier [list [$iterm getNet] $home]
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
      set home [expr {[string match out_* [$bterm getName]] ? "east" : "west"}]
      lappend frontier [list [$bterm getNet] $home]
    }
  }
  while {[llength $frontier] > 0} {
    set next {}
    foreach entry $frontier {
      lassign $entry net home
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        if {[dict exists $region [$driver getName]]} continue
        dict set region [$driver getName] $home
        foreach input [$driver getITerms] {
          if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
            lappend next [list [$input getNet] $home]
          }
        }
      }
    }
    set frontier $next
  }
  return $region
}

# Cell area at placement start by region, flops as their scan twins
proc region_areas {block region} {
  set areas {}
  foreach name $::region_names {
    dict set areas $name 0.0
  }
  dict set areas unreached 0.0
  foreach inst [$block getInsts] {
    if {![is_counted $inst]} continue
    set home [expr {[dict exists $region [$inst getName]] ? [dict get $region [$inst getName]] : "unreached"}]
    dict set areas $home [expr {[dict get $areas $home] + [cell_area_um2 $inst]}]
  }
  return $areas
}
