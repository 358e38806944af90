# Parasitics of a final DEF as sign-off extracts them, in OpenROAD: the kit's LEFs, the DEF,
# the technology LEF's cut resistances, the rules' first model. The 137 MHz retention rounds
# and the hand-off views take these, since the router's own extraction read revision R's
# retain stage 71 ps slower than sign-off.

source flow/settings.tcl
source flow/signoff_parasitics.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

define_process_corner -ext_model_index 0 X
extract_as_signoff $::env(EXTRACT_SPEF)
