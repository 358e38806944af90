# Revision R's first round on revision B's final base database: the retention cells of the
# golden netlist go into free sites beside their fan-in and fan-out with every existing cell
# locked, each new flop joins a nearby leaf of its own clock and a scan chain of its own
# domain, and only new and changed nets are routed.

source eco/grade150/grade_common.tcl
set ::CORE_PERIOD 7.575
set ::CORE_SETUP_UNCERTAINTY 0.227
set report_periods {7.575}
set round_dir $::env(RETAIN_OUT)
set eco_dir $round_dir
file mkdir $round_dir
read_routed $::env(RETAIN_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set base_cells [def_cell_table $::env(RETAIN_BASE_DEF)]
set before [timing_summary before]
set start_cells [cell_table]
set start_nets [net_table]

# Revision B's hold at the SRAM inputs and at the flops is the floor
set ::base_hold {}
foreach name {macro_hold_func_slow flop_hold_func_slow macro_hold_func_fast flop_hold_func_fast} {
  dict set ::base_hold $name [dict get [lrange $before 1 end] $name]
}

remove_fillers
foreach {layer adjustment} $routing_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Edits of the golden netlist
set channel [open $::env(RETAIN_EDITS) r]
set edits [read $channel]
close $channel

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the start database"
  }
  return $inst
}

proc net_named {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

# The layout net of a golden connection; clocks, ties and scan come later
set advance [[ord::get_db_block] findNet u_settings.advance_branch]
if {$advance eq "NULL"} {
  error "no advance branch from revision B's round"
}

proc layout_net {reference} {
  lassign $reference kind value
  switch $kind {
    new {return [net_named $value]}
    driver {
      lassign $value name pin
      set net [[[find_inst $name] findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "$name/$pin drives no net"
      }
      return $net
    }
    load {
      lassign $value name pin
      return [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      # Behind the port's input buffer, which the base has on every input
      set net [[[ord::get_db_block] findBTerm $value] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
          return [[output_iterm [$iterm getInst]] getNet]
        }
      }
      return $net
    }
    advance {return $::advance}
    default {return ""}
  }
}

# The nets of the revision B registers that the base values take over, before the rewiring
set resolved {}
foreach cell [dict get $edits cells] {
  dict for {pin reference} [dict get $cell pins] {
    dict set resolved [dict get $cell name] $pin [layout_net $reference]
  }
}

# New cells, flops as their scan twins
set new_cells {}
set new_flops {}
set clock_of {}
set tie_pins {}
foreach cell [dict get $edits cells] {
  set name [dict get $cell name]
  set master [dict get $cell master]
  set flop [regsub {^sg13g2_dfrbpq_} $master sg13g2_sdfrbpq_]
  set inst [odb::dbInst_create $block [$db findMaster $flop] $name]
  if {$inst eq "NULL"} {
    error "could not create $name ($flop)"
  }
  lappend new_cells $inst
  if {$flop ne $master} {
    lappend new_flops $inst
  }
  dict for {pin reference} [dict get $cell pins] {
    lassign $reference kind value
    set iterm [$inst findITerm $pin]
    switch $kind {
      clock {dict set clock_of $inst $value}
      tie {lappend tie_pins $iterm}
      default {$iterm connect [dict get $resolved $name $pin]}
    }
  }
}
puts "eco: [llength $new_cells] cells added, [llength $new_flops] of them scan flops"

# Changed registers take the new cones
foreach rewire [dict get $edits rewire] {
  set iterm [[find_inst [dict get $rewire cell]] findITerm [dict get $rewire pin]]
  $iterm disconnect
  $iterm connect [layout_net [dict get $rewire net]]
}

# Cells of the replaced cones go, with the repair's buffers that fed only them
set removed {}
set pending [lmap name [dict get $edits remove] {find_inst $name}]
while {[llength $pending]} {
  set inst [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName]]} {
        lappend pending $driver
      }
    }
  }
}
puts "eco: [llength $removed] cells removed: [join $removed {, }]"
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# The constraints again, so that the shadow's crossing exceptions cover the new flops
read_mode_constraints

# Places and buffer trees
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "net [$net getName] has no driver"
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

proc mean_place {insts} {
  set points [lmap inst $insts {center $inst}]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  list $x $y
}

