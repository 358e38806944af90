# Synthesis of the top at the slow corner, scan-ready

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set segments $::env(NOISE_SEGMENTS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Slow corner, cells first, macro last, as the flow's platform lays out the kit
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $platform/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# Scan flops come in after the floorplan, and every clock gate needs a test enable, so
# synthesis maps to flops that have a scan twin and to no gate without one.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlygate* sg13g2_sighold sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_ebufn_* sg13g2_einvn_*}

# Registers as written, stored as written, for the equivalence and register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top -parameter NOISE_SEGMENTS=$segments {*}$::env(SYNTH_FILES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# In function scan_mode holds the reset bypass mux, but case analysis on a port does not
# reach through logic here, so the core reset's paths through that mux would set the
# clock. The layout times the reset instead.
set_false_path -from [get_ports core_rst_n]

# The inner stages guide the equivalence check of this run's netlist
synthesize -stages $out/stages
report_results
report_results > $out/$top.results.txt
report_cell_usage > $out/$top.cells.txt
report_design_area > $out/$top.area.txt
write_netlist $out/$top.v
