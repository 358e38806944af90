# Strong drivers on the coarse bank's read data into expand, read by the clock tree stage
# before its repair (review item S3)

# Expand's lane registers load straight from the bank's read-data mux, whose a22oi gates
# and the lane muxes behind them are 1x cells driving wires across channel D. Every
# combinational cell in the fan-in of the lane registers back to the bank's registers,
# and every buffer of the capture_hit trees, whose output slew at the slow corner is over
# the bound takes the next size up to 4x, or a 4x buffer where its family has no larger
# size. The repair then meets hold again on the short paths that this speeds up.
set strong_slew_bound 0.5
set strong_most 4
set strong_buffer sg13g2_buf_4

proc driver_sizes {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} {
    return {}
  }
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach cell [$lib getMasters] {
      if {[regexp "^${family}_(\[0-9\]+)\$" [$cell getName] -> other] && $other > $size} {
        lappend sizes $other
      }
    }
  }
  return [lsort -integer $sizes]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# Combinational cells in the fan-in of a pin, up to registers and macros
proc fanin_cells {iterm found} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return $found
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [dict exists $found [$inst getName]]} continue
    dict set found [$inst getName] $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set found [fanin_cells $input $found]
      }
    }
  }
  return $found
}

# Buffers and inverters below a net
proc tree_below {net found} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} continue
    dict set found [$inst getName] $inst
    set found [tree_below [[output_of $inst] getNet] $found]
  }
  return $found
}

set strong_block [ord::get_db_block]
set strong_candidates {}
foreach inst [$strong_block getInsts] {
  set name [plain_name [$inst getName]]
  if {[regexp {^u_coarse\.u_expand\.(upper|lower)_(even|odd)\[} $name] && [[$inst getMaster] isSequential]} {
    set strong_candidates [fanin_cells [$inst findITerm D] $strong_candidates]
  } elseif {[regexp {^u_coarse\.u_bank\.g_macro\[[0-9]+\]\.capture_hit} $name]} {
    set strong_candidates [tree_below [[output_of $inst] getNet] $strong_candidates]
  }
}

set strong_sized 0
set strong_buffered 0
set strong_index 0
foreach {name inst} $strong_candidates {
  set output [output_of $inst]
  if {$output eq "" || [[$output getNet] getSigType] ne "SIGNAL"} continue
  set pin [get_pins [$output getName]]
  if {[get_property $pin slew_max] <= $strong_slew_bound} continue
  set master [[$inst getMaster] getName]
  set sizes {}
  foreach size [driver_sizes $master] {
    if {$size <= $strong_most} {
      lappend sizes $size
    }
  }
  if {[llength $sizes] > 0} {
    regexp {^(.*)_[0-9]+$} $master -> family
    replace_cell [get_cells [$inst getName]] ${family}_[lindex $sizes end]
    incr strong_sized
  } else {
    insert_buffer -buffer_cell $strong_buffer -net [get_nets [[$output getNet] getName]] \
      -buffer_name strong_buffer_$strong_index -net_name strong_net_$strong_index
    incr strong_index
    incr strong_buffered
  }
}
puts "strong drivers: [expr {[dict size $strong_candidates]}] cells in the read-data cones and capture_hit trees, $strong_sized sized up, $strong_buffered buffered"
