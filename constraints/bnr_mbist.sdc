# Revision T: the block's constraints with the memory self-test ports

source constraints/bnr.sdc

# Memory self-test, south edge, on the core clock in both modes like the stream ports
set mbist_inputs [get_ports mbist_start]
set_input_delay {*}$core_outside -max 2.9 $mbist_inputs
set_input_delay {*}$core_outside -min 0.0 $mbist_inputs
set mbist_outputs [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_outside -max 3.3 $mbist_outputs
set_output_delay {*}$core_outside -min 0.0 $mbist_outputs
