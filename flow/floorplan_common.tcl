# Start of the floorplan stages: the synthesized netlist, the macros of the two banks and
# the fences at their pin edges

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries
read_verilog $synth_dir/$design.v
link_design $design
read_sdc $sdc_file

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set modules [read_hierarchy $synth_dir/$design.hierarchy.tsv]
set db [ord::get_db]

# Macros by master and module
set level0_macros {}
set coarse_macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne $sram_master} continue
  set above [dict values [modules_above $modules [$inst getName]]]
  if {"bnr_level0" in $above} {
    lappend level0_macros [$inst getName]
  } elseif {"bnr_coarse" in $above} {
    lappend coarse_macros [$inst getName]
  } else {
    error "macro [$inst getName] lies in neither the level-0 bank nor the coarse bank"
  }
}
set level0_macros [lsort -dictionary $level0_macros]
set coarse_macros [lsort -dictionary $coarse_macros]
if {[llength $level0_macros] != 12 || [llength $coarse_macros] != 4} {
  error "expected 12 level-0 and 4 coarse macros, found [llength $level0_macros] and [llength $coarse_macros]"
}
set sram [$db findMaster $sram_master]
set macro_width [expr {double([$sram getWidth]) / $dbu}]
set macro_height [expr {double([$sram getHeight]) / $dbu}]

# The flops that drive a macro's inputs and those that capture its read data (behind at
# most one gate, such as a load enable) are fenced into a strip along its pin edge: the
# read leaves about 1.1 ns of the cycle, which a wire across the channel would use up.
set fence_utilisation 0.6

proc is_flop {inst} {
  expr {[scan_twin [[$inst getMaster] getName]] ne ""}
}

proc macro_neighbours {macro} {
  set found {}
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 5} continue
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {$inst eq $macro} continue
      if {[$iterm getIoType] eq "INPUT"} {
        if {[$other getIoType] eq "OUTPUT" && [is_flop $inst]} {
          lappend found $inst
        }
      } elseif {[is_flop $inst]} {
        lappend found $inst
      } else {
        foreach output [$inst getITerms] {
          if {[$output getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
          foreach load [[$output getNet] getITerms] {
            if {[$load getIoType] eq "INPUT" && [is_flop [$load getInst]]} {
              lappend found $inst [$load getInst]
            }
          }
        }
      }
    }
  }
  return [lsort -unique $found]
}

# One macro's fence, as deep as its cells need at the fence utilisation, flops counted as
# their scan twins
proc fence_macro {macro} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $macro]
  set cells [macro_neighbours $inst]
  set area 0.0
  foreach cell $cells {
    set master [$cell getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
      set master [$db findMaster $twin]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set box [$inst getBBox]
  set macro_width [expr {double([[$inst getMaster] getWidth]) / $dbu}]
  set rows [expr {max(2, int(ceil($area / ($macro_width * $::fence_utilisation) / $::row_height)))}]
  set depth [expr {round($rows * $::row_height * $dbu)}]
  set gap [expr {round($::macro_halo * $dbu)}]
  if {[$inst getOrient] eq "R0"} {
    set low [expr {[$box yMin] - $gap - $depth}]
    set high [expr {[$box yMin] - $gap}]
  } else {
    set low [expr {[$box yMax] + $gap}]
    set high [expr {[$box yMax] + $gap + $depth}]
  }
  set fence_name "fence_[llength [$block getRegions]]"
  set region [odb::dbRegion_create $block $fence_name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  set group [odb::dbGroup_create $region $fence_name]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "fence %s: %d cells, %.0f um2, %d rows" [plain_name $macro] [llength $cells] $area $rows]
}

# Ports whose names match any of the patterns
proc port_names {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}
