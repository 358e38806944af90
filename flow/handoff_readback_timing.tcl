# The hand-off netlist, parasitics and constraints of one revision, timed in one mode at one
# corner, as sign-off times them

source flow/settings.tcl
source flow/timing_scenes.tcl
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_OUT)
foreach lib [dict get [list slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_verilog $out_dir/$design.v
link_design $design
read_sdc $out_dir/${design}_$mode.sdc
read_spef $out_dir/${design}_$corner.spef

# Every driver that has a load must have its wires from the SPEF. The extraction writes no
# net without wires, such as that of the unread input in_sol.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
puts $text
if {![regexp {Found (\d+) unannotated drivers\.?\n(.*)Found (\d+) partially unannotated drivers} $text -> \
        unannotated names partial]} {
  error "handoff: unread annotation report"
}
set names [regexp -all -inline {\S+} $names]
if {[llength $names] != $unannotated || $partial != 0} {
  error "handoff: $unannotated drivers without parasitics and $partial in part, listed as [llength $names]"
}
foreach name $names {
  set pin [expr {[llength [get_ports -quiet $name]] ? [get_ports $name] : [get_pins $name]}]
  set net [get_nets -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {[llength $loads]} {
    error "handoff: driver $name has [llength $loads] loads and no parasitics"
  }
  puts "readback: $name drives no load and has no parasitics"
}

# The constraints must leave no port, clock or endpoint untimed, as in the flow
with_output_to_variable text {check_setup -verbose}
if {[string trim $text] ne ""} {
  puts $text
  error "handoff: check_setup finds gaps in ${design}_$mode.sdc"
}

# Worst slacks; a scene without a constrained path reads as infinite slack
set scene [lindex [get_scenes] 0]
set slacks {}
foreach side {max min} {
  set worst [sta::worst_slack_scene $scene $side]
  if {abs([sta::time_sta_ui $worst]) > 1000} {
    error "handoff: no constrained $side path in $mode at $corner"
  }
  lappend slacks [slack_ns $worst] [slack_ns [sta::total_negative_slack_scene_cmd $scene $side]]
}
set line [format "%-5s %-4s setup_wns %s setup_tns %s hold_wns %s hold_tns %s, %d instances" \
  $mode $corner {*}$slacks [llength [get_cells *]]]
puts "readback: $line"
set out [open $::env(HANDOFF_WORK)/readback_${mode}_$corner.txt w]
puts $out $line
close $out

# A top timed with these views must see no negative slack
foreach {side worst} [list setup [lindex $slacks 0] hold [lindex $slacks 2]] {
  if {$worst < 0} {
    error "handoff: negative $side slack $worst ns in $mode at $corner"
  }
}
