namespace eval slices {
    # lane registers by name pattern, what its groups capture, and how a word
    # holds I and Q (split at a bit, parts by name, or alone)
    # each word is a column, and columns follow the order of this table
    variable groups {
        accumulator {^u_core\.u_solver\.g_lane\[(\d+)\]\.u_lane\.g_acc\[(\d+)\]\.word_(i|q)\[(\d+)\](\$|$)} {lane word part bit} {part i q}
        file {^u_core\.u_solver\.g_lane\[(\d+)\]\.u_lane\.g_entry\[(\d+)\]\.word\[(\d+)\](\$|$)} {lane word bit} {split 16}
        operand {^u_core\.u_solver\.g_lane\[(\d+)\]\.u_lane\.(x|x_odd)_(i|q)\[(\d+)\](\$|$)} {lane word part bit} {part i q}
        operand_word {^u_core\.u_solver\.g_lane\[(\d+)\]\.u_lane\.(x_sum|y_i|y_sum|y_difference|x_odd_sum|y_odd_i|y_odd_sum|y_odd_difference)\[(\d+)\](\$|$)} {lane word bit} {alone}
    }

    # room between columns for the logic around them, in sites
    variable gap_sites 12
}

# lane, column and position of a register, with I and Q interleaved, so
# that position = 2 * bit + (Q ? 1 : 0), and a word alone at position = bit
proc slices::locate {name} {
    variable groups
    set name [string map {\\ {}} $name]
    foreach {group pattern roles rule} $groups {
        set found [regexp -inline $pattern $name]
        if {![llength $found]} {
            continue
        }
        foreach role $roles value [lrange $found 1 [llength $roles]] {
            set $role $value
        }
        switch [lindex $rule 0] {
            split {
                set part [expr {$bit >= [lindex $rule 1]}]
                set bit [expr {$bit % [lindex $rule 1]}]
            }
            part {
                set part [expr {$part eq [lindex $rule 2]}]
            }
            alone {
                return [list $lane "$group $word" $bit]
            }
        }
        return [list $lane "$group $word" [expr {2 * $bit + $part}]]
    }
    return {}
}

proc slices::registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set place [locate [$inst getName]]
        if {$place ne ""} {
            lassign $place lane column position
            dict lappend found $lane [list $column $position $inst]
        }
    }
    return $found
}

proc slices::macro_box {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return [$inst getBBox]
        }
    }
    error "slices: no SRAM matches $pattern"
}

# lanes stand side by side under the factor and response memories, in the
# band between the two SRAM rows and their halos
proc slices::place {halo} {
    variable groups
    variable gap_sites
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lanes [registers]
    if {![dict size $lanes]} {
        error "slices: no lane register matches the patterns"
    }
    foreach {group pattern roles rule} $groups {
        if {![llength [lsearch -all -glob [concat {*}[dict values $lanes]] "{$group *}*"]]} {
            error "slices: no register matches the pattern of $group"
        }
    }

    set west [[macro_box *u_factor0.*] xMin]
    set east [[macro_box *u_factor1.*] xMax]
    set response [macro_box *u_response.*]
    set centre [expr {(($west + $east) / 2 + ([$response xMin] + [$response xMax]) / 2) / 2}]
    set south [expr {[[macro_box *u_factor0.*] yMax] + round($halo * $dbu)}]
    set north [expr {[$response yMin] - round($halo * $dbu)}]
    set lane_width [expr {($east - $west) / [dict size $lanes]}]
    set first_west [expr {$centre - [dict size $lanes] * $lane_width / 2}]

    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] <= $west && [$box xMax] >= $east} {
            lappend rows [list [$box yMin] [$box xMin] [$row getOrient]]
            set site [[$row getSite] getWidth]
            set row_height [[$row getSite] getHeight]
        }
    }
    if {![llength $rows]} {
        error "slices: no row spans the lanes"
    }
    set rows [lsort -integer -index 0 $rows]

    set index 0
    foreach lane [lsort -integer [dict keys $lanes]] {
        set lane_west [expr {$first_west + $index * $lane_width}]
        incr index

        # columns in the order of the table
        set columns {}
        foreach entry [dict get $lanes $lane] {
            lassign $entry column position inst
            dict lappend columns $column [list $position $inst]
        }
        set names {}
        foreach {group pattern roles rule} $groups {
            lappend names {*}[lsort -dictionary [lsearch -all -inline -glob [dict keys $columns] "$group *"]]
        }

        # shelves from the south, columns west to east, as many as fit
        set widest 0
        foreach name $names {
            foreach entry [dict get $columns $name] {
                set widest [expr {max($widest, [[[lindex $entry 1] getMaster] getWidth])}]
            }
        }
        set pitch [expr {(($widest + $gap_sites * $site + $site - 1) / $site) * $site}]
        set per_shelf [expr {max(1, $lane_width / $pitch)}]
        set shelf_south [expr {$south + ($north - $south) / 8}]
        set shelf_height 0
        set slot 0
        foreach name $names {
            if {$slot == $per_shelf} {
                set shelf_south [expr {$shelf_south + $shelf_height + 4 * $row_height}]
                set shelf_height 0
                set slot 0
            }
            set x [expr {$lane_west + ($lane_width - $per_shelf * $pitch) / 2 + $slot * $pitch}]
            incr slot
            set bits [lsort -integer -index 0 [dict get $columns $name]]
            set shelf_height [expr {max($shelf_height, [llength $bits] * $row_height)}]

            set row_index [lsearch -integer -sorted -bisect -index 0 $rows $shelf_south]
            incr row_index
            foreach entry $bits {
                lassign [lindex $rows $row_index] y row_west orient
                incr row_index
                if {$y eq "" || $y + $row_height > $north} {
                    error "slices: lane $lane column $name runs into the north SRAM row"
                }
                set inst [lindex $entry 1]
                set x_site [expr {$row_west + (($x - $row_west) / $site) * $site}]
                $inst setOrient $orient
                $inst setLocation $x_site $y
                $inst setPlacementStatus FIRM
            }
        }
        puts "slices: lane $lane has [llength $names] columns"
    }
}
