# Worst paths of the coring's last two stages

report_checks -path_count 20 -from [get_cells {plane[*].u_lookup.threshold[*]* plane[*].magnitude[*]* plane[*].negative* e1_line[7]* g0_line[7]* plane[*].retain_line[5]*}] \
  -to [get_cells {plane[*].late_*}] > $out/threshold_stage.txt
report_checks -path_count 20 -from [get_cells {plane[*].late_*}] -to [get_cells {out_quad*}] > $out/retain_stage.txt
