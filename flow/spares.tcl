# spare cell groups for metal-only fixes, placed and fixed before the first
# global placement (floorplan document, "Spare cells")
namespace eval spares {
    # one group: enough gates, a multiplexer, a resettable flip-flop and
    # the ties that hold their inputs
    variable cells {
        nand2_0 sg13g2_nand2_1
        nand2_1 sg13g2_nand2_1
        nor2_0  sg13g2_nor2_1
        nor2_1  sg13g2_nor2_1
        inv_0   sg13g2_inv_2
        inv_1   sg13g2_inv_2
        aoi_0   sg13g2_a21oi_1
        mux_0   sg13g2_mux2_1
        xor_0   sg13g2_xor2_1
        buf_0   sg13g2_buf_2
        dff_0   sg13g2_dfrbp_1
        tiehi   sg13g2_tiehi
        tielo   sg13g2_tielo
    }
    # input pins held high; every other input is held low
    variable held_high {RESET_B}

    # group pitch in um, x and y: dense over the lane array and the solver's
    # control, sparse elsewhere
    variable dense_pitch {160 126}
    variable sparse_pitch {300 280}
    # the solver's control (sequencer, pivot, queues and their neighbours) as
    # the placements of releases 2.0 put it, x and y from and to in um
    variable control_window {480 10 1960 580}
    # how far a cell may land from its grid point, in rows (and four times
    # as far along them)
    variable row_reach 40
    # free sites kept beside each lane column, in um: the twelve sites that
    # the column pitch leaves for the multiplexers around it
    variable column_gap 5.76
}

proc spares::block {} {
    return [ord::get_db_block]
}

proc spares::um {value} {
    return [expr {$value / double([[block] getDbUnitsPerMicron])}]
}

proc spares::dbu {value} {
    return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

# lane array: the box of the fixed lane registers
proc spares::lane_box {} {
    set box {}
    foreach inst [[block] getInsts] {
        if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [string match {u_core.u_solver.g_lane*} [$inst getName]]} {
            set b [$inst getBBox]
            if {$box eq ""} {
                set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            } else {
                lassign $box lx ly ux uy
                set box [list [expr {min($lx, [$b xMin])}] [expr {min($ly, [$b yMin])}] \
                    [expr {max($ux, [$b xMax])}] [expr {max($uy, [$b yMax])}]]
            }
        }
    }
    if {$box eq ""} {
        error "spares: no fixed lane register found"
    }
    return [lmap value $box {um $value}]
}

proc spares::inside {x y box} {
    lassign $box lx ly ux uy
    return [expr {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy}]
}

# grid points: dense ones inside the dense windows, sparse ones elsewhere
proc spares::targets {} {
    variable dense_pitch
    variable sparse_pitch
    variable control_window
    set core [[block] getCoreArea]
    set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
    set dense [list [lane_box] $control_window]
    set points {}
    foreach window $dense {
        lassign $window lx ly ux uy
        lassign $dense_pitch px py
        for {set y [expr {$ly + $py / 2}]} {$y < $uy} {set y [expr {$y + $py}]} {
            for {set x [expr {$lx + $px / 2}]} {$x < $ux} {set x [expr {$x + $px}]} {
                lappend points [list $x $y dense]
            }
        }
    }
    lassign $core_box lx ly ux uy
    lassign $sparse_pitch px py
    for {set y [expr {$ly + $py / 2}]} {$y < $uy} {set y [expr {$y + $py}]} {
        for {set x [expr {$lx + $px / 2}]} {$x < $ux} {set x [expr {$x + $px}]} {
            set taken 0
            foreach window $dense {
                if {[inside $x $y $window]} {
                    set taken 1
                }
            }
            if {!$taken} {
                lappend points [list $x $y sparse]
            }
        }
    }
    return $points
}

# occupied stretches of each row, from fixed cells and placement blockages
proc spares::occupied {} {
    variable column_gap
    set gap [dbu $column_gap]
    set taken {}
    foreach inst [[block] getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} {
            continue
        }
        set b [$inst getBBox]
        # the free sites beside a lane column are for its multiplexers
        set margin [expr {[string match {u_core.u_solver.g_lane*} [$inst getName]] ? $gap : 0}]
        dict lappend taken [$b yMin] [list [expr {[$b xMin] - $margin}] [expr {[$b xMax] + $margin}]]
    }
    foreach blockage [[block] getBlockages] {
        set b [$blockage getBBox]
        foreach row [[block] getRows] {
            set r [$row getBBox]
            if {[$r yMin] < [$b yMax] && [$r yMax] > [$b yMin]} {
                dict lappend taken [$r yMin] [list [$b xMin] [$b xMax]]
            }
        }
    }
    return $taken
}