# Loads on a buffer tree (scan enable, reset). Each new pin joins the nearest net of the
# tree, of the root's polarity, that has fewer than eight loads within reach; the rest are
# grouped by place, eight at most, behind a new buffer on the nearest such net.
proc tree_nets {root} {
  set found {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    if {!$inverted} {
      lappend found $net
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_buf_} $master]} {
        lappend nets [list [[output_iterm $inst] getNet] $inverted]
      } elseif {[regexp {^sg13g2_inv_} $master]} {
        lappend nets [list [[output_iterm $inst] getNet] [expr {!$inverted}]]
      }
    }
  }
  return $found
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc driver_place {net} {
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  center [driver_inst $net]
}

proc nearest_with_room {nets here {reach ""}} {
  set best ""
  foreach net $nets {
    if {[load_count $net] > 7} continue
    set gap [distance $here [driver_place $net]]
    if {($reach eq "" || $gap <= $reach) && ($best eq "" || $gap < $best_distance)} {
      set best $net
      set best_distance $gap
    }
  }
  return $best
}

set fanout_buffers 0
proc attach_to_tree {root pins reach {buffers 1}} {
  set nets [tree_nets $root]
  set waiting {}
  foreach iterm $pins {
    $iterm disconnect
    set net [nearest_with_room $nets [center [$iterm getInst]] [expr {$buffers ? $reach : ""}]]
    if {$net eq "" && !$buffers} {
      set net $root
    }
    if {$net eq ""} {
      lappend waiting $iterm
    } else {
      $iterm connect $net
    }
  }
  set added {}
  while {[llength $waiting]} {
    set seed [lindex $waiting 0]
    set near [lsort -real -index 1 [lmap iterm $waiting {list $iterm [distance [center [$seed getInst]] [center [$iterm getInst]]]}]]
    set group [lmap entry [lrange $near 0 7] {lindex $entry 0}]
    set waiting [lmap iterm $waiting {expr {$iterm in $group ? [continue] : $iterm}}]
    set here [mean_place [lmap iterm $group {$iterm getInst}]]
    set source [nearest_with_room $nets $here]
    if {$source eq ""} {
      error "no net of the tree from [$root getName] has room"
    }
    set name u_retain.fanout_$::fanout_buffers
    incr ::fanout_buffers
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_2] $name]
    set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    lassign $here x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend ::new_cells $buffer
    dict set ::is_new $buffer 1
    lappend added $name
  }
  return $added
}

# First places: each new cell at the mean of its neighbours' places, the existing ones fixed.
# Nets of more than 16 pins (reset, scan enable) and ports do not pull, so the retain
# fields' shadow flops stand beside the released ones and not at ring_in.
set is_new {}
foreach inst $new_cells {
  dict set is_new $inst 1
}

# Existing nets that feed buffers or inverters are roots of trees (the ring's clear, the
# reset, data nets that the repair buffered); a new pin on one joins the tree's nearest net
# with room later, or the root, and does not pull here.
set tree_roots {}
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other isInputSignal] && ![dict exists $is_new $other_inst] &&
          [regexp {^sg13g2_(buf|inv)_} [[$other_inst getMaster] getName]]} {
        dict lappend tree_roots $net $iterm
        break
      }
    }
  }
}

set neighbours {}
foreach inst $new_cells {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
    if {[dict exists $tree_roots $net]} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $is_new $other_inst]} {
        lappend moving $other_inst
      } else {
        lappend fixed [center $other_inst]
      }
    }
  }
  dict set neighbours $inst [list $fixed $moving]
}

# The retain fields' active and shadow flops stand beside the released fields' last flops,
# whose clock trees they join. They keep these first places through the placer, which
# otherwise drew them west with the retain line into the free sites between the macros.
set anchored {}
foreach {pattern anchor} {
  {^u_settings\.coring\\\[10[5-7][0-9]\\\]} {u_settings.coring[1055]$_DFF_PP0_}
  {^u_ring\.shadow\\\[16[3-4][0-9]\\\]} {u_ring.shadow[1631]$_SDFF_PP0_}
} {
  set place_of_anchor [center [find_inst $anchor]]
  foreach inst $new_cells {
    if {![regexp $pattern [$inst getName]]} continue
    lassign [dict get $neighbours $inst] fixed moving
    dict set neighbours $inst [list [concat $fixed [lrepeat 4 $place_of_anchor]] $moving]
    lappend anchored $inst
  }
}

