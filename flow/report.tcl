source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl

set out $env(STAGE_DIR)
read_parasitics $env(PARASITICS)
report_parasitic_annotation -report_unannotated > $out/annotation.txt

report_scenes $out/scenes.txt
puts [read [open $out/scenes.txt]]

report_worst_slack -max -digits 3 > $out/timing.txt
report_tns -digits 3 >> $out/timing.txt
report_worst_slack -min -digits 3 >> $out/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.txt
