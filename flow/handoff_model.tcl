# Liberty model of one revision at one corner. Each corner has a session of its own: with
# several loaded, the fast model took the slow clock to output and hid hold misses.

source flow/settings.tcl
source flow/timing_scenes.tcl
set corner $::env(HANDOFF_CORNER)
set out_dir $::env(HANDOFF_OUT)

# Typical views of the cells and the macro
set typical_libs [list $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $platform_dir/lib/${sram_master}_typ_1p20V_25C.lib]
foreach lib [dict get [list slow $slow_libs typ $typical_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $::env(HANDOFF_SOURCE)/$design.odb

# Mode func without driving cells, whose delay the model would count into every arc
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::CORE_PERIOD $::env(CORE_PERIOD)
if {[info exists ::env(CORE_SETUP_UNCERTAINTY)] && $::env(CORE_SETUP_UNCERTAINTY) ne ""} {
  set ::CORE_SETUP_UNCERTAINTY $::env(CORE_SETUP_UNCERTAINTY)
}
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $out_dir/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
