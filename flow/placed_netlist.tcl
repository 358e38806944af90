# Placed netlist, and a copy without the scan outputs for the functional comparison

source flow/settings.tcl
read_libraries
read_db $build_dir/6_detailed_place.odb

write_verilog $build_dir/6_detailed_place.v

# The scan outputs are constant in function but driven from the chains, while the RTL ties
# them low, so the comparison takes them off both sides
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $build_dir/6_detailed_place.function.v
