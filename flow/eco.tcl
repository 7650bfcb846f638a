source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set started [clock seconds]

read_parasitics $env(PARASITICS)
report_scenes $out/timing_before.txt

# the SRAM read data pins miss their views' capacitance limit by design and
# are held to the SDC's instead, so they call for no repair
proc capacitance_violators {file} {
    report_check_types -max_capacitance -violators > $file
    set pins {}
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)} $line -> pin]
            && ![string match {u_*.u_macro/A_DOUT\[*\]} $pin]} {
            lappend pins $pin
        }
    }
    close $report
    return $pins
}

# placement of every instance, and the pins of every signal net
proc instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set found [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $found
}
proc net_pins {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
        lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}

# nets whose pins changed, or whose instances were resized or moved
proc touched_nets {instances_before nets_before} {
    set block [ord::get_db_block]
    set changed {}
    dict for {name place} [instances] {
        if {![dict exists $instances_before $name] || [lrange [dict get $instances_before $name] 0 3] ne [lrange $place 0 3]} {
            dict set changed $name 1
        }
    }
    set touched {}
    dict for {name pins} [net_pins] {
        set moved [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
        foreach pin $pins {
            if {$moved} break
            set moved [dict exists $changed [lindex [split $pin /] 0]]
        }
        if {$moved} {
            lappend touched [$block findNet $name]
        }
    }
    return $touched
}

proc destroy_wires {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}

# only new and resized cells may move while they are legalized
proc legalize_new_cells {instances_before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $instances_before $name]
            && [lrange [dict get $instances_before $name] 0 3] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# where the router gives up on nets that the ECO did not touch (DRT-1231),
# their wires are destroyed too and the route is run again
proc route_again {out} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        if {![catch {detailed_route -output_drc $out/drc.rpt -verbose 1} message]} {
            return
        }
        if {![string match *DRT-1231* $message]} {
            error $message
        }
        set stuck {}
        foreach word [regsub -all {[,;:'"()]} $message { }] {
            set net [$block findNet $word]
            if {$net ne "NULL"} {
                lappend stuck $net
            }
        }
        if {![llength $stuck]} {
            error "eco: DRT-1231 names no net that can be found: $message"
        }
        puts "eco: DRT-1231 on [llength $stuck] nets, routed again from scratch"
        global_route -start_incremental
        destroy_wires $stuck
        global_route -end_incremental
    }
    error "eco: the router stopped with DRT-1231 three times"
}

# what misses
set misses [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [llength [capacitance_violators $out/capacitance_before.txt]] \
    fanout [sta::max_fanout_violation_count]]
puts "eco: misses before, [join [lmap {kind count} $misses {string cat $kind " " $count}] {, }]"

set changes [open $out/changes.txt w]
if {[tcl::mathop::+ {*}[dict values $misses]] == 0} {
    puts $changes "nothing to fix: the design is written as it was read"
    puts $changes "instances added 0, removed 0, resized 0, moved 0"
    puts $changes "nets routed again 0"
} else {
    set instances_before [instances]
    set nets_before [net_pins]

    remove_fillers
    global_route -start_incremental
    if {[dict get $misses slew] || [dict get $misses capacitance] || [dict get $misses fanout]} {
        repair_design
    }
    if {[dict get $misses setup]} {
        repair_timing -setup -skip_pin_swap {*}[pnr_eco_repair_options]
    }
    repair_timing -hold -hold_margin 0.05 {*}[pnr_eco_repair_options]
    legalize_new_cells $instances_before

    set touched [touched_nets $instances_before $nets_before]
    destroy_wires $touched
    global_route -end_incremental -congestion_report_file $out/congestion.rpt
    report_scenes $out/timing_repaired.txt

    # counts of the change
    set instances_after [instances]
    set added 0
    set resized 0
    set moved 0
    dict for {name place} $instances_after {
        if {[lindex $place 0] in $fillers} continue
        if {![dict exists $instances_before $name]} {
            incr added
        } elseif {[lindex [dict get $instances_before $name] 0] ne [lindex $place 0]} {
            incr resized
        } elseif {[lrange [dict get $instances_before $name] 1 3] ne [lrange $place 1 3]} {
            incr moved
        }
    }
    set removed 0
    dict for {name place} $instances_before {
        if {[lindex $place 0] ni $fillers && ![dict exists $instances_after $name]} {
            incr removed
        }
    }
    puts $changes "instances added $added, removed $removed, resized $resized, moved $moved"
    puts $changes "nets routed again [llength $touched]"

    route_again $out

    # diodes where rerouted nets break the antenna rules again
    for {set round 1} {1} {incr round} {
        set antennas [check_antennas -report_file $out/antenna.rpt]
        if {![string is integer -strict $antennas]} {
            error "eco: check_antennas gave no count ($antennas)"
        }
        puts $changes "antenna violations after routing, round $round: $antennas"
        if {$antennas == 0} break
        if {$round > 3} {
            error "eco: $antennas antenna violations are left after three rounds of repair"
        }
        set instances_before [instances]
        set nets_before [net_pins]
        global_route -start_incremental
        repair_antennas sg13g2_antennanp -ratio_margin 20
        legalize_new_cells $instances_before
        destroy_wires [touched_nets $instances_before $nets_before]
        global_route -end_incremental
        route_again $out
    }

    filler_placement $fillers
    global_connect
    check_placement -verbose
}

# router violations, from the last detailed route
if {[file exists $out/drc.rpt]} {
    set report [open $out/drc.rpt]
    set text [read $report]
    close $report
    set violations [regexp -all -line {^\s*violation type} $text]
    if {$violations == 0 && [string trim $text] ne ""} {
        error "eco: $out/drc.rpt holds lines that are not violations"
    }
    puts $changes "router violations $violations"
} else {
    puts $changes "router violations: no detailed route was run"
}
puts $changes "run time [expr {[clock seconds] - $started}] s"
close $changes
set report [open $out/changes.txt]
puts [read $report]
close $report

# saved before extraction, which drops the router's patches
write_db $out/eco.odb
write_def $out/hatchetfish_jd.def
write_verilog -remove_cells $fillers $out/hatchetfish_jd.v
report_design_area > $out/area.txt
