# The hand-off abstract and Liberty models of one revision, read as a top would read them,
# with one instance of the block

source flow/settings.tcl
set out_dir $::env(HANDOFF_OUT)
set work_dir $::env(HANDOFF_WORK)
set corners {slow typ fast}
read_lef $tech_lef
read_lef $out_dir/$design.lef
foreach corner $corners {
  read_liberty $out_dir/${design}_$corner.lib
}
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL" || ![$master isBlock]} {
  error "handoff: the abstract holds no block $design"
}

# Signal ports of the abstract, as buses and single bits
set signal_pins {}
set bus_width {}
set directions {}
set supply_layers {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict lappend supply_layers $name [[$box getTechLayer] getName]
      }
    }
    continue
  }
  lappend signal_pins $name
  set base $name
  set width 0
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    set width [expr {$index + 1}]
  }
  if {[dict exists $bus_width $base]} {
    set width [expr {max($width, [dict get $bus_width $base])}]
  }
  dict set bus_width $base $width
  dict set directions $base [string tolower [$mterm getIoType]]
}

# A top with the block as its one instance
set top_file $work_dir/${design}_top.v
set out [open $top_file w]
puts $out "module ${design}_top ([join [dict keys $bus_width] {, }]);"
dict for {base width} $bus_width {
  set range [expr {$width > 0 ? "\[[expr {$width - 1}]:0\] " : ""}]
  puts $out "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $bus_width] {format ".%s(%s)" $base $base}]
puts $out "  $design u_block ([join $connections {, }]);"
puts $out "endmodule"
close $out
read_verilog $top_file
link_design ${design}_top

set instance [[ord::get_db_block] findInst u_block]
if {$instance eq "NULL" || [[$instance getMaster] getName] ne $design} {
  error "handoff: the top did not link the block's abstract"
}
set block_pins [llength [get_pins u_block/*]]
set report {}
lappend report [format "abstract: %s %.2f x %.2f um, %d signal pins, %d linked at the top" $design \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $signal_pins] $block_pins]
if {$block_pins != [llength $signal_pins]} {
  error "handoff: $block_pins pins of u_block linked, against [llength $signal_pins] signal pins in the abstract"
}

# Supply pins
foreach name {VDD VSS} {
  if {![dict exists $supply_layers $name]} {
    error "handoff: the abstract has no supply pin $name"
  }
  set layers [lsort -unique [dict get $supply_layers $name]]
  lappend report [format "supply pin %s: %d shapes on %s" $name [llength [dict get $supply_layers $name]] [join $layers {, }]]
}

# Obstructions by layer, over the core that the settings give and over the margin around it.
# The shares are sums of shapes, which do not overlap in the writer's output.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
set core_x0 [expr {round($core_margin_x * $dbu)}]
set core_y0 [expr {round($core_margin_y * $dbu)}]
set core_x1 [expr {$width - $core_x0}]
set core_y1 [expr {$height - $core_y0}]
set core_area [expr {double($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set margin_area [expr {double($width) * $height - $core_area}]
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach layer [dict keys $obstructions] {
  set boxes [dict get $obstructions $layer]
  set in_core 0.0
  set all 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set all [expr {$all + double($x1 - $x0) * ($y1 - $y0)}]
    set in_core [expr {$in_core + double(max(0, min($x1, $core_x1) - max($x0, $core_x0))) \
                                  * max(0, min($y1, $core_y1) - max($y0, $core_y0))}]
  }
  lappend report [format "obstruction %-9s %5d shapes over %5.1f%% of the core and %5.1f%% of the margin" \
    $layer [llength $boxes] [expr {100 * $in_core / $core_area}] [expr {100 * ($all - $in_core) / $margin_area}]]
}

# Each model must carry every signal pin of the abstract
foreach corner $corners {
  set lib_pins [lmap port [get_lib_pins ${design}_$corner/$design/*] {get_name $port}]
  if {[lsort $lib_pins] ne [lsort $signal_pins]} {
    error "handoff: the pins of ${design}_$corner.lib differ from the abstract's"
  }
}

# The block's own timing at its ports through each model: clocks ideal at the top's ports, and
# stream outputs due at the clock edge, so that their setup and hold slacks give the model's
# longest and shortest clock to output
set core_period $::env(CORE_PERIOD)
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set stream_out [get_ports {out_valid out_quad[*] out_sol out_eol out_sos out_eos}]
set_output_delay -clock core_clk 0.0 $stream_out
foreach corner $corners {
  define_scene $corner -liberty ${design}_$corner
}
set clock_to_output {}
foreach corner $corners {
  set late [lindex [find_timing_paths -to $stream_out -path_delay max -scenes $corner -sort_by_slack] 0]
  set early [lindex [find_timing_paths -to $stream_out -path_delay min -scenes $corner -sort_by_slack] 0]
  if {$late eq "" || $early eq ""} {
    error "handoff: no path to the stream outputs through ${design}_$corner.lib"
  }
  set longest [expr {$core_period - [get_property $late slack]}]
  set shortest [get_property $early slack]

  # The model's own minimum period of core_clk, as the file states it
  set channel [open $out_dir/${design}_$corner.lib r]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\) \{.*?timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} \
        $text -> minimum_period]} {
    error "handoff: no minimum period of core_clk in ${design}_$corner.lib"
  }
  dict set clock_to_output $corner [list $shortest $longest $minimum_period]
  lappend report [format "model %-4s core_clk to stream out %.3f to %.3f ns, minimum period %.3f ns" \
    $corner $shortest $longest $minimum_period]
}

# A fast model with the slow corner's clock to output would hide hold misses at the top. Written
# in one session with the slow corner, it also took the slow minimum period.
foreach {faster slower} {fast typ typ slow} {
  foreach index {0 1 2} {
    if {[lindex [dict get $clock_to_output $faster] $index] >= [lindex [dict get $clock_to_output $slower] $index]} {
      error "handoff: the $faster model's clock to output or minimum period is not below the $slower model's"
    }
  }
}

set out [open $work_dir/readback_abstract.txt w]
puts $out [join $report "\n"]
close $out
puts [join $report "\n"]
