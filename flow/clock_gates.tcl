namespace eval clock_gates {
    variable masters {sg13g2_slgcp_1}
    variable repeaters {^sg13g2_(buf|inv|dlygate)}
}

proc clock_gates::is_gate {inst} {
    variable masters
    return [expr {[[$inst getMaster] getName] in $masters}]
}

proc clock_gates::all {} {
    return [lmap inst [[ord::get_db_block] getInsts] {expr {[is_gate $inst] ? $inst : [continue]}}]
}

# sink pins and gates behind a clock net, followed through buffers and inverters
proc clock_gates::loads {net} {
    variable repeaters
    set sinks {}
    set gates {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $inst
            } elseif {[regexp $repeaters [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $gates]
}

# every gate with its own sinks and the gates behind it, leaves first
proc clock_gates::tree {} {
    set found {}
    foreach gate [all] {
        lassign [loads [[$gate findITerm GCLK] getNet]] sinks gates
        dict set found [$gate getName] [list $gate $sinks [lmap child $gates {$child getName}]]
    }
    set order {}
    set seen {}
    set stack [lsort [dict keys $found]]
    while {[llength $stack]} {
        set name [lindex $stack end]
        if {[dict exists $seen $name]} {
            set stack [lrange $stack 0 end-1]
            if {[dict get $seen $name] == 1} {
                lappend order $name
                dict set seen $name 2
            }
            continue
        }
        dict set seen $name 1
        foreach child [lindex [dict get $found $name] 2] {
            if {![dict exists $seen $child]} {
                lappend stack $child
            }
        }
    }
    return [lmap name $order {list $name {*}[dict get $found $name]}]
}

proc clock_gates::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# each gate goes to the centroid of the registers that it clocks, those behind
# gates further down included, and is legalized and fixed there; a gate whose
# registers all stand in one lane's columns is kept inside those columns
proc clock_gates::place {report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    set lane_of {}
    set boxes {}
    dict for {lane entries} [slices::registers] {
        foreach entry $entries {
            set inst [lindex $entry 2]
            dict set lane_of [$inst getName] $lane
            set box [$inst getBBox]
            if {![dict exists $boxes $lane]} {
                dict set boxes $lane [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
            lassign [dict get $boxes $lane] x0 y0 x1 y1
            dict set boxes $lane [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
    }

    set targets {}
    foreach entry [tree] {
        lassign $entry name gate sinks children
        set sum_x 0.0
        set sum_y 0.0
        set weight 0
        set lanes {}
        foreach iterm $sinks {
            set inst [$iterm getInst]
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [centre $inst] x y
            }
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr weight
            dict set lanes [expr {[dict exists $lane_of [$inst getName]] ? [dict get $lane_of [$inst getName]] : "none"}] 1
        }
        foreach child $children {
            lassign [dict get $targets $child] x y count lane
            set sum_x [expr {$sum_x + $x * $count}]
            set sum_y [expr {$sum_y + $y * $count}]
            incr weight $count
            dict set lanes $lane 1
        }
        if {$weight == 0} {
            puts "clock gates: $name clocks nothing and stays where it is"
            dict set targets $name [list {*}[centre $gate] 0 none]
            continue
        }
        set x [expr {round($sum_x / $weight)}]
        set y [expr {round($sum_y / $weight)}]
        set lane [expr {[dict size $lanes] == 1 ? [lindex [dict keys $lanes] 0] : "none"}]

        set master [$gate getMaster]
        set half_width [expr {[$master getWidth] / 2}]
        set half_height [expr {[$master getHeight] / 2}]
        if {$lane ne "none"} {
            lassign [dict get $boxes $lane] x0 y0 x1 y1
            set x [expr {max($x0 + $half_width, min($x1 - $half_width, $x))}]
            set y [expr {max($y0 + $half_height, min($y1 - $half_height, $y))}]
        }
        dict set targets $name [list $x $y $weight $lane]
        $gate setLocation [expr {$x - $half_width}] [expr {$y - $half_height}]
        $gate setPlacementStatus PLACED
    }

    detailed_placement

    set report [open $report_file w]
    puts $report "gate\tregisters\tlane\ttarget_x_um\ttarget_y_um\tx_um\ty_um\tmoved_um"
    set outside {}
    dict for {name target} $targets {
        lassign $target x y count lane
        set gate [$block findInst $name]
        lassign [centre $gate] gate_x gate_y
        set moved [expr {hypot($gate_x - $x, $gate_y - $y) / $dbu}]
        puts $report [format "%s\t%d\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $name $count $lane \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$gate_x / double($dbu)}] [expr {$gate_y / double($dbu)}] $moved]
        if {$lane ne "none"} {
            # a column leaves no site free beside it, so a gate may land at
            # either end of its column, just outside the lane's registers
            lassign [dict get $boxes $lane] x0 y0 x1 y1
            set margin [expr {round(20 * $dbu)}]
            set box [$gate getBBox]
            if {[$box xMin] < $x0 - $margin || [$box xMax] > $x1 + $margin
                || [$box yMin] < $y0 - $margin || [$box yMax] > $y1 + $margin} {
                lappend outside $name
            }
        }
        $gate setPlacementStatus FIRM
    }
    close $report
    if {[llength $outside]} {
        error "clock gates: [llength $outside] gates more than 20 um outside their lane's columns after legalization, such as [lrange $outside 0 4]"
    }
    puts "clock gates: [dict size $targets] placed at their registers"
}
