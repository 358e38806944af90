# Nets that cross macro rows 2 and 3, between the north channel and the spine, on a placed
# or routed DEF. A net crosses when it has pins above row 2's macros and below row 3's.

source flow/settings.tcl
set def_file $::env(CROSSINGS_DEF)
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Band of the two rows, from the frozen macro places
set row2_low [expr {round(1134.00 * $dbu)}]
set row3_low [expr {round(994.14 * $dbu)}]
set macro_height [[[$block findInst [lindex [dict keys $frozen_macro_places] 6]] getMaster] getHeight]
set band_high [expr {$row2_low + $macro_height}]
set band_low $row3_low
puts [format "band: %.2f to %.2f um" [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]]

# Driver of a net through buffers and inverters, which the repair adds
proc root_driver {net} {
  for {set step 0} {$step < 32} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}

set crossing 0
set test_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set above 0
  set below 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    if {$y >= $band_high} {
      set above 1
    } elseif {$y < $band_low} {
      set below 1
    }
  }
  foreach bterm [$net getBTerms] {
    set below 1
  }
  if {$above && $below} {
    incr crossing
    set driver [root_driver $net]
    if {[string match *mbist* $driver]} {
      lappend test_nets "[$net getName] from $driver"
    }
  }
}
puts "crossings of rows 2 and 3: $crossing nets"
puts "of them driven by the self-test's registers: [llength $test_nets]"
foreach name [lsort $test_nets] {
  puts "  $name"
}
