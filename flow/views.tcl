set platform $env(PLATFORM_DIR)
set top hatchetfish_jd
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set corner $env(CORNER)
set mode $env(MODE)
set out $env(HANDOFF)

set_thread_count $env(THREADS)

# one corner in the session, so that no view takes another corner's delays
set cell_corners {
    slow_1p08V_125C {slow_1p08V_125C slow_1p08V_125C}
    typ_1p20V_25C {typ_1p20V_25C typ_1p20V_25C}
    fast_1p32V_m40C {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $cell_corners $corner]} {
    error "views: no corner $corner"
}
lassign [dict get $cell_corners $corner] stdcell_corner sram_corner

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_$stdcell_corner.lib
foreach master $sram_masters {
    read_liberty $platform/lib/${master}_$sram_corner.lib
}

read_def $env(DEF)
read_spef $env(SPEF)

set ::clock_tree_built 1
set sdc constraints/$mode.sdc

# the constraints as signed off
if {$env(VIEW) eq "sdc"} {
    read_sdc $sdc
    write_sdc -digits 6 $out/sdc/${top}_${mode}_$corner.sdc
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    exit
}

# the timing model takes no driving cell, which it would count into every arc,
# the clock ports' included
set source [open $sdc]
set model_sdc $out/work/${mode}_${corner}_model.sdc
set copy [open $model_sdc w]
set dropped 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} {
        incr dropped
        continue
    }
    puts $copy $line
}
close $source
close $copy
if {!$dropped} {
    error "views: $sdc has no set_driving_cell line to leave out"
}
read_sdc $model_sdc

report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $out/lib/${top}_${mode}_$corner.lib

# clock arrivals for the top's trees, early and late at the rising edge
# an enable that comes from a port ends at a clock gate, whose clock pin
# stands in for a register's
proc clock_pin {inst} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    if {[get_property $inst ref_name] eq "sg13g2_slgcp_1"} {
        return [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]
    }
    error "views: [get_full_name $inst] has no register clock pin"
}

proc arrival {pin} {
    format "%.4f %.4f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

set report [open $out/reports/clocks_${mode}_$corner.txt w]
foreach clock {clk ctrl_clk} {
    set early 0.0
    set late 0.0
    set count 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        if {[get_property [$pin instance] is_macro]} {
            continue
        }
        set early [expr {$early + [get_property $pin arrival_min_rise]}]
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {!$count} {
        error "views: $clock reaches no register"
    }
    puts $report [format "mean %s %.4f %.4f %d" $clock [expr {$early / $count}] [expr {$late / $count}] $count]
}

# SRAM clock pins
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [clock_pin [get_cells [$inst getName]]]
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} {
            error "views: [$inst getName] is reached by [llength $clocks] clocks"
        }
        puts $report "sram [get_name [lindex $clocks 0]] [$inst getName] [arrival $pin]"
    }
}

# registers that take or drive a port
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk ctrl_clk}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
        foreach end $ends {
            set clock [get_property $end endpoint_clock]
            if {$clock eq "" || $clock eq "NULL"} {
                continue
            }
            set pin [clock_pin [[get_property $end endpoint] instance]]
            puts $report "input [get_name $clock] $name [get_full_name $pin] [arrival $pin]"
        }
    } else {
        set ends [find_timing_paths -to $port -path_delay max -group_path_count 100000 \
            -endpoint_path_count 100000 -unique_paths_to_endpoint]
        foreach end $ends {
            set clock [get_property $end startpoint_clock]
            if {$clock eq "" || $clock eq "NULL"} {
                continue
            }
            set pin [clock_pin [[get_property $end startpoint] instance]]
            puts $report "output [get_name $clock] $name [get_full_name $pin] [arrival $pin]"
        }
    }
}
close $report
