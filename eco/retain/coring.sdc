# The patched coring alone at the base's 7.575 ns. The schedule clock is the core clock
# behind the schedule gate, whose tree reaches the coring's flops about 0.3 ns after the
# free clock reaches the output registers in revision B's layout. The retain stage, from
# schedule-clock flops into the output registers, is given 3.0 ns of latency: those 0.3 ns
# and 2.7 ns for the wires of cells placed into the free sites of a finished layout, which
# the first trials of the round lost on this stage against the synthesis estimate.
# Synthesis then builds that stage for speed rather than area.

set core_period 7.575
create_clock -name core_clk -period $core_period [get_ports free_clk]
create_clock -name schedule_clk -period $core_period [get_ports clk]
set_clock_latency -source 3.0 [get_clocks schedule_clk]
set_clock_uncertainty -setup 0.227 [get_clocks {core_clk schedule_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk schedule_clk}]

# Inputs come from registers of the expand, level-0 bank and settings units, and the
# advance term from the schedule gate's enable logic
set data_inputs [get_ports {e1_valid e1_quad* g0_quad* first_quad last_quad row_first row_last stripe_parity settings*}]
set_input_delay 0.45 -clock schedule_clk $data_inputs
set_input_delay 2.5 -clock core_clk [get_ports advance]
set_output_delay 0.0 -clock core_clk [get_ports {out_*}]
set_output_delay 0.0 -clock schedule_clk [get_ports {boundary boundary_parity}]
set_false_path -from [get_ports rst_n]
