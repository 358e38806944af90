# Insertion delay L of one revision's views at the slow corner in func: the mean clock arrival
# at the core_clk registers, which is sign-off's clock latency and the reference of the port
# budgets, held to a reference within a tolerance where one is given. The mean at the stream
# port registers is reported beside it.

source flow/settings.tcl
source flow/timing_scenes.tcl
set out_dir $::env(HANDOFF_OUT)
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $out_dir/$design.v
link_design $design
read_sdc $out_dir/${design}_func.sdc
read_spef $out_dir/${design}_slow.spef

# Rising-edge arrival at a clock pin, midway between early and late as sign-off takes it
proc arrival {pin} {
  with_output_to_variable text {report_arrival -digits 4 $pin}
  if {[regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  error "handoff: no core_clk arrival at [get_full_name $pin]"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set register_pins {}
foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {$master ne $sram_master && ![string match sg13g2_slgcp* $master]} {
    dict set register_pins [get_full_name [$pin instance]] $pin
  }
}

set stream_in [get_ports {in_valid in_quad[*] in_sol in_eol in_sos in_eos}]
set stream_out [get_ports {out_valid out_quad[*] out_sol out_eol out_sos out_eos}]
set port_registers {}
foreach pin [get_fanout -from $stream_in -endpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}
foreach pin [get_fanin -to $stream_out -startpoints_only -flat] {
  dict set port_registers [get_full_name [$pin instance]] 1
}

set all_values [lmap pin [dict values $register_pins] {arrival $pin}]
set port_values {}
foreach name [dict keys $port_registers] {
  if {[dict exists $register_pins $name]} {
    lappend port_values [arrival [dict get $register_pins $name]]
  }
}
if {[llength $port_values] == 0} {
  error "handoff: no stream port register found"
}
set line [format "insertion delay L at slow: %.3f ns mean of %d core_clk registers, %.3f ns mean of %d stream port registers (%.3f to %.3f)" \
  [mean $all_values] [llength $all_values] [mean $port_values] [llength $port_values] \
  [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values]]
puts "readback: $line"
set out [open $::env(HANDOFF_WORK)/readback_insertion.txt w]
puts $out $line

# A drop-in replacement keeps L within the tolerance of the product it replaces, over the
# same register set
if {[info exists ::env(HANDOFF_L_REFERENCE)] && $::env(HANDOFF_L_REFERENCE) ne ""} {
  set reference $::env(HANDOFF_L_REFERENCE)
  set tolerance $::env(HANDOFF_L_TOLERANCE)
  set moved [expr {[mean $all_values] - $reference}]
  set line [format "insertion delay L over the core_clk registers %+.3f ns from the reference %.3f ns, tolerance %.3f ns" \
    $moved $reference $tolerance]
  puts "readback: $line"
  puts $out $line
  close $out
  if {abs($moved) > $tolerance} {
    error "handoff: insertion delay L moved by [format %.3f $moved] ns"
  }
} else {
  close $out
}