# a free stretch of width in the row nearest x, or {} if none
proc spares::fit {row width x taken} {
    set r [$row getBBox]
    set site [[$row getSite] getWidth]
    set busy [expr {[dict exists $taken [$r yMin]] ? [lsort -integer -index 0 [dict get $taken [$r yMin]]] : {}}]
    set best {}
    set start [$r xMin]
    foreach stretch [concat $busy [list [list [$r xMax] [$r xMax]]]] {
        lassign $stretch from to
        # free from start to from
        set lo [expr {[$r xMin] + int(ceil(double($start - [$r xMin]) / $site)) * $site}]
        set hi [expr {$from - $width}]
        if {$hi >= $lo} {
            set want [expr {[$r xMin] + int(round(double($x - $width / 2 - [$r xMin]) / $site)) * $site}]
            set at [expr {min(max($want, $lo), [$r xMin] + int(floor(double($hi - [$r xMin]) / $site)) * $site)}]
            if {$at >= $lo && ($best eq "" || abs($at - $want) < abs($best - $want))} {
                set best $at
            }
        }
        set start [expr {max($start, $to)}]
    }
    return $best
}

# the free site nearest a point, over the rows within reach, as {row x}
proc spares::nearest {rows width x y taken} {
    variable row_reach
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set best {}
    set best_cost {}
    foreach row $rows {
        set r [$row getBBox]
        set dy [expr {abs([$r yMin] + $row_height / 2 - $y)}]
        if {$dy > $row_reach * $row_height || ($best_cost ne "" && $dy >= $best_cost)} {
            continue
        }
        if {[$r xMax] < $x - $row_reach * $row_height * 4 || [$r xMin] > $x + $row_reach * $row_height * 4} {
            continue
        }
        set at [fit $row $width $x $taken]
        if {$at eq ""} {
            continue
        }
        set cost [expr {abs($at + $width / 2 - $x) + $dy}]
        if {$best_cost eq "" || $cost < $best_cost} {
            set best [list $row $at]
            set best_cost $cost
        }
    }
    return $best
}

proc spares::place {report_file} {
    variable cells
    variable held_high
    set db [ord::get_db]
    dict for {role master} $cells {
        if {[$db findMaster $master] eq "NULL"} {
            error "spares: no cell $master"
        }
    }
    set taken [occupied]
    set rows [[block] getRows]
    set macros [lmap inst [[block] getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
    set halo [dbu 10.08]
    set report [open $report_file w]
    puts $report "group\tregion\tx_um\ty_um\tcells\tspread_um"
    set groups 0
    set over_sram 0
    set missed 0
    set cell_count 0
    foreach point [targets] {
        lassign $point tx ty kind
        set x [dbu $tx]
        set y [dbu $ty]
        # no group over an SRAM or its halo
        set covered 0
        foreach b $macros {
            if {$x >= [$b xMin] - $halo && $x <= [$b xMax] + $halo && $y >= [$b yMin] - $halo && $y <= [$b yMax] + $halo} {
                set covered 1
            }
        }
        if {$covered} {
            incr over_sram
            continue
        }
        # each cell at the free sites nearest the grid point, the widest first
        set order [lsort -integer -decreasing -index 2 [lmap {role master} $cells {list $role $master [[$db findMaster $master] getWidth]}]]
        set spots {}
        foreach entry $order {
            lassign $entry role master width
            set spot [nearest $rows $width $x $y $taken]
            if {$spot eq ""} {
                break
            }
            lassign $spot row at
            set r [$row getBBox]
            dict lappend taken [$r yMin] [list $at [expr {$at + $width}]]
            dict set spots $role [list $row $at]
        }
        if {[dict size $spots] != [dict size $cells]} {
            incr missed
            puts "spares: no room near ([format %.0f $tx], [format %.0f $ty]) um"
            continue
        }
        set name spare_$groups
        set low [odb::dbNet_create [block] ${name}_lo]
        set high [odb::dbNet_create [block] ${name}_hi]
        set spread 0
        dict for {role master} $cells {
            lassign [dict get $spots $role] row at
            set r [$row getBBox]
            set inst [odb::dbInst_create [block] [$db findMaster $master] ${name}_$role]
            $inst setOrient [$row getOrient]
            $inst setLocation $at [$r yMin]
            $inst setPlacementStatus FIRM
            set spread [expr {max($spread, abs($at - $x) + abs([$r yMin] - $y))}]
            foreach iterm [$inst getITerms] {
                set pin [[$iterm getMTerm] getName]
                if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "CLOCK")} {
                    $iterm connect [expr {$pin in $held_high ? $high : $low}]
                } elseif {$role eq "tielo" && $pin eq "L_LO"} {
                    $iterm connect $low
                } elseif {$role eq "tiehi" && $pin eq "L_HI"} {
                    $iterm connect $high
                }
            }
            $inst setDoNotTouch 1
            incr cell_count
        }
        $low setDoNotTouch 1
        $high setDoNotTouch 1
        puts $report [format "%s\t%s\t%.2f\t%.2f\t%d\t%.1f" $name $kind $tx $ty [dict size $cells] [um $spread]]
        incr groups
    }
    close $report
    puts "spares: $groups groups, $cell_count cells; $over_sram grid points over SRAMs left out, $missed without room"
    if {$missed} {
        error "spares: $missed grid points found no free sites"
    }
}
