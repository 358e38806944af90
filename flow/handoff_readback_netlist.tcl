# The hand-off netlist with supply pins, linked by the layout tool: every supply pin of every
# instance must reach the block's own supply

source flow/settings.tcl
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
read_libraries
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_verilog $out_dir/${design}_pwr.v
link_design $design

set block [ord::get_db_block]
set supply_nets {VDD POWER VSS GROUND}
foreach name [dict keys $supply_nets] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [[$bterm getNet] getName] ne $name} {
    error "handoff: ${design}_pwr.v has no supply port $name"
  }
}

set instances 0
set supply_pins 0
set faults {}
foreach inst [$block getInsts] {
  incr instances
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    incr supply_pins
    set net [$iterm getNet]
    if {$net eq "NULL" || ![dict exists $supply_nets [$net getName]]
        || [dict get $supply_nets [$net getName]] ne $type} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set line [format "netlist with supplies: %d instances, %d supply pins, %d not on VDD or VSS" \
  $instances $supply_pins [llength $faults]]
puts $line
if {[llength $faults] > 0} {
  error "handoff: supply pins off the supply, first [lrange $faults 0 4]"
}
set out [open $work_dir/readback_netlist.txt w]
puts $out $line
close $out
