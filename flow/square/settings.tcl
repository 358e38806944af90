# Square derivative: what differs from the base's settings

# Core clock of 7.30 ns in every stage; the constraints read CORE_PERIOD
set CORE_PERIOD 7.30
set report_periods {7.30}

# Outline about 1:1 at the base's 53% starting utilisation
set aspect_ratio 1.0
set region_names {west east A B C D}
set channel_names {A B C D}

# Units by region. Channel D keeps the coarse bank with its write buffers, the level-2
# reduce and expand, whose lane registers load straight from the bank's read-data mux.
# The bilateral with its settings and its D1 feed takes the south of the west column,
# which would otherwise hold little, and channel D stays short. The coring shadow runs on
# the ring clock and meets the active copies only through a max delay of one core period,
# so it stands in channel A, which its macros' capture flops alone leave almost empty.
set region_of_unit {
  {^u_level0\.g0_out} east
  {^u_level0} B
  {^u_coarse\.u_bilateral} bilateral
  {^u_coarse\.u_window\.u_detail} bilateral
  {^u_settings\.bilateral} bilateral
  {^u_coarse} D
  {^u_coring} east
  {^u_settings\.coring} east
}
set bilateral_region west
set coring_shadow_region east
set ring_bilateral_base 48
set ring_coring_base 576

# A channel holds at least the fences along both of its macro rows and room between them
set least_channel_rows 16

# Channel B is the level-0 hub: the four reduce lanes, the taps and the output select meet
# there, and about 610 nets cross its middle west to east. Metal3 and Metal5 give 3.2
# tracks per um of height after the adjustments, and the channel's own cells take about a
# fifth of them, so B stands at least 610 / 3.2 / 0.8 = 238 um high.
set least_channel_height {B 238.0}

# The gap between the macro columns carries the level-0 bank's read data, write data and
# addresses between channels A, B and C, some 370 nets across each pair of back-to-back
# rows. It holds no cells, so Metal2 there needs no room for pin access: global routing
# keeps Metal2 at Metal4's share in the gap, and the floorplan's boxes hold back the base's
# share of Metal2 everywhere else.
set routing_layer_adjustments {Metal2 0.15 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set cell_area_metal2_adjustment 0.65

# Outlines and boxes written by the floorplan stage
if {[file exists $build_dir/regions.tcl]} {
  source $build_dir/regions.tcl
}

# Strong drivers on the coarse read data into expand before the clock tree stage's repair
set pre_repair_script flow/square/strong_drivers.tcl
