# both corners and both modes, as the sign-off times them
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

source flow/layers.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