set core [$block getCoreArea]
set start_place [list [expr {([$core xMin] + [$core xMax]) / 2.0}] [expr {([$core yMin] + [$core yMax]) / 2.0}]]
set place {}
foreach inst $new_cells {
  dict set place $inst $start_place
}
for {set pass 0} {$pass < 60} {incr pass} {
  set next {}
  foreach inst $new_cells {
    lassign [dict get $neighbours $inst] fixed moving
    set points $fixed
    foreach other $moving {
      lappend points [dict get $place $other]
    }
    if {![llength $points]} {
      dict set next $inst [dict get $place $inst]
      continue
    }
    set x [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]]
    set y [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]]
    dict set next $inst [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
  }
  set place $next
}
foreach inst $new_cells {
  lassign [dict get $place $inst] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

dict for {root pins} $tree_roots {
  attach_to_tree $root [lsort -unique $pins] 0 0
}
puts "eco: [dict size $tree_roots] tree nets reached by new pins"

# Parasitics for timing before the route: the start's extracted wires for every net that
# kept its pins, the estimate for new and changed nets
proc read_mixed_parasitics {estimate} {
  estimate_parasitics $estimate
  set changed [open $::round_dir/changed_nets.txt w]
  dict for {name pins} [net_table] {
    if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $pins} {
      puts $changed $name
    }
  }
  close $changed
  foreach corner {slow fast} {
    set kept $::round_dir/kept_$corner.spef
    puts [exec $::env(PYTHON) eco/retain/keep_parasitics.py $::eco_dir/parasitics/bnr_$corner.spef $kept $::round_dir/changed_nets.txt]
    foreach mode $::timing_modes {
      read_spef -corner ${mode}_$corner $kept
    }
    file delete $kept
  }
}

# New cells whose output slew is over the limit drive long wires: they take the next size of
# their family until it is met. A cell whose family has no larger size (the XOR and XNOR
# gates) gets a 4x buffer beside it where its slew is over 1 ns.
set slow_buffers 0
proc size_slow_drivers {limit} {
  set sized 0
  set buffered 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[dict exists $::start_cells $name] || [[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_([0-9]+)$} $master -> family size] || [string match sg13g2_tie* $master]} continue
      set slow ""
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set pin [get_pins [$iterm getName]]
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} {
          set slow [$iterm getNet]
        }
      }
      if {$slow eq ""} continue
      set bigger ""
      foreach other [family_sizes $master] {
        if {$other > $size && $bigger eq ""} {
          set bigger ${family}_$other
        }
      }
      if {$bigger ne ""} {
        replace_cell [get_cells $name] $bigger
        incr count
      } elseif {![string match sg13g2_buf_* $master] && $slew > 1.0} {
        lassign [center $inst] x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$slow getName]] \
          -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
          -buffer_name u_retain.drive_$::slow_buffers -net_name u_retain.drive_${::slow_buffers}_net]
        incr ::slow_buffers
        incr buffered
        incr count
      }
    }
    incr sized $count
    if {!$count} break
  }
  puts "eco: $sized sizes and buffers taken by new cells with output slew over $limit ns, $buffered of them buffers"
}

# The repair's own pricing often takes back the sizes on the new paths, so each new cell on a
# path that still misses takes the next size of its family, in passes while the worst
# slack improves
proc size_new_cells {target} {
  set scene [scene_named func_slow]
  set worst [slack_ns [sta::worst_slack_scene $scene max]]
  for {set pass 0} {$pass < 6} {incr pass} {
    set paths [find_timing_paths -path_delay max -scenes $scene -slack_max $target -group_path_count 200 -endpoint_path_count 1]
    if {![llength $paths]} break
    set sized {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        set name [$inst getName]
        if {[dict exists $::start_cells $name] || [dict exists $sized $name]} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_([0-9]+)$} $master -> family size]} continue
        set bigger ""
        foreach other [family_sizes $master] {
          if {$other > $size && $bigger eq ""} {
            set bigger ${family}_$other
          }
        }
        if {$bigger eq ""} continue
        replace_cell [get_cells $name] $bigger
        dict set sized $name $master
      }
    }
    set now [slack_ns [sta::worst_slack_scene $scene max]]
    puts "eco: sizing pass $pass, [llength $paths] ends under $target ns, [dict size $sized] new cells sized up, worst $worst to $now"
    if {$now < $worst} {
      dict for {name master} $sized {
        replace_cell [get_cells $name] $master
      }
      puts "eco: sizing pass $pass taken back"
      break
    }
    set worst $now
  }
}

# Every existing cell locked but those the repair resized, whatever its status. The repairs
# run with them locked too: their own legalising once moved a clock-tree cell by one site.
proc lock_existing {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || ![dict exists $::start_cells $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $::start_cells $name] 0]} continue
    set status [$inst getPlacementStatus]
    if {$status ne "LOCKED"} {
      lappend locked [list $inst $status]
      $inst setPlacementStatus LOCKED
    }
  }
  return $locked
}

proc unlock {locked} {
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}

