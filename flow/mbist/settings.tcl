# Revision T: what differs from the low-power derivative's settings

source flow/lp/settings.tcl

# The memory self-test ports join core_clk and the scan ports in the east gap of row 6
lappend frozen_pin_regions {mbist_*} {bottom 1494.80 1604.80}

# Starting utilisation of this netlist in the frozen outline, derived in the specification
set target_utilisation 0.545
