# The golden netlist without its scan outputs, for the functional comparison with the
# routed netlists, whose copies drop them too

source flow/settings.tcl
read_libraries
read_verilog $::env(NETLIST_IN)
link_design $design

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_OUT)
