# Steps that every floorplan check shares: misses, the macros by row, their orientations,
# the keep-outs and the side of each pin

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "MISS: $text"
}
proc um {value} {
  expr {double($value) / $::dbu}
}

# Sixteen of the kit's 256x48 macros, their area and the rows they stand in by lower edge
proc collect_macros {} {
  set ::macros {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend ::macros $inst
    }
  }
  if {[llength $::macros] != 16} {
    miss "[llength $::macros] macros, not 16"
  }
  set ::macro_area 0.0
  set ::rows {}
  foreach inst $::macros {
    set box [$inst getBBox]
    set ::macro_area [expr {$::macro_area + [um [$box dx]] * [um [$box dy]]}]
    if {[[$inst getMaster] getName] ne $::sram_master} {
      miss "[$inst getName] is a [[$inst getMaster] getName]"
    }
    dict lappend ::rows [$box yMin] $inst
  }
  set ::row_keys [lsort -integer [dict keys $::rows]]
}

# A row's pins face north in MX and south in R0; channels lie between an MX row and the
# R0 row above it
proc check_orientations {expected} {
  set facing {}
  foreach key $::row_keys {
    set orientations [lsort -unique [lmap inst [dict get $::rows $key] {$inst getOrient}]]
    if {[llength $orientations] != 1 || [lindex $orientations 0] ni {R0 MX}} {
      miss [format "row at %.2f um has orientations %s, not one of R0 and MX" [um $key] $orientations]
    }
    lappend facing [lindex $orientations 0]
  }
  if {$facing ne $expected} {
    miss "row orientations from south to north are $facing, not $expected"
  }
}

# Keep-outs: no cell and no row within the halo of a macro. Fill of a final layout counts
# for the keep-outs but not for the cell area, which comes back.
proc check_keep_outs {} {
  set halo [expr {round($::macro_halo * $::dbu) - 1}]
  set cell_area 0.0
  set intruders 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    if {![regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
      set cell_area [expr {$cell_area + [um [$box dx]] * [um [$box dy]]}]
    }
    foreach macro $::macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        incr intruders
      }
    }
  }
  if {$intruders > 0} {
    miss "$intruders cells within $::macro_halo um of a macro"
  }
  foreach row [$::block getRows] {
    set box [$row getBBox]
    foreach macro $::macros {
      set keep [$macro getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        miss "row [$row getName] lies within the halo of [$macro getName]"
      }
    }
  }
  return $cell_area
}

# Edge of a port's one pin shape on a signal layer, with its shape, or nothing
proc pin_side {bterm} {
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    miss "port $name has [llength $pins] pins"
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    miss "port $name is on $layer"
  }
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  return [list $side $box]
}

# A pin against the first range whose patterns match its port, as {edge low high} in um
# along the edge; gives the pin's position, or nothing where no range matches
proc check_pin_range {name side box ranges {kind ""}} {
  set range ""
  foreach {patterns region} $ranges {
    foreach pattern $patterns {
      if {$range eq "" && [string match $pattern $name]} {
        set range $region
      }
    }
  }
  if {$range eq ""} {
    miss "port $name has no ${kind}range"
    return ""
  }
  lassign $range edge low high
  set edge_side [dict get {left west right east bottom south top north} $edge]
  if {$side in {west east}} {
    set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  } else {
    set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  if {$side ne $edge_side || $position < $low || $position > $high} {
    miss [format "port %s at %.2f um on the %s edge lies outside its %srange %s" $name $position $side $kind $range]
  }
  return $position
}
