# One unit of the patched RTL synthesized alone at the slow corner, as the top is

set top $::env(UNIT_TOP)
set out $::env(UNIT_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# The top's cell choices, so that spliced cones match the golden netlist's
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set parameters {}
foreach parameter $::env(UNIT_PARAMETERS) {
  lappend parameters -parameter $parameter
}
read_rtl -top $top {*}$parameters {*}$::env(UNIT_FILES)
link_design

if {$::env(UNIT_SDC) ne ""} {
  read_sdc $::env(UNIT_SDC)
}

synthesize
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_design_area > $out/$top.area.txt
report_wns -max > $out/$top.wns.txt
report_checks -path_count 200 -group_path_count 200 > $out/$top.paths.txt
if {[info exists ::env(UNIT_REPORTS)] && $::env(UNIT_REPORTS) ne ""} {
  source $::env(UNIT_REPORTS)
}
write_netlist $out/$top.v
