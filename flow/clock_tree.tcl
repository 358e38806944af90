# Clock trees, port budgets against them, and timing repair at both corners

source flow/settings.tcl
source flow/timing_scenes.tcl
read_timing_setup $build_dir/6_detailed_place.odb
set block [ord::get_db_block]

# A buffer at each scan input, which buffer_ports passed over as constant in func; kept
# through the repairs, which would take it out as a buffer that gains nothing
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
detailed_placement

# Trees of core_clk (flops, clock gates and the 16 macros) and ring_clk. The fanout limit
# of 8 binds the leaf clusters. The skew limit lets the tree clock the macros up to about
# 0.8 ns ahead of the flops that capture their read data, which serves the read path and
# the SRAM input hold, while the flops stay within 0.2 ns of each other. A buffer distance
# only lengthened the tree (by 0.6 to 1.7 ns at 160 to 250 um), since the builder buffers
# long clock wires itself. Double spacing on the upper half of the tree took about 150
# tracks in the west gap, which global routing fills already, so only the root keeps it.
set cluster_size 8
set max_skew 1.0
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $max_skew -apply_ndr root_only

# The tree builder may leave a clock of ten registers or fewer on its port net. Each
# clock port must drive a buffer of the tree and nothing else.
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

# Port budgets count from the mean clock arrival, so the constraints are read again
# against the tree
set ::clock_tree_built 1
read_mode_constraints

# Slew and load limits with a margin for what extraction adds over the estimate; an SRAM
# data input read 2% over its limit when repaired without one
set slew_margin 20
set cap_margin 10
estimate_parasitics -placement
if {[info exists pre_repair_script]} {
  source $pre_repair_script
}
repair_design_scan_free -slew_margin $slew_margin -cap_margin $cap_margin

# Setup at the slow corner and hold at both. The SRAM inputs need up to 1 ns of hold at
# the slow corner; a hold margin of 0.1 ns leaves room for extraction.
set setup_margin 0.05
set hold_margin 0.1
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

detailed_placement
check_placement -verbose

write_stage 8_clock_tree
write_stage_report 8_clock_tree
