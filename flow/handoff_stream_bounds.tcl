# Stream arcs of one revision's slow Liberty view against the bounds that a top built for
# insertion delay L sees: a stream input's setup arc at most T - u - 2.9 ns - L and a stream
# output's clock-to-output arc at most L + T - u - 3.3 ns, before derates. The block is
# timed as its model under a top whose stream registers are clocked L after the block's
# clock pin, with the ports' driver and load.

source flow/settings.tcl
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
set period $::env(CORE_PERIOD)
set uncertainty $::env(CORE_SETUP_UNCERTAINTY)
set insertion $::env(HANDOFF_L_REFERENCE)
foreach lib $slow_libs {
  read_liberty $lib
}
read_liberty $out_dir/${design}_slow.lib

# A top that holds the block's model alone, with its ports as the block's pins
set bus_width {}
set directions {}
foreach pin [get_lib_pins ${design}_slow/$design/*] {
  set name [get_name $pin]
  set base $name
  set width 0
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    set width [expr {$index + 1}]
  }
  if {[dict exists $bus_width $base]} {
    set width [expr {max($width, [dict get $bus_width $base])}]
  }
  dict set bus_width $base $width
  dict set directions $base [get_property $pin direction]
}
set top_file $work_dir/${design}_stream_top.v
set out [open $top_file w]
puts $out "module ${design}_stream_top ([join [dict keys $bus_width] {, }]);"
dict for {base width} $bus_width {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
puts $out "  $design u_block ([join [lmap base [dict keys $bus_width] {format ".%s(%s)" $base $base}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design ${design}_stream_top

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $uncertainty [get_clocks core_clk]
set stream_in [get_ports {in_valid in_quad[*] in_sol in_eol in_sos in_eos}]
set stream_out [get_ports {out_valid out_quad[*] out_sol out_eol out_sos out_eos}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $stream_in
set_load 0.020 $stream_out
set_input_delay -clock core_clk [expr {2.9 + $insertion}] $stream_in
set_output_delay -clock core_clk [expr {3.3 - $insertion}] $stream_out

set report {}
set failed 0
foreach {label ports bound_label bound} [list \
    "stream input setup arc" $stream_in "T - u - 2.9 - L" [expr {$period - $uncertainty - 2.9 - $insertion}] \
    "stream output clock-to-output arc" $stream_out "L + T - u - 3.3" [expr {$insertion + $period - $uncertainty - 3.3}]] {
  set option [expr {$ports eq $stream_in ? "-from" : "-to"}]
  set path [lindex [find_timing_paths $option $ports -path_delay max -sort_by_slack] 0]
  if {$path eq ""} {
    error "handoff: no timed path for the $label"
  }
  set slack [get_property $path slack]
  set arc [expr {$bound - $slack}]
  lappend report [format "%s at most %.3f ns against the bound %s = %.3f ns with L = %.3f ns, %s" \
    $label $arc $bound_label $bound $insertion [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    incr failed
  }
}
set out [open $work_dir/readback_stream.txt w]
puts $out [join $report "\n"]
close $out
puts [join [lmap line $report {string cat "readback: " $line}] "\n"]
if {$failed} {
  error "handoff: $failed stream arcs over their bounds"
}
