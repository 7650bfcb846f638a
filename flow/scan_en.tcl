# scan_en network: a spine of repeaters along the long axis from the west
# pin, and under each spine repeater a tree for the loads of its column
# (floorplan document, "Scan enable")
source flow/setup.tcl
source flow/scenes.tcl

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

namespace eval scan_en {
    variable port scan_en
    variable column_width 360.0
    variable fanout 8
    variable spine_cell sg13g2_buf_16
    variable root_cell sg13g2_buf_8
    variable branch_cell sg13g2_buf_4
    # cells that may stand between the pin and its loads before this stage
    variable repeaters {^sg13g2_(buf|inv)_[0-9]+$}
}

proc scan_en::block {} {
    return [ord::get_db_block]
}

proc scan_en::is_repeater {inst} {
    variable repeaters
    return [regexp $repeaters [[$inst getMaster] getName]]
}

# every input pin behind the port, through any buffers, which go
proc scan_en::collect {} {
    variable port
    set top [[[block] findBTerm $port] getNet]
    # held since the chains were stitched
    $top setDoNotTouch 0
    set loads {}
    set repeaters {}
    set pending [list $top 0]
    while {[llength $pending]} {
        set pending [lassign $pending net inverted]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend repeaters $inst
                set flip [string match sg13g2_inv* [[$inst getMaster] getName]]
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet] [expr {$inverted ^ $flip}]
                    }
                }
            } elseif {$inverted} {
                error "scan_en: [$inst getName] takes scan_en inverted"
            } else {
                lappend loads $iterm
            }
        }
    }
    foreach iterm $loads {
        if {[$iterm getNet] ne $top} {
            $iterm disconnect
            $iterm connect $top
        }
    }
    foreach inst $repeaters {
        set net [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    return [list $top $loads [llength $repeaters]]
}

proc scan_en::location {iterm} {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# one level of a column's tree: groups of at most fanout nodes, in strips
# across the column and then up it, each behind a buffer at its centroid
proc scan_en::level {nodes width height cell prefix created} {
    variable fanout
    upvar $created made
    set clusters [expr {([llength $nodes] + $fanout - 1) / $fanout}]
    set strips [expr {max(1, int(round(sqrt($clusters * double($width) / $height))))}]
    set nodes [lsort -integer -index 1 $nodes]
    set per_strip [expr {int(ceil(double([llength $nodes]) / $strips))}]
    set per_strip [expr {int(ceil(double($per_strip) / $fanout)) * $fanout}]
    set master [[ord::get_db] findMaster $cell]
    set index 0
    set next {}
    for {set first 0} {$first < [llength $nodes]} {incr first $per_strip} {
        set strip [lsort -integer -index 2 [lrange $nodes $first [expr {$first + $per_strip - 1}]]]
        for {set at 0} {$at < [llength $strip]} {incr at $fanout} {
            set group [lrange $strip $at [expr {$at + $fanout - 1}]]
            set sum_x 0
            set sum_y 0
            foreach entry $group {
                incr sum_x [lindex $entry 1]
                incr sum_y [lindex $entry 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set buffer [odb::dbInst_create [block] $master ${prefix}_$index]
            set net [odb::dbNet_create [block] ${prefix}_${index}_out]
            [$buffer findITerm X] connect $net
            foreach entry $group {
                set iterm [lindex $entry 0]
                $iterm disconnect
                $iterm connect $net
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend made $buffer $net
            lappend next [list [$buffer findITerm A] $x $y]
            incr index
        }
    }
    return $next
}

proc scan_en::build {report_file} {
    variable column_width
    variable fanout
    variable spine_cell
    variable root_cell
    variable branch_cell
    set dbu [[block] getDbUnitsPerMicron]
    lassign [collect] top loads removed
    set core [[block] getCoreArea]
    set columns [expr {max(1, int(round(([$core xMax] - [$core xMin]) / ($column_width * $dbu))))}]
    set width [expr {([$core xMax] - [$core xMin]) / $columns}]
    set height [expr {[$core yMax] - [$core yMin]}]

    # loads by column, and the spine on the mean height of all loads
    set members [dict create]
    set flops 0
    set gates 0
    set sum_y 0
    foreach iterm $loads {
        lassign [location $iterm] x y
        set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $width))}]
        dict lappend members $column [list $iterm $x $y]
        incr sum_y $y
        set kind [[[$iterm getInst] getMaster] getName]
        if {$kind eq "sg13g2_slgcp_1"} {
            incr gates
        } elseif {[string match sg13g2_sdf* $kind] && [[$iterm getMTerm] getName] eq "SCE"} {
            incr flops
        } else {
            error "scan_en: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] ($kind) is neither a scan enable nor a clock gate's test pin"
        }
    }
    set spine_y [expr {$sum_y / [llength $loads]}]

    set report [open $report_file w]
    puts $report "# scan_en network; made by flow/scan_en.tcl"
    puts $report "loads $flops scan flip-flops, $gates clock gate test pins; $removed earlier buffers removed"
    puts $report "columns $columns of [format %.1f [expr {$width / double($dbu)}]] um, spine at y [format %.1f [expr {$spine_y / double($dbu)}]] um"
    puts $report "column\tloads\tlevels\tbuffers"

    set created {}
    set driver $top
    set spine_master [[ord::get_db] findMaster $spine_cell]
    set root_master [[ord::get_db] findMaster $root_cell]
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + $width * $column + $width / 2}]
        set spine [odb::dbInst_create [block] $spine_master scan_en_spine_$column]
        [$spine findITerm A] connect $driver
        set driver [odb::dbNet_create [block] scan_en_spine_${column}_out]
        [$spine findITerm X] connect $driver
        $spine setLocation $x $spine_y
        $spine setPlacementStatus PLACED
        lappend created $spine $driver
        if {![dict exists $members $column]} {
            puts $report "$column\t0\t0\t0"
            continue
        }
        set nodes [dict get $members $column]
        set count [llength $nodes]
        set levels 0
        set before [llength $created]
        while {[llength $nodes] > $fanout} {
            set nodes [level $nodes $width $height $branch_cell scan_en_c${column}_l$levels created]
            incr levels
        }
        set root [odb::dbInst_create [block] $root_master scan_en_root_$column]
        set net [odb::dbNet_create [block] scan_en_root_${column}_out]
        [$root findITerm A] connect $driver
        [$root findITerm X] connect $net
        foreach entry $nodes {
            set iterm [lindex $entry 0]
            $iterm disconnect
            $iterm connect $net
        }
        $root setLocation $x $spine_y
        $root setPlacementStatus PLACED
        lappend created $root $net
        puts $report "$column\t$count\t[expr {$levels + 1}]\t[expr {([llength $created] - $before) / 2}]"
    }
    # the last spine repeater drives only its column
    set buffers [expr {[llength $created] / 2}]
    puts $report "buffers $buffers"
    close $report
    puts "scan_en: $flops scan enables and $gates test pins under $columns columns, $buffers buffers"
    return $created
}

set created [scan_en::build $out/scan_en.txt]
detailed_placement
check_placement -verbose

# kept as built by every later repair
set_dont_touch [get_nets scan_en]
foreach object $created {
    $object setDoNotTouch 1
}

# shift mode with ideal clocks: the network's own figures
estimate_parasitics -placement
set_scene shift_slow
report_checks -from [get_ports scan_en] -path_delay max -format full -fields {slew cap fanout} -digits 3 > $out/timing.txt
report_checks -from [get_ports scan_en] -path_delay min -format full -digits 3 >> $out/timing.txt
set_scene shift_fast
report_checks -from [get_ports scan_en] -path_delay min -format full -digits 3 >> $out/timing.txt
set_scene func_slow
report_worst_slack -max -digits 3 >> $out/timing.txt
report_worst_slack -min -digits 3 >> $out/timing.txt

write_db $out/scan_en.odb
write_def $out/scan_en.def
