source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/clock_gates.tcl

if {[info exists env(PARASITICS)] && $env(PARASITICS) ne ""} {
    read_parasitics $env(PARASITICS)
} else {
    estimate_parasitics -placement
}
set_scene func_slow

set block [ord::get_db_block]

# late arrival of the rising edge at each sink, with the constraints' derates
proc arrival {iterm} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        error "clock_report: [get_full_name $pin] has no clock arrival ($time)"
    }
    return $time
}

proc branch_row {clock branch parent sinks} {
    # an antenna diode on a clock net is no sink
    set sinks [lmap iterm $sinks {expr {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp" ? [continue] : $iterm}}]
    set times [lmap iterm $sinks {arrival $iterm}]
    if {![llength $times]} {
        return [format "%s\t%s\t%s\t0\t-\t-\t-\t-" $clock $branch $parent]
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [format "%s\t%s\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f" $clock $branch $parent [llength $times] $low $high $mean [expr {$high - $low}]]
}

set rows {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
        error "clock_report: clock $name does not start at one port"
    }
    set net [[$block findBTerm [get_full_name [lindex $sources 0]]] getNet]

    # the ungated part, registers and SRAMs apart
    lassign [clock_gates::loads $net] sinks gates
    set registers {}
    set macros {}
    foreach iterm $sinks {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $iterm
        } else {
            lappend registers $iterm
        }
    }
    if {![llength $registers] && ![llength $macros] && ![llength $gates]} {
        error "clock_report: clock $name reaches no sink"
    }
    lappend rows [branch_row $name ungated - $registers]
    if {[llength $macros]} {
        lappend rows [branch_row $name sram - $macros]
    }

    # each gate with the sinks that it clocks itself, cascaded gates after it
    set queue [lmap gate $gates {list $gate -}]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry gate parent
        lassign [clock_gates::loads [[$gate findITerm GCLK] getNet]] sinks children
        set row [branch_row $name [$gate getName] $parent $sinks]
        set at [arrival [$gate findITerm CLK]]
        lappend rows [format "%s\t%.3f" $row $at]
        set queue [concat [lmap child $children {list $child [$gate getName]}] $queue]
    }
}

set report [open $env(REPORT) w]
puts $report "clock\tbranch\tparent\tsinks\tmin_ns\tmax_ns\tmean_ns\tskew_ns\tgate_clock_ns"
foreach row $rows {
    puts $report $row
}
close $report
puts [read [open $env(REPORT)]]
