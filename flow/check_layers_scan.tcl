# Routing layers and scan chains, held by every floorplan check

# Routing layers: signals on Metal1 to Metal5, the top straps on TopMetal1 and TopMetal2
lassign [split $signal_layers -] low high
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
if {[lsearch $order $low] < 0 || [lsearch $order $high] < 0 || [lsearch $order $high] > 4} {
  miss "signal layers $signal_layers reach beyond Metal1 to Metal5"
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    set layer [[$decoder getLayer] getName]
    if {[lsearch $order $layer] > 4} {
      miss "net [$net getName] is routed on $layer"
      break
    }
  }
}
foreach supply {VDD VSS} {
  set layers {}
  set net [$block findNet $supply]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  foreach layer {Metal1 Metal5 TopMetal1 TopMetal2} {
    if {$layer ni $layers} {
      miss "$supply has no straps on $layer"
    }
  }
}

# Scan: every chain from scan_in through SCD pins to an AND with scan_mode and scan_out,
# one clock domain a chain, balanced within each domain
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list cell $iterm]
    }
  }
  return {}
}
proc clock_port {net} {
  while {$net ne "NULL"} {
    lassign [driver_of $net] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "cell"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
# The driver behind buffers, delay cells and pairs of inverters
proc through_buffers {net} {
  set inverted 0
  while {1} {
    lassign [driver_of $net] kind driver
    if {$kind ne "cell" || ![regexp {^sg13g2_(buf|dlygate|inv)} [[[$driver getInst] getMaster] getName] -> type]} {
      if {$inverted} {
        return [list inverted $driver]
      }
      return [list $kind $driver]
    }
    if {$type eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
  if {[regexp {^sg13g2_(dfrbpq?|dlh|dll)} [[$inst getMaster] getName]]} {
    miss "[$inst getName] is a [[$inst getMaster] getName], not a scan flop"
  }
}
set chains {}
set chain_count 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  incr chain_count
  lassign [through_buffers [$bterm getNet]] kind driver
  set gate [expr {$kind eq "cell" ? [$driver getInst] : "NULL"}]
  if {$gate eq "NULL" || ![string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    miss "scan_out\[$index\] is not driven by an AND gate"
    continue
  }
  set tail ""
  set gated 0
  foreach pin {A B} {
    lassign [through_buffers [[$gate findITerm $pin] getNet]] kind source
    if {$kind eq "port" && $source eq "scan_mode"} {
      set gated 1
    } elseif {$kind eq "cell"} {
      set tail [$source getInst]
    }
  }
  if {!$gated || $tail eq ""} {
    miss "scan_out\[$index\] is not the last flop's output gated by scan_mode"
    continue
  }

  # Walk back from the last flop through the SCD pins
  set length 0
  set domains {}
  set inst $tail
  while {1} {
    if {![dict exists $scan_flops [$inst getName]]} {
      miss "chain $index passes [$inst getName], which is no scan flop"
      break
    }
    if {[dict get $scan_flops [$inst getName]]} {
      miss "[$inst getName] lies in two chains"
      break
    }
    dict set scan_flops [$inst getName] 1
    incr length
    lappend domains [clock_port [[$inst findITerm CLK] getNet]]
    if {[[$inst findITerm SCE] getNet] eq "NULL" || [lindex [through_buffers [[$inst findITerm SCE] getNet]] 1] ne "scan_en"} {
      miss "[$inst getName] does not take its scan enable from scan_en"
    }
    lassign [through_buffers [[$inst findITerm SCD] getNet]] kind source
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$index\]"} {
        miss "chain $index starts at $source"
      }
      break
    }
    if {$kind ne "cell"} {
      miss "chain $index is open at [$inst getName]"
      break
    }
    set inst [$source getInst]
  }
  set domains [lsort -unique $domains]
  puts "scan chain $index: $length flops on $domains"
  if {[llength $domains] != 1} {
    miss "chain $index mixes clock domains $domains"
  }
  dict lappend chains [lindex $domains 0] $length
}
if {$chain_count != $scan_chain_count} {
  miss "$chain_count scan chains, not $scan_chain_count"
}
dict for {domain lengths} $chains {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > 1} {
    miss "chains on $domain differ by $spread flops: $lengths"
  }
}
set unstitched [llength [lsearch -all [dict values $scan_flops] 0]]
if {$unstitched > 0} {
  miss "$unstitched scan flops are in no chain"
}

# scan_en reaches its flops through a buffer tree
set fanout [expr {[llength [[[$block findBTerm scan_en] getNet] getITerms]]}]
if {$fanout > 8} {
  miss "scan_en drives $fanout pins without a buffer"
}

if {[llength $misses] > 0} {
  puts "floorplan check: [llength $misses] misses in $def_file"
  exit 1
}
puts "floorplan check: all targets held in $def_file"
exit 0
