# both corners and both modes, as the sign-off times them
source $env(PNR_HOOKS)

foreach master [concat sg13g2_stdcell $sram_masters] {
    set corner [expr {$master eq "sg13g2_stdcell" ? "fast_1p32V_m40C" : "fast_1p32V_m55C"}]
    read_liberty $platform/lib/${master}_$corner.lib
}
set slow_libraries [concat sg13g2_stdcell_slow_1p08V_125C [lmap master $sram_masters {string cat $master _slow_1p08V_125C}]]
set fast_libraries [concat sg13g2_stdcell_fast_1p32V_m40C [lmap master $sram_masters {string cat $master _fast_1p32V_m55C}]]

read_db $env(DATABASE)

proc read_modes {} {
    read_sdc -mode func constraints/func.sdc
    read_sdc -mode shift constraints/shift.sdc
}
read_modes
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
}
set_scene func_slow

# plain table timing, as the sign-off reads it, so that repairs and reports
# see the sign-off's slack and not a margin on top of it
pnr_plain_timing

source flow/layers.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# routed wires, from the slow and fast files of flow/extract.tcl
proc read_parasitics {folder} {
    foreach mode {func shift} {
        read_spef -corner ${mode}_slow $folder/slow.spef
        read_spef -corner ${mode}_fast $folder/fast.spef
    }
}

# worst setup and hold slack of each scene, and the limit violations
proc report_scenes {file} {
    set report [open $file w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        set setup [sta::worst_slack_scene [sta::find_scene $scene] max]
        set hold [sta::worst_slack_scene [sta::find_scene $scene] min]
        puts $report [format "%-11s setup %+.3f hold %+.3f" $scene [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
    }
    puts $report "setup endpoints missed: [sta::endpoint_violation_count max]"
    puts $report "hold endpoints missed: [sta::endpoint_violation_count min]"
    puts $report "slew violations: [sta::max_slew_violation_count]"
    puts $report "capacitance violations: [sta::max_capacitance_violation_count]"
    puts $report "fanout violations: [sta::max_fanout_violation_count]"
    close $report
}