proc place_new_cells {displacement} {
  set locked [lock_existing]
  detailed_placement -max_displacement $displacement
  unlock $locked
}

# The retain stage, from its flops and the last marker flops to the output registers, is
# fenced into a box around the output registers at the east edge. Left to the placer it
# spread between the threshold registers and the port registers, and its last gates drove
# several hundred microns of wire into the output registers. The long wires now fall in
# the threshold stage, which has the margin.
proc retain_stage_cells {} {
  set cells {}
  set pending {}
  for {set bit 0} {$bit < 48} {incr bit} {
    lappend pending [[[find_inst "u_coring.out_quad\[$bit\]\$_DFF_PP0_"] findITerm D] getNet]
  }
  foreach marker {valid sos eos sol eol} {
    lappend pending [[[find_inst "u_coring.out_$marker\$_DFF_PP0_"] findITerm D] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver [driver_inst $net]
    if {![dict exists $::is_new $driver] || [dict exists $cells $driver]} continue
    dict set cells $driver 1
    if {[regexp {^sg13g2_sdf} [[$driver getMaster] getName]]} continue
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
  dict keys $cells
}

set fence_margin [expr {100 * $dbu}]
set fence_width [expr {$::env(RETAIN_FENCE_WIDTH) * $dbu}]
set outputs {}
for {set bit 0} {$bit < 48} {incr bit} {
  lappend outputs [find_inst "u_coring.out_quad\[$bit\]\$_DFF_PP0_"]
}
set ys [lmap inst $outputs {lindex [center $inst] 1}]
set x1 [$core xMax]
set x0 [expr {$x1 - $fence_width}]
set y0 [expr {int(max([$core yMin], [tcl::mathfunc::min {*}$ys] - $fence_margin))}]
set y1 [expr {int(min([$core yMax], [tcl::mathfunc::max {*}$ys] + $fence_margin))}]
set region [odb::dbRegion_create $block u_retain.stage]
odb::dbBox_create $region $x0 $y0 $x1 $y1
set group [odb::dbGroup_create $region u_retain.stage]
set members [retain_stage_cells]
foreach inst $members {
  $group addInst $inst
  lassign [center $inst] x y
  $inst setLocation [expr {int(max($x0, $x))}] [expr {int(min($y1, max($y0, $y)))}]
}
puts "eco: retain stage, [llength $members] cells, fenced in [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}]"

# The placer spreads the new cells into the free sites around those places
set locked [lock_existing]
foreach inst $anchored {
  $inst setPlacementStatus LOCKED
}
global_placement -incremental -skip_io -density $::env(RETAIN_DENSITY)
unlock $locked
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
place_new_cells 100
foreach inst [$group getInsts] {
  $group removeInst $inst
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region

# Tie-high pins of the new flops without a reset join the nearest tie-high cell of the base
# that drives fewer than eight pins within reach; the rest get tie cells of their own, eight
# pins a cell, by place
proc pin_place {iterm} {
  center [$iterm getInst]
}

set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_tiehi" && [dict exists $start_cells [$inst getName]]} {
    lappend tie_nets [[$inst findITerm L_HI] getNet]
  }
}
set tie_reach [expr {60 * $dbu}]
set waiting {}
foreach iterm $tie_pins {
  set net [nearest_with_room $tie_nets [pin_place $iterm] $tie_reach]
  if {$net eq ""} {
    lappend waiting $iterm
  } else {
    $iterm connect $net
  }
}
set shared [expr {[llength $tie_pins] - [llength $waiting]}]

set ordered [lsort -command {apply {{a b} {
  lassign [pin_place $a] ax ay
  lassign [pin_place $b] bx by
  set band_a [expr {int($ay / 50000)}]
  set band_b [expr {int($by / 50000)}]
  expr {$band_a != $band_b ? $band_a - $band_b : ($ax < $bx ? -1 : ($ax > $bx ? 1 : 0))}
}}} $waiting]
set tie_count 0
for {set first 0} {$first < [llength $ordered]} {incr first 8} {
  set group [lrange $ordered $first [expr {$first + 7}]]
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] u_retain.tie_high_$tie_count]
  set net [odb::dbNet_create $block u_retain.tie_high_${tie_count}_net]
  [$tie findITerm L_HI] connect $net
  foreach iterm $group {
    $iterm connect $net
  }
  lassign [mean_place [lmap iterm $group {$iterm getInst}]] x y
  $tie setLocation [expr {int($x)}] [expr {int($y)}]
  $tie setPlacementStatus PLACED
  lappend new_cells $tie
  dict set is_new $tie 1
  incr tie_count
}
puts "eco: [llength $tie_pins] tie-high pins, $shared on tie cells of the base, $tie_count new tie cells"

