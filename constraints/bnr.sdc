# Serrana-BNR constraints for modes func and shift, chosen by SIGNOFF_MODE (func by default)

if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# The ECO revision runs the core at 7.30 ns
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 7.575
}
set ring_period 40.0

# Scan shift runs both clocks from the tester at 40 ns
if {$mode eq "shift"} {
  set core_period 40.0
}

# Core clock. Setup uncertainty is 3% of the period; the ECO revision keeps the base's
# 0.227 ns at its faster clock, since its other targets stay as they are.
set core_setup_uncertainty [expr {0.03 * $core_period}]
if {$mode ne "shift"} {
  if {[info exists ::CORE_SETUP_UNCERTAINTY]} {
    set core_setup_uncertainty $::CORE_SETUP_UNCERTAINTY
  } elseif {[info exists ::env(CORE_SETUP_UNCERTAINTY)]} {
    set core_setup_uncertainty $::env(CORE_SETUP_UNCERTAINTY)
  }
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Ring clock
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup [expr {0.03 * $ring_period}] [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Mode: scan enable and scan mode held by the tester in shift and tied low by the system
# in func
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports scan_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  # No flop takes scan data in func, and the system holds the scan inputs low with scan_en
  set_case_analysis 0 [get_ports {scan_in[*]}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Stream in, west edge
set stream_in [get_ports {in_valid in_quad[*] in_sol in_eol in_sos in_eos}]
set_input_delay {*}$core_outside -max 2.9 $stream_in
set_input_delay {*}$core_outside -min 0.0 $stream_in

# Stream out, east edge
set stream_out [get_ports {out_valid out_quad[*] out_sol out_eol out_sos out_eos}]
set_output_delay {*}$core_outside -max 3.3 $stream_out
set_output_delay {*}$core_outside -min 0.0 $stream_out

# Settings ring and resets, south edge
set ring_inputs [get_ports {ring_in ring_shift ring_update ring_rst_n core_rst_n}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set ring_outputs [get_ports {ring_out ring_busy}]
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan, south edge, in shift. Each chain stays in one clock domain, and which ports serve
# which domain follows the stitch, so the scan ports are budgeted against both clocks.
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
  set scan_outputs [get_ports {scan_out[*]}]
  set_input_delay {*}$core_outside -max 16.0 $scan_inputs
  set_input_delay {*}$core_outside -min 0.0 $scan_inputs
  set_input_delay {*}$ring_outside -max 16.0 -add_delay $scan_inputs
  set_input_delay {*}$ring_outside -min 0.0 -add_delay $scan_inputs
  set_output_delay {*}$core_outside -max 16.0 $scan_outputs
  set_output_delay {*}$core_outside -min 0.0 $scan_outputs
  set_output_delay {*}$ring_outside -max 16.0 -add_delay $scan_outputs
  set_output_delay {*}$ring_outside -min 0.0 -add_delay $scan_outputs
}

# Crossings between core_clk and ring_clk. Each is bounded by one core period, without
# clock latency, and has no hold check, since the two clocks have no phase relation.

# Update request, ring to core, into the core's two-flop synchroniser
set request_sync [get_pins {u_settings.request_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to $request_sync
set_false_path -hold -from [get_clocks ring_clk] -to $request_sync

# Acknowledge, core to ring, into the ring's two-flop synchroniser
set acknowledge_sync [get_pins {u_ring.acknowledge_sync.first_stage*/D}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_sync
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_sync

# Shadow settings, ring to core. The shadow holds still from the request until the
# acknowledge returns, and the core copies it two core edges or more after the request,
# so one core period bounds it with room.
set shadow [get_cells {u_ring.shadow[*]*}]
set_max_delay $core_period -ignore_clock_latency -from $shadow -to [get_clocks core_clk]
set_false_path -hold -from $shadow -to [get_clocks core_clk]

# Core reset, budgeted on the ring clock and released through the core's two-flop
# synchroniser. The bound adds one core period inside the block to its outside budget.
set_max_delay [expr {16.0 + $core_period}] -ignore_clock_latency -from [get_ports core_rst_n] -to [get_clocks core_clk]
set_false_path -hold -from [get_ports core_rst_n] -to [get_clocks core_clk]
