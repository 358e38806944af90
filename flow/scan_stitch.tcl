# Scan chains stitched by location: eight chains, balanced within each clock domain

source flow/settings.tcl
read_libraries
read_db $build_dir/4_global_place.odb

set block [ord::get_db_block]
set db [ord::get_db]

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

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {net} {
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

proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName].scan_q"]
    $output connect $net
  }
  return $net
}

# Scan flops by clock domain
set domains {}
set domain_of {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock ni {core_clk ring_clk}} {
    error "[$inst getName] is clocked from '$clock', not from a clock port"
  }
  dict lappend domains $clock $inst
  dict set domain_of [$inst getName] $clock
}

# A synchroniser's first stage takes its data from the other domain; no chain ends on one
proc first_stage {inst} {
  lassign [driver_of [[$inst findITerm D] getNet]] kind driver
  if {$kind ne "cell"} {
    return 0
  }
  set source [[$driver getInst] getName]
  return [expr {[dict exists $::domain_of $source] && [dict get $::domain_of $source] ne [dict get $::domain_of [$inst getName]]}]
}

# Chains per domain in proportion to its flops
set total [llength [dict get $domains core_clk]]
set ring_count [llength [dict get $domains ring_clk]]
set total [expr {$total + $ring_count}]
set ring_chains [expr {max(1, round(double($scan_chain_count) * $ring_count / $total))}]
set chain_counts [dict create core_clk [expr {$scan_chain_count - $ring_chains}] ring_clk $ring_chains]

# Order: west to east and back in bands of rows, from the south edge where the scan ports are
set band [expr {round(40.0 * [$block getDbUnitsPerMicron])}]
proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set row [expr {[$box yCenter] / $::band}]
    set x [expr {$row % 2 == 0 ? [$box xCenter] : -[$box xCenter]}]
    lappend keyed [list $row $x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# One buffer of scan_mode serves the eight output gates, within the fanout limit of 8
set scan_mode_port [[$block findBTerm scan_mode] getNet]
set scan_mode [odb::dbNet_create $block scan_mode_gates]
set scan_mode_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] scan_mode_buffer]
[$scan_mode_buffer findITerm A] connect $scan_mode_port
[$scan_mode_buffer findITerm X] connect $scan_mode
set port_box [[lindex [[$block findBTerm scan_mode] getBPins] 0] getBBox]
$scan_mode_buffer setLocation [$port_box xMin] [expr {[[$block getCoreArea] yMin]}]
$scan_mode_buffer setPlacementStatus PLACED
set gate_master [$db findMaster $scan_gate_master]
set port 0
foreach clock {core_clk ring_clk} {
  set ordered [serpentine [dict get $domains $clock]]
  set chains [dict get $chain_counts $clock]
  set count [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set members [lrange $ordered $first $last]
    if {[first_stage [lindex $members end]]} {
      set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
    }

    # Scan input, then each flop from the one before
    set bterm [$block findBTerm "scan_in\[$port\]"]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$port\]"]
      $bterm connect $net
    }
    foreach inst $members {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }

    # Scan output through an AND with scan_mode, so it stays 0 in function, and a buffer
    # at the port, which the port buffering passes over as constant in function
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$port"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$port"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm X] connect $gated_net
    set out_port [$block findBTerm "scan_out\[$port\]"]
    $out_port disconnect
    set out_net [odb::dbNet_create $block "scan_out_port_$port"]
    $out_port connect $out_net
    set port_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] "scan_out_buffer_$port"]
    [$port_buffer findITerm A] connect $gated_net
    [$port_buffer findITerm X] connect $out_net
    set box [[lindex [$out_port getBPins] 0] getBBox]
    foreach cell [list $gate $port_buffer] {
      $cell setLocation [$box xMin] [[$block getCoreArea] yMin]
      $cell setPlacementStatus PLACED
    }

    puts "scan chain $port: $clock, [llength $members] flops"
    incr port
  }
}

# Buffers, then tie cells, that drove only the scan outputs
proc remove_unread {pattern} {
  foreach inst [$::block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set readers 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        set readers [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$readers == 0} {
      odb::dbInst_destroy $inst
    }
  }
}
remove_unread sg13g2_buf_*
remove_unread sg13g2_tie*

write_stage 5_scan_stitch
