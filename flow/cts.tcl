source flow/setup.tcl
source flow/scenes.tcl

set out $env(STAGE_DIR)
set block [ord::get_db_block]

# ports
# every port that switches meets a buffer, which later repairs keep; the
# clock ports get theirs from the trees, and test_mode, constant in each mode,
# gets one by hand
pnr_keep_port_buffers
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
insert_buffer -net test_mode -buffer_cell sg13g2_buf_4 -buffer_name test_mode_buffer -net_name test_mode_buffered

# clk trunk
# clk enters at the middle of the west edge and runs east along the band to
# the centre of the lane array, where its tree starts
set lane_x {}
set lane_y {}
foreach inst [$block getInsts] {
    if {[string match {u_core.u_solver.g_lane*} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend lane_x $x
        lappend lane_y $y
    }
}
set centre_x [expr {([tcl::mathfunc::min {*}$lane_x] + [tcl::mathfunc::max {*}$lane_x]) / 2}]
set centre_y [expr {([tcl::mathfunc::min {*}$lane_y] + [tcl::mathfunc::max {*}$lane_y]) / 2}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set trunk_step [expr {300 * [$block getDbUnitsPerMicron]}]
set stages [expr {max(1, int(ceil(double($centre_x) / $trunk_step)))}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set clock_net [$block findNet clk]
set loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set driven $clock_net
for {set stage 0} {$stage < $stages} {incr stage} {
    set buffer [odb::dbInst_create $block $buffer_master clk_trunk_buffer_$stage]
    set trunk [odb::dbNet_create $block clk_trunk_$stage]
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $trunk
    set x [expr {$centre_x * ($stage + 1) / $stages}]
    set y [expr {$port_y + ($centre_y - $port_y) * ($stage + 1) / $stages}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set driven $trunk
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driven
}
puts "cts: clk trunk of $stages buffers to ([expr {$centre_x / 1000.0}], [expr {$centre_y / 1000.0}]) um"
detailed_placement
# the trunk stays as built, and its last net carries the tree
set_dont_touch [get_nets clk]
for {set stage 0} {$stage < $stages} {incr stage} {
    set_dont_touch [get_cells clk_trunk_buffer_$stage]
    if {$stage < $stages - 1} {
        set_dont_touch [get_nets clk_trunk_$stage]
    }
}

# trees
# the tree starts at the trunk end, and branches behind clock gates are
# balanced against it; the kit's fanout limit of 8 binds the clock nets too
clock_tree_synthesis -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 {*}[pnr_tree_options]

# port budgets count from the mean arrival once the tree stands
set ::clock_tree_built 1
read_modes
pnr_plain_timing

# repair with propagated clocks, hold with 50 ps at every corner and mode
pnr_close_reachable
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 3 > $out/clocks.txt
report_clock_min_period >> $out/clocks.txt
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set_scene $scene
    puts "cts: $scene"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
set_scene func_slow
report_worst_slack -max -digits 3 > $out/timing.txt
report_tns -digits 3 >> $out/timing.txt
report_worst_slack -min -digits 3 >> $out/timing.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/timing.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 >> $out/timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/timing.txt
report_design_area > $out/area.txt

write_db $out/cts.odb
write_def $out/cts.def
