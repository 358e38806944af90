# Placed timing, cells and the worst paths with their logic levels (cells between the start
# and end registers), written to an open report

proc write_placed_summary {out path_count} {
  puts $out [format "wns %.3f ns" [sta::worst_slack -max]]
  puts $out [format "tns %.3f ns" [sta::total_negative_slack -max]]
  puts $out [format "hold wns %.3f ns, ideal clocks" [sta::worst_slack -min]]

  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    incr count
    set area [expr {$area + double([[$inst getBBox] getDX]) * [[$inst getBBox] getDY] / $dbu / $dbu}]
  }
  puts $out [format "placed cells %d, cell area %.0f um2" $count $area]

  puts $out "slack start end levels"
  foreach path_end [find_timing_paths -path_delay max -group_path_count $path_count -sort_by_slack] {
    set cells {}
    foreach pin [[$path_end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL"} {
        lappend cells [get_full_name $inst]
      }
    }
    set levels [expr {[llength [lsort -unique $cells]] - 2}]
    puts $out [format "%.3f %s %s %d" [sta::time_sta_ui [$path_end slack]] [get_full_name [$path_end startpoint]] \
      [get_full_name [$path_end endpoint]] $levels]
  }
}
