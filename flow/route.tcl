source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl

set out $env(STAGE_DIR)

# capacity kept back on the crowded lower layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

# repair on global routes, hold with 50 ps at every corner and mode
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion_repair.rpt

# diodes ahead of detailed routing
repair_antennas sg13g2_antennanp -ratio_margin 20
detailed_placement
check_placement -verbose
write_db $out/global.odb

detailed_route -output_drc $out/drc.rpt -verbose 1
check_antennas -report_file $out/antenna.rpt

# plain fill only, since the kit's decap cells break rule M1.b
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# saved before extraction, which drops the router's patches
write_db $out/routed.odb
write_def $out/hatchetfish_jd.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/hatchetfish_jd.v

report_design_area > $out/area.txt
