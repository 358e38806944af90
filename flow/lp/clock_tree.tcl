# Clock trees from clock gates at their groups' centroids, port budgets against them, and
# timing repair at both corners to the bar

source flow/settings.tcl
source flow/timing_scenes.tcl
read_timing_setup $build_dir/6_detailed_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Scan input buffers, kept through the repairs as in the base
set port_buffer_cell sg13g2_buf_2
foreach bterm [$block getBTerms] {
  if {![string match {scan_in*} [$bterm getName]]} continue
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] getName] eq $port_buffer_cell} continue
  set index [string trim [string range [$bterm getName] 7 end] {[]}]
  set buffer [insert_buffer -net [$net getName] -buffer_cell $port_buffer_cell -buffer_name scan_in_buffer_$index \
    -net_name scan_in_buffered_$index]
  set_dont_touch $buffer
}

# Each clock gate moves to the centroid of the registers it clocks, so that its branch of
# the tree starts among them
proc clock_tree_figures {} {
  set buffers 0
  set wire 0
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
      }
      lappend xs $x
      lappend ys $y
    }
    if {[llength $xs] > 1} {
      set wire [expr {$wire + ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) + ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    }
  }
  foreach inst [$::block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
      incr buffers
    }
  }
  list $buffers [expr {$wire / $::dbu}]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm GCLK] getNet]
  set xs {}
  set ys {}
  foreach iterm [$output getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  if {[llength $xs] == 0} continue
  set x [expr {round(double([tcl::mathop::+ {*}$xs]) / [llength $xs])}]
  set y [expr {round(double([tcl::mathop::+ {*}$ys]) / [llength $ys])}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  incr moved
  puts [format "clock gate %s: %d registers, centroid %.1f %.1f um, moved %.1f um" [$inst getName] [llength $xs] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]]
}
detailed_placement
puts "clock gate placement: $moved gates at their centroids"

# Trees of core_clk and ring_clk as in the base: leaves of eight for the fanout limit and a
# skew limit that lets the macros be clocked ahead of their capture flops
set cluster_size 8
set max_skew 1.0
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr root_only

set clock_buffer_cell sg13g2_buf_8
foreach clock {core_clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set loads [$net getITerms]
  set first_master [[[lindex $loads 0] getInst] getMaster]
  set buffered [expr {[llength $loads] == 1 && [regexp {^sg13g2_(buf|inv)_} [$first_master getName]]}]
  puts "clock port $clock: [llength $loads] loads on its net"
  if {!$buffered} {
    insert_buffer -net [$net getName] -buffer_cell $clock_buffer_cell -buffer_name ${clock}_root_buffer \
      -net_name ${clock}_root
    puts "clock port $clock: root buffer inserted"
  }
}
lassign [clock_tree_figures] buffers wire
puts [format "clock tree: %d buffers, %.0f um of clock nets by bounding box" $buffers $wire]

set ::clock_tree_built 1
read_mode_constraints

# Slew and load limits with the base's margins; setup repaired to the bar and hold to 0,
# without the base's margins
set slew_margin 20
set cap_margin 10
estimate_parasitics -placement
repair_design_scan_free -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
repair_timing -hold

detailed_placement
check_placement -verbose

write_stage 8_clock_tree
write_stage_report 8_clock_tree
