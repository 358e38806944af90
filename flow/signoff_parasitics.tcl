# Extraction as sign-off makes it. The platform's RC settings, which the database keeps,
# give the vias a tenth of the technology LEF's resistance; sign-off extracts with the
# LEF's values, which cost about 40 ps on the worst setup path. Every cut layer is set back
# to the LEF's value before extraction.

proc lef_cut_resistances {lef} {
  set found {}
  set layer ""
  set cut 0
  set channel [open $lef r]
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    switch -- [lindex $words 0] {
      LAYER {
        set layer [lindex $words 1]
        set cut 0
      }
      TYPE {
        set cut [expr {$layer ne "" && [lindex $words 1] eq "CUT"}]
      }
      RESISTANCE {
        if {$cut && ![dict exists $found $layer]} {
          dict set found $layer [lindex $words 1]
        }
      }
      END {
        if {[lindex $words 1] eq $layer} {
          set layer ""
          set cut 0
        }
      }
    }
  }
  close $channel
  if {[dict size $found] == 0} {
    error "no cut resistance in $lef"
  }
  return $found
}

proc extract_as_signoff {spef} {
  set tech [[ord::get_db] getTech]
  foreach {layer ohms} [lef_cut_resistances $::tech_lef] {
    [$tech findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
}
