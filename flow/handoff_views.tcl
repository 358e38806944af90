# Hand-off views of one revision: abstract, netlists, parasitics and constraints

source flow/settings.tcl
source flow/timing_scenes.tcl
set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_OUT)
set ::CORE_PERIOD $::env(CORE_PERIOD)
if {[info exists ::env(CORE_SETUP_UNCERTAINTY)] && $::env(CORE_SETUP_UNCERTAINTY) ne ""} {
  set ::CORE_SETUP_UNCERTAINTY $::env(CORE_SETUP_UNCERTAINTY)
}
set ::clock_tree_built 1
read_timing_setup $source_dir/$design.odb

# Abstract and netlists. The abstract closes the layers that the cells and the grid fill
# over the core, and keeps the shapes as drawn in the margin, where the wires to the pins run.
write_abstract_lef -bloat_factor 1 -edge_detail [expr {max($core_margin_x, $core_margin_y)}] $out_dir/$design.lef
write_verilog $out_dir/$design.v
write_verilog -include_pwr_gnd $out_dir/${design}_pwr.v

# Parasitics as sign-off extracts them, from the final DEF by the extraction that sign-off
# runs. The nominal file is the typical view, and the slow and fast views scale its
# capacitance to the maximum and minimum RC corners.
if {![file exists $out_dir/$design.spef]} {
  error "handoff: no extracted $out_dir/$design.spef"
}
read_corner_parasitics $out_dir/$design.spef
file rename -force $out_dir/$design.spef $out_dir/${design}_typ.spef

# Constraints of each mode, read again on the extracted wires so that the port budgets count
# from the final layout's mean clock arrival. The writer names the slow library in each
# set_driving_cell, which a session at another corner can't find, so the name is dropped.
read_mode_constraints
foreach mode $timing_modes {
  set sdc_out $out_dir/${design}_$mode.sdc
  write_sdc -mode $mode $sdc_out
  set channel [open $sdc_out r]
  set text [read $channel]
  close $channel
  set drivers [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
  if {$drivers == 0 || [regexp -line {^set_driving_cell .*-library } $text]} {
    error "handoff: unexpected set_driving_cell lines in $sdc_out"
  }
  set channel [open $sdc_out w]
  puts -nonewline $channel $text
  close $channel
  puts "sdc: $mode, $drivers driving cells"
}
