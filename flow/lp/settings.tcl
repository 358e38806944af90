# Low-power derivative: what differs from the base's settings

# Core clock of 7.30 ns in every stage, with the 137 MHz products' setup uncertainty
set CORE_PERIOD 7.30
set CORE_SETUP_UNCERTAINTY 0.227
set report_periods {7.30}

# Starting utilisation of this netlist in the frozen outline: 1,231,988 um2 of cells, flops
# counted as scan flops, over the 2,335,136 um2 that the macros leave free in the core of
# 2352.96 x 1474.20 um. The floorplan check holds the derivative to 52.8% plus or minus one
# point, where revision R's netlist would start at 54.1%.
set target_utilisation 0.528
