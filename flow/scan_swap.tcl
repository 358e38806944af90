# Scan flops: every flop becomes its scan twin, with its scan enable on scan_en

source flow/settings.tcl
read_libraries
read_db $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# The twin has two more pins, so each flop is made anew under its own name, with its
# connections and its fence, and the scan enable is joined
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}

# Every register must now be a scan flop; only clock gates may stay plain
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(dfrbpq?|dlh|dll)} $name]} {
    puts "not swapped: [$inst getName] ($name)"
    incr plain
  }
}
puts "scan swap: $swapped flops swapped, $plain registers left plain"
if {$plain > 0} {
  error "registers without a scan twin"
}

write_stage 2_scan_swap
