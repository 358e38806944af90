# Layout settings by stage, read by every stage and by the floorplan check

set design bnr
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/bnr"}]
set synth_dir [expr {[info exists ::env(SYNTH_DIR)] ? $::env(SYNTH_DIR) : "$build_dir/synth"}]
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master RM_IHPSG13_1P_256x48_c2_bm_bist

# Views: the kit's as the flow's platform lays them out, which the sign-off reads too
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lefs [list $platform_dir/lef/sg13g2_stdcell.lef $platform_dir/lef/$sram_master.lef]
set slow_libs [list $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                    $platform_dir/lib/${sram_master}_slow_1p08V_125C.lib]
set sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/bnr.sdc"}]

# Floorplan
set target_utilisation 0.53
set aspect_ratio 1.6
# Margins on the site and track grids (0.48 and 0.42 um) and on the row height (3.78 um)
set core_margin_x 10.08
set core_margin_y 11.34

# The six north macros' read data, their write data and the lookup's round trip, some
# 640 nets, cross rows 2 and 3 in the two gaps alone. A 130 um gap without cells gives
# them about 325 Metal2 and Metal4 tracks after the routing adjustments. Gaps of 100 um
# with cells at 30% overflowed in global routing by 6,460 tracks, 5,355 on Metal2.
set macro_gap 130.0
set macro_halo 10.0
set gap_density 0
set back_to_back_space 20.0
set edge_space 10.0
set channel_names {north spine south}

# Floorplan of the signed-off base, frozen after sign-off: the floorplan stage places
# these figures whatever the netlist, and only reports the outline that its cell area
# would give. The specification's section Floorplan derives them.
set frozen_core_size {2352.96 1474.20}
set frozen_channel_heights {north 105.84 spine 355.32 south 240.36}
set frozen_macro_places {
  u_level0.g_macro[0].u_macro.u_sram.macro  {161.76 1357.02 R0}
  u_level0.g_macro[2].u_macro.u_sram.macro  {888.48 1357.02 R0}
  u_level0.g_macro[4].u_macro.u_sram.macro  {1614.72 1357.02 R0}
  u_level0.g_macro[6].u_macro.u_sram.macro  {161.76 1134.00 MX}
  u_level0.g_macro[8].u_macro.u_sram.macro  {888.48 1134.00 MX}
  u_level0.g_macro[10].u_macro.u_sram.macro {1614.72 1134.00 MX}
  u_level0.g_macro[1].u_macro.u_sram.macro  {161.76 994.14 R0}
  u_level0.g_macro[3].u_macro.u_sram.macro  {888.48 994.14 R0}
  u_level0.g_macro[5].u_macro.u_sram.macro  {1614.72 994.14 R0}
  u_level0.g_macro[7].u_macro.u_sram.macro  {161.76 517.86 MX}
  u_level0.g_macro[9].u_macro.u_sram.macro  {888.48 517.86 MX}
  u_level0.g_macro[11].u_macro.u_sram.macro {1614.72 517.86 MX}
  u_coarse.u_bank.g_macro[0].u_macro.macro  {161.76 381.78 R0}
  u_coarse.u_bank.g_macro[1].u_macro.macro  {888.48 381.78 R0}
  u_coarse.u_bank.g_macro[2].u_macro.macro  {161.76 22.68 MX}
  u_coarse.u_bank.g_macro[3].u_macro.macro  {888.48 22.68 MX}
}
set frozen_pin_regions {
  {in_*}                {left 648.04 983.36}
  {out_*}               {right 648.04 983.36}
  {ring_* core_rst_n}   {bottom 768.32 878.32}
  {core_clk scan_*}     {bottom 1494.80 1604.80}
}

# Pins
set horizontal_pin_layer Metal3
set vertical_pin_layer Metal2

# Power grid
set rail_width 0.44
set strap_width 2.2
set strap_pitch 75.6
set macro_stripe_width 2.0
set macro_stripe_pitch 20.0

# Placement and routing
set signal_layers Metal2-Metal5
set placement_density 0.65

# Share of each layer's tracks that global routing leaves free. Crowded Metal2 slows
# detailed routing most, so it and Metal3 keep the most room.
set routing_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Further shares held back in boxes, as layer, share and box in um; the base has none
set routing_region_adjustments {}

# Scan
set scan_chain_count 8
set scan_gate_master sg13g2_and2_1

# Cells that repairs may not use
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# The scan twin of a plain flop, as sg13g2_dfrbpq_1 to sg13g2_sdfrbpq_1
proc scan_twin {master_name} {
  if {[regexp {^sg13g2_(dfrbpq?_[0-9]+)$} $master_name -> base]} {
    return sg13g2_s$base
  }
  return ""
}

# Module of each instance path, as synthesis wrote it
proc read_hierarchy {file} {
  set modules {}
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    lassign [split $line "\t"] path module
    dict set modules $path $module
  }
  close $channel
  return $modules
}

# The database escapes the brackets of flattened names, as in u_level0.g_macro\[0\]
proc plain_name {name} {
  string map [list "\\\[" "\[" "\\\]" "\]"] $name
}

# Instance paths above a cell with their modules, innermost first
proc modules_above {modules name} {
  set found {}
  set parts [split [plain_name $name] .]
  for {set depth [expr {[llength $parts] - 1}]} {$depth > 0} {incr depth -1} {
    set path [join [lrange $parts 0 [expr {$depth - 1}]] .]
    if {[dict exists $modules $path]} {
      lappend found $path [dict get $modules $path]
    }
  }
  return $found
}

proc write_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

# A derivative's own settings, read over the base's when its build names them
if {[info exists ::env(LAYOUT_VARIANT_SETTINGS)]} {
  source $::env(LAYOUT_VARIANT_SETTINGS)
}
