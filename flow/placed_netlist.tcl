# Netlist of the placed or the final database, and a copy without the scan outputs for the
# functional comparison

source flow/settings.tcl
read_libraries
if {[info exists ::env(NETLIST_OF_FINAL)]} {
  read_db $::env(FINAL_DIR)/$design.odb
  set prefix $::env(FINAL_DIR)/$design
} else {
  read_db $build_dir/6_detailed_place.odb
  set prefix $build_dir/6_detailed_place
  write_verilog $prefix.v
}

# The scan outputs are constant in function but driven from the chains, while the RTL ties
# them low, so the comparison takes them off both sides
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $prefix.function.v
