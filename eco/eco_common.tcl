# Shared steps of the ECO rounds: reading a routed database at the ECO's clock, the
# timing summary of a round, and the cells that a round changed

source flow/settings.tcl
source flow/timing_scenes.tcl
source flow/signoff_parasitics.tcl

# The ECO's clock: 7.30 ns, with the base's setup uncertainty of 0.227 ns kept
set ::CORE_PERIOD 7.30
set ::CORE_SETUP_UNCERTAINTY 0.227
set report_periods {7.30}
set eco_dir [expr {[info exists ::env(ECO_DIR)] ? $::env(ECO_DIR) : "build/eco"}]

# A routed database with its wires extracted as sign-off extracts them
proc read_routed {odb} {
  set ::clock_tree_built 1
  read_timing_setup $odb
  file mkdir $::eco_dir/parasitics
  set spef $::eco_dir/parasitics/[file rootname [file tail $odb]].spef
  extract_as_signoff $spef
  read_corner_parasitics $spef
}

# Worst hold slack to the macros' inputs, to the flops' data pins and to every endpoint,
# by scene
proc macro_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend pins [get_pins [$iterm getName]]
      }
    }
  }
  return $pins
}

proc flop_data_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -data_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
}

# The worst path of each path group comes back, so the least of them is taken
proc worst_slack {delay scene args} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    error "no $delay path in $scene to the ends asked for"
  }
  format %.3f [tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]]
}

proc scene_named {name} {
  foreach scene [get_scenes] {
    if {[get_name $scene] eq $name} {
      return $scene
    }
  }
  error "no scene $name"
}

# One line of figures for the round's log, with the hold of the macro inputs apart
proc timing_summary {label} {
  set macro_pins [macro_input_pins]
  set flop_pins [flop_data_pins]
  set line [list $label]
  lappend line setup_wns [slack_ns [sta::worst_slack_scene [scene_named func_slow] max]]
  lappend line setup_tns [slack_ns [sta::total_negative_slack_scene_cmd [scene_named func_slow] max]]
  foreach scene {func_slow func_fast} {
    set all [slack_ns [sta::worst_slack_scene [scene_named $scene] min]]
    set macros [worst_slack min $scene -to $macro_pins]
    set flops [worst_slack min $scene -to $flop_pins]
    lappend line hold_${scene} $all macro_hold_${scene} $macros flop_hold_${scene} $flops
  }
  set text [join $line " "]
  puts "eco: $text"
  return $text
}

# Cells of a database by name: master, location and orientation
proc cell_table {} {
  set table {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set table [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $table
}

proc is_fill {master} {
  regexp {^sg13g2_(fill|decap)_} $master
}

# Signal nets by name with their pins, as INSTANCE/PIN
proc net_table {} {
  set table {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
    dict set table [$net getName] $pins
  }
  return $table
}
