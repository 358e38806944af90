# Floorplan: the base's, by the base's script with the low-power settings, which derive
# and check the frozen pin ranges; then the pins again with the self-test ports added.

set ::env(LAYOUT_VARIANT_SETTINGS) flow/lp/settings.tcl
source flow/floorplan.tcl

source flow/mbist/settings.tcl
set pattern_ranges [dict create {*}$frozen_pin_regions]
set_io_pin_constraint -pin_names [port_names {mbist_*}] \
  -region [format "%s:%.2f-%.2f" {*}[dict get $pattern_ranges {mbist_*}]]
place_pins -hor_layers $horizontal_pin_layer -ver_layers $vertical_pin_layer

foreach name [port_names {mbist_* core_clk scan_*}] {
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  puts [format "pin %-12s %.2f um" $name [expr {([$box xMin] + [$box xMax]) / 2000.0}]]
}

write_stage 1_floorplan