# Clock leaves. A leaf is a clock net that reaches register clock pins; the trees are built
# of buffers and inverters. Each new flop joins the nearest leaf of its clock with at most
# seven sinks within reach. The rest are grouped by place, eight at most, and each group
# gets a new leaf cell, a copy of the nearest leaf's buffer or inverter on that leaf's input
# net where it has room, so that the group sees as many stages as its neighbours.
set leaf_reach [expr {120 * $dbu}]
set sink_reach [expr {40 * $dbu}]
set group_reach [expr {250 * $dbu}]

# Only leaves that clock flops alone are taken: the macros and clock gates hang on leaves of
# their own, higher in the tree, with an earlier arrival.
proc tree_leaves {gate_name} {
  set gate [find_inst $gate_name]
  set leaves {}
  set nets [list [[output_iterm $gate] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set flops 0
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master]} {
        lappend nets [[output_iterm $inst] getNet]
      } elseif {[regexp {^sg13g2_sdf} $master]} {
        incr flops
      } else {
        incr others
      }
    }
    if {$flops && !$others} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Rising clock arrival at a clock pin, midway between early and late, at the slow corner
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene [scene_named func_slow] -digits 4 $pin}
  if {![regexp {\((core|ring)_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc leaf_arrival {leaf} {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      return [clock_arrival [get_pins [$iterm getName]]]
    }
  }
}

# Leaves whose arrival lies within 0.1 ns of the median of the clock's leaves
proc balanced_leaves {leaves} {
  set arrivals {}
  foreach leaf $leaves {
    lappend arrivals [list $leaf [leaf_arrival $leaf]]
  }
  set sorted [lsort -real -index 1 $arrivals]
  set median [lindex [lindex $sorted [expr {[llength $sorted] / 2}]] 1]
  set kept [lmap entry $arrivals {expr {abs([lindex $entry 1] - $median) <= 0.1 ? [lindex $entry 0] : [continue]}}]
  puts "eco: [llength $kept] of [llength $leaves] leaves within 0.1 ns of the median arrival [format %.3f $median] ns"
  return $kept
}

proc sink_count {net} {
  expr {[llength [$net getITerms]] - 1}
}

set leaf_buffers {}
set clock_joins {}
foreach gate [lsort -unique [dict values $clock_of]] {
  set leaves [balanced_leaves [tree_leaves $gate]]
  set flops [lmap inst $new_flops {expr {[dict get $clock_of $inst] eq $gate ? $inst : [continue]}}]
  set joined 0

  # Existing leaves with room. The new flop must stand within reach of the leaf's buffer and
  # beside one of its sinks, so that the leaf's wire grows little: a sink 170 um from its
  # leaf's other sinks once raised a neighbour's clock slew over the limit at the typical corner.
  set waiting {}
  foreach flop $flops {
    set here [center $flop]
    set best ""
    set best_distance $leaf_reach
    foreach leaf $leaves {
      if {[sink_count $leaf] > 7} continue
      set gap [distance $here [center [driver_inst $leaf]]]
      if {$gap >= $best_distance} continue
      set beside 0
      foreach iterm [$leaf getITerms] {
        if {[$iterm isInputSignal] && [distance $here [center [$iterm getInst]]] <= $sink_reach} {
          set beside 1
          break
        }
      }
      if {$beside} {
        set best $leaf
        set best_distance $gap
      }
    }
    if {$best eq ""} {
      lappend waiting $flop
      continue
    }
    [$flop findITerm CLK] connect $best
    dict set clock_joins [$flop getName] [$best getName]
    incr joined
  }

  # New leaf buffers for the rest, each beside its group
  while {[llength $waiting]} {
    set seed [lindex [lsort -command {apply {{a b} {
      expr {[lindex [center $a] 0] < [lindex [center $b] 0] ? -1 : 1}
    }}} $waiting] 0]
    set near [lsort -real -index 1 [lmap flop $waiting {list $flop [distance [center $seed] [center $flop]]}]]
    set group {}
    foreach entry $near {
      lassign $entry flop gap
      if {[llength $group] < 8 && $gap <= $group_reach} {
        lappend group $flop
      }
    }
    set waiting [lmap flop $waiting {expr {$flop in $group ? [continue] : $flop}}]
    set here [mean_place $group]

    set sibling ""
    foreach leaf $leaves {
      set driver [driver_inst $leaf]
      if {![dict exists $start_cells [$driver getName]] || [$driver findITerm A] eq "NULL"} continue
      if {[sink_count [[$driver findITerm A] getNet]] > 7} continue
      set gap [distance $here [center $driver]]
      if {$sibling eq "" || $gap < $sibling_distance} {
        set sibling $driver
        set sibling_distance $gap
      }
    }
    if {$sibling eq ""} {
      error "no leaf of $gate has an input net with room for a new leaf cell"
    }
    set parent [[$sibling findITerm A] getNet]
    set index [llength $leaf_buffers]
    set buffer [odb::dbInst_create $block [$sibling getMaster] u_retain.clock_leaf_$index]
    set leaf [odb::dbNet_create $block u_retain.clock_leaf_${index}_net]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [output_iterm $buffer] connect $leaf
    lassign $here x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    dict set is_new $buffer 1
    foreach flop $group {
      [$flop findITerm CLK] connect $leaf
      dict set clock_joins [$flop getName] [$leaf getName]
    }
    lappend leaf_buffers [list [$buffer getName] [llength $group] [$sibling getName] [format %.0f [expr {$sibling_distance / $dbu}]]]
    puts "eco: new leaf cell [$buffer getName] for [llength $group] flops, a copy of [$sibling getName] [format %.0f [expr {$sibling_distance / $dbu}]] um away"
  }
  puts "eco: clock of $gate, [llength $leaves] leaves, [llength $flops] new sinks, $joined on existing leaves"
}

set scan_enable_root [[$block findBTerm scan_en] getNet]
set scan_enable_pins [lmap flop $new_flops {$flop findITerm SCE}]
foreach flop $new_flops {
  [$flop findITerm SCE] connect $scan_enable_root
}
set added [attach_to_tree $scan_enable_root $scan_enable_pins [expr {80 * $dbu}]]
puts "eco: scan enable to [llength $scan_enable_pins] new flops, [llength $added] new buffers"

set reset_pins {}
foreach flop $new_flops {
  set net [[$flop findITerm RESET_B] getNet]
  if {$net ne "NULL" && [[[driver_inst $net] getMaster] getName] ne "sg13g2_tiehi"} {
    lappend reset_pins [$flop findITerm RESET_B]
    set reset_root $net
  }
}
set added [attach_to_tree $reset_root $reset_pins [expr {80 * $dbu}]]
puts "eco: reset to [llength $reset_pins] new flops from [$reset_root getName], [llength $added] new buffers"

# Scan chains. A chain is followed from its scan input through buffers and delay cells to
# each flop's SCD. The 16 shadow flops join the ring-clock chain and the core flops are
# shared over the seven core-clock chains, by height as the chains run in bands, and each
# group is linked in one detour from the chain's link nearest to it.
proc next_scan_flop {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    if {$depth < 16 && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      set found [next_scan_flop [[output_iterm $inst] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set members {}
  while {1} {
    set scd [next_scan_flop $net]
    if {$scd eq ""} break
    set inst [$scd getInst]
    if {[dict exists $is_new $inst]} break
    lappend members [list $inst $scd]
    set net [[$inst findITerm Q] getNet]
  }
  dict set chains $chain $members
}

set core_chains {}
set ring_chains {}
dict for {chain members} $chains {
  set total 0
  foreach member $members {
    lassign [center [lindex $member 0]] x y
    set total [expr {$total + $y}]
  }
  set height [expr {$total / [llength $members]}]
  set ring 0
  foreach member $members {
    if {[string match "u_ring.shadow*" [[lindex $member 0] getName]]} {
      set ring 1
      break
    }
  }
  if {$ring} {
    lappend ring_chains [list $chain $height]
  } else {
    lappend core_chains [list $chain $height]
  }
}
set core_chains [lsort -real -index 1 $core_chains]
puts "eco: chains before: [join [lmap {chain members} $chains {string cat $chain: [llength $members]}] {, }]"

set ring_flops [lmap inst $new_flops {expr {[string match "u_ring.*" [$inst getName]] ? $inst : [continue]}}]
set core_flops [lmap inst $new_flops {expr {[string match "u_ring.*" [$inst getName]] ? [continue] : $inst}}]

# Core chains take their shares in order of length, so that they end within one flop
set lengths {}
foreach entry $core_chains {
  dict set lengths [lindex $entry 0] [llength [dict get $chains [lindex $entry 0]]]
}
set shares {}
foreach entry $core_chains {
  dict set shares [lindex $entry 0] 0
}
for {set flop 0} {$flop < [llength $core_flops]} {incr flop} {
  set shortest ""
  foreach entry $core_chains {
    set chain [lindex $entry 0]
    set length [expr {[dict get $lengths $chain] + [dict get $shares $chain]}]
    if {$shortest eq "" || $length < $shortest_length} {
      set shortest $chain
      set shortest_length $length
    }
  }
  dict incr shares $shortest
}
set by_height [lsort -command {apply {{a b} {
  expr {[lindex [center $a] 1] < [lindex [center $b] 1] ? -1 : 1}
}}} $core_flops]
set groups {}
set first 0
foreach entry $core_chains {
  set chain [lindex $entry 0]
  set count [dict get $shares $chain]
  dict set groups $chain [lrange $by_height $first [expr {$first + $count - 1}]]
  incr first $count
}
dict set groups [lindex [lindex $ring_chains 0] 0] $ring_flops

# Links are taken only between flops east of the macro rows, so that no new scan wire
# crosses them
set east_of_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set east_of_macros [expr {max($east_of_macros, [[$inst getBBox] xMax])}]
  }
}

proc link_group {members group} {
  # The link east of the macro rows nearest the group's middle, then the group from the flop
  # nearest the link's first flop, each next flop the nearest one left
  set middle [mean_place $group]
  set best ""
  for {set index 0} {$index < [llength $members] - 1} {incr index} {
    set from [lindex [lindex $members $index] 0]
    set to [lindex [lindex $members [expr {$index + 1}]] 0]
    if {[lindex [center $from] 0] < $::east_of_macros || [lindex [center $to] 0] < $::east_of_macros} continue
    set cost [expr {[distance [center $from] $middle] + [distance [center $to] $middle]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $index
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no link of the chain lies east of the macro rows"
  }
  set from [lindex [lindex $members $best] 0]
  set to_scd [lindex [lindex $members [expr {$best + 1}]] 1]

  set ordered {}
  set here [center $from]
  set left $group
  while {[llength $left]} {
    set next [lindex [lsort -real -index 1 [lmap inst $left {list $inst [distance $here [center $inst]]}]] 0 0]
    lappend ordered $next
    set here [center $next]
    set left [lmap inst $left {expr {$inst eq $next ? [continue] : $inst}}]
  }

  # The link's delay cells stay in front of the first new flop
  set previous [$to_scd getNet]
  $to_scd disconnect
  foreach inst $ordered {
    [$inst findITerm SCD] connect $previous
    set previous [[$inst findITerm Q] getNet]
  }
  $to_scd connect $previous
  list [$from getName] [[$to_scd getInst] getName]
}

set scan_links {}
dict for {chain group} $groups {
  if {![llength $group]} continue
  set link [link_group [dict get $chains $chain] $group]
  dict set scan_links $chain [list [llength $group] {*}$link]
  puts "eco: chain $chain takes [llength $group] new flops between [lindex $link 0] and [lindex $link 1]"
}

# The chains as stitched now, in the lines that the scan flush reads
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set count 0
  while {[set scd [next_scan_flop $net]] ne ""} {
    incr count
    set net [[[$scd getInst] findITerm Q] getNet]
  }
  set clock [expr {[lsearch -index 0 $ring_chains $chain] >= 0 ? "ring_clk" : "core_clk"}]
  puts "scan chain $chain: $clock, $count flops"
}

# Legal sites for the ties and leaf buffers, then the new cells' drivers sized for slew,
# capacitance and fanout
place_new_cells 400
read_mixed_parasitics -placement
set locked [lock_existing]
repair_design
unlock $locked
size_slow_drivers 0.4
place_new_cells 20
read_mixed_parasitics -placement
if {[info exists ::env(SETUP_REPAIR_CONFIG)] && $::env(SETUP_REPAIR_CONFIG) ne ""} {
  set_opt_config {*}$::env(SETUP_REPAIR_CONFIG)
}
set locked [lock_existing]
repair_timing -setup -skip_last_gasp {*}$::env(SETUP_REPAIR_OPTIONS)
unlock $locked
place_new_cells 20
check_placement -verbose

read_mixed_parasitics -placement
set placed [timing_summary placed]
write_db $round_dir/round1_placed.odb
write_timing_report $round_dir/placed_paths.rpt
report_checks -path_delay max -scenes [scene_named func_slow] -through [get_pins u_coring.plane*.late_*/Q] \
  -fields {slew cap fanout} -digits 3 > $round_dir/retain_stage_placed.rpt
report_checks -path_delay max -scenes [scene_named func_slow] -to [get_pins u_coring.plane*.late_*/D] \
  -fields {slew cap fanout} -digits 3 > $round_dir/threshold_stage_placed.rpt

set out [open $round_dir/placed_summary.txt w]
puts $out "# generated by eco/retain/round1.tcl"
puts $out $before
puts $out $placed
puts $out "start [touched_cells $start_cells]"
puts $out "base [touched_cells $base_cells]"
puts $out "leaf buffers [llength $leaf_buffers]: $leaf_buffers"
puts $out "scan links: $scan_links"
close $out
puts [exec cat $round_dir/placed_summary.txt]
# RETAIN_STOP=placed or global_route ends the round at that stage, for judging it
if {[info exists ::env(RETAIN_STOP)] && $::env(RETAIN_STOP) eq "placed"} {
  exit
}

# Incremental route of the new and changed nets
unroute_edits $start_cells $start_nets
global_route -end_incremental
read_mixed_parasitics -global_routing
set routed_globally [timing_summary global_route]

# Setup repair on the global routes, which read longer than the placement's estimate across
# the threshold stage, then the changed nets routed again


# Up to three passes, each on the global routes of the one before, while the worst slack is
# under 0.15 ns
for {set pass 0} {$pass < 3 && [slack_ns [sta::worst_slack_scene [scene_named func_slow] max]] < 0.15} {incr pass} {
  global_route -start_incremental
  set before_repair [cell_table]
  set before_repair_nets [net_table]
  size_slow_drivers 0.4
  set locked [lock_existing]
  repair_timing -setup -skip_last_gasp {*}$::env(SETUP_REPAIR_OPTIONS) -setup_margin 0.05
  unlock $locked
  size_new_cells 0.3
  place_new_cells 20
  unroute_edits $before_repair $before_repair_nets
  global_route -end_incremental
  read_mixed_parasitics -global_routing
  set routed_globally [timing_summary global_route_repaired_$pass]
}
write_db $round_dir/round1_global_route.odb
if {[info exists ::env(RETAIN_STOP)] && $::env(RETAIN_STOP) eq "global_route"} {
  exit
}
lassign [route_edits $round_dir 20] violations antenna_violations

filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# Extraction drops the router's patches, so the database and the DEF come first
write_db $round_dir/$design.odb
write_def $round_dir/$design.def
write_verilog $round_dir/$design.v
extract_as_signoff $round_dir/$design.spef
read_corner_parasitics $round_dir/$design.spef
set after [timing_summary after]
write_timing_report $round_dir/after_paths.rpt

# The new clock sinks on the extracted wires: their leaf's fanout, the slew at their clock
# pin and their arrival against the mean arrival of their tree's leaves
set out [open $round_dir/clock_sinks.txt w]
puts $out "# generated by eco/retain/round1.tcl: slow corner, ns"
puts $out [format "%-52s %-34s %5s %6s %7s %7s" flop leaf sinks slew arrival skew]
set clock_summary {}
foreach gate [lsort -unique [dict values $clock_of]] {
  set leaves [tree_leaves $gate]
  set arrivals [lmap leaf $leaves {leaf_arrival $leaf}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set skews {}
  set slews {}
  set fanouts {}
  foreach flop $new_flops {
    if {[dict get $clock_of $flop] ne $gate} continue
    set pin [get_pins "[$flop getName]/CLK"]
    set leaf [[$flop findITerm CLK] getNet]
    set arrival [clock_arrival $pin]
    set slew [get_property $pin slew_max_rise]
    lappend skews [expr {$arrival - $mean}]
    lappend slews $slew
    lappend fanouts [sink_count $leaf]
    puts $out [format "%-52s %-34s %5d %6.3f %7.3f %+7.3f" [$flop getName] [$leaf getName] [sink_count $leaf] $slew $arrival [expr {$arrival - $mean}]]
  }
  lappend clock_summary [format "%s: %d new sinks, mean of tree %.3f, skew %+.3f to %+.3f, clock pin slew up to %.3f, leaf fanout up to %d" \
    $gate [llength $skews] $mean [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews] [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::max {*}$fanouts]]
}
close $out

set out [open $round_dir/summary.txt w]
puts $out "# generated by eco/retain/round1.tcl"
puts $out $before
puts $out $placed
puts $out $routed_globally
puts $out $after
puts $out "start [touched_cells $start_cells]"
puts $out "base [touched_cells $base_cells]"
puts $out "routes $violations antenna $antenna_violations"
puts $out "leaf cells [llength $leaf_buffers]: $leaf_buffers"
puts $out "scan links: $scan_links"
foreach line $clock_summary {
  puts $out "clock $line"
}
set below [hold_below_base $after]
puts $out "hold under revision B: [expr {[llength $below] ? [join $below {, }] : {none}}]"
close $out
puts [exec cat $round_dir/summary.txt]
