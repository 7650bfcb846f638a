set platform $env(PLATFORM_DIR)
set top hatchetfish_jd
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set_thread_count $env(THREADS)

# kit views, slow corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $platform/lib/${master}_slow_1p08V_125C.lib
}

# a constraint that names nothing stops the flow, pattern by pattern
proc strict_query {command args} {
    set found [$command {*}$args]
    if {"-of_objects" ni $args && "-quiet" ni $args && [llength $args] > 0} {
        set options [lrange $args 0 end-1]
        foreach pattern [lindex $args end] {
            if {![llength [$command -quiet {*}$options [list $pattern]]]} {
                error "[string map {::sta_any_ {}} $command] $pattern matches nothing"
            }
        }
    }
    return $found
}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::sta_any_$command
    interp alias {} $command {} strict_query ::sta_any_$command
}
