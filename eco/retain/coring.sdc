# The patched coring alone at the base's 7.575 ns. The schedule clock is the core clock
# behind the schedule gate, so both pins take one clock here, as at the top.

set core_period 7.575
create_clock -name core_clk -period $core_period [get_ports {free_clk clk}]
set_clock_uncertainty -setup 0.227 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Inputs come from registers of the expand, level-0 bank and settings units, and the
# advance term from the schedule gate's enable logic
set data_inputs [get_ports {e1_valid e1_quad* g0_quad* first_quad last_quad row_first row_last stripe_parity settings*}]
set_input_delay 0.45 -clock core_clk $data_inputs
set_input_delay 2.5 -clock core_clk [get_ports advance]
set_output_delay 0.0 -clock core_clk [all_outputs]
set_false_path -from [get_ports rst_n]
