source flow/setup.tcl
read_db $env(FLOORPLAN)
read_sdc constraints/func.sdc
source flow/layers.tcl
source flow/scan.tcl
source flow/slices.tcl
source flow/clock_gates.tcl

set out $env(STAGE_DIR)
set density 0.60

# first placement, for the chain order
global_placement -timing_driven -density $density
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO

# chains by location; scan_en gets its network in a stage of its own, which
# also takes out any buffers that repairs put on it before
scan::stitch
set_dont_touch [get_nets scan_en]

# clock gates at their registers, fixed before the second placement
clock_gates::place $out/clock_gates.txt

# placement with the chains in
global_placement -timing_driven -incremental -density $density
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

# every endpoint timed
estimate_parasitics -placement
source flow/timed.tcl

# timing at placement
report_worst_slack -max -digits 3 > $out/timing.txt
report_tns -digits 3 >> $out/timing.txt
report_worst_slack -min -digits 3 >> $out/timing.txt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.txt
report_design_area > $out/area.txt

write_db $out/placed.odb
write_def $out/placed.def
write_verilog $out/placed.v
