namespace eval scan {
    variable equivalents {
        sg13g2_dfrbp_1 sg13g2_sdfrbp_1
        sg13g2_dfrbp_2 sg13g2_sdfrbp_2
        sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
        sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    }

    # scan ports of each clock domain
    variable chains {
        clk {0 1 2 3 4 5 6}
        ctrl_clk {7}
    }

}

proc scan::block {} {
    return [ord::get_db_block]
}

proc scan::port_net {name} {
    set bterm [[block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $name]
        $bterm connect $net
    }
    return $net
}

proc scan::output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]_scan_$pin"]
        $iterm connect $net
    }
    return $net
}

proc scan::replace_flops {} {
    variable equivalents
    set db [ord::get_db]
    set enable [port_net scan_en]
    set count 0
    foreach inst [[block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![dict exists $equivalents $name]} {
            continue
        }

        set master [$db findMaster [dict get $equivalents $name]]
        set inst_name [$inst getName]
        set scan_flop [odb::dbInst_create [block] $master "${inst_name}_scan"]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan_flop findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $scan_flop rename $inst_name
        incr count
    }
    puts "scan: $count flip-flops replaced by scan flip-flops"
}

proc scan::is_scan_flop {inst} {
    return [expr {[$inst findITerm SCD] ne "NULL" && [$inst findITerm SCE] ne "NULL"}]
}

# a first synchronizer stage samples another domain, an input port or a
# constant (reset synchronizers)
proc scan::first_stage {inst domain_of} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set net [source_net $net]
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    set own [dict get $domain_of [$inst getName]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set driver_name [$driver getName]
        if {[dict exists $domain_of $driver_name] && [dict get $domain_of $driver_name] ne $own} {
            return 1
        }
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# the net behind any buffers and inverters that repair has put in
proc scan::source_net {net} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        set next [$input getNet]
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
}

# chains of one domain run east in the lower half of a horizontal band and
# back west in its upper half, so both ends lie near the west edge
proc scan::order {flops count} {
    set located {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        lappend located [list $inst $x $y]
    }
    set located [lsort -integer -index 2 $located]
    set total [llength $located]
    set bands {}
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set members [lrange $located $first $last]
        set half [expr {[llength $members] / 2}]
        set east [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
        set west [lsort -integer -decreasing -index 1 [lrange $members $half end]]
        lappend bands [lmap entry [concat $east $west] { lindex $entry 0 }]
    }
    return $bands
}

proc scan::stitch {} {
    variable chains

    # domains by clock
    set domain_of {}
    set members {}
    dict for {clock ports} $chains {
        foreach edge {-rise_clock -fall_clock} {
            foreach cell [all_registers $edge $clock -edge_triggered -cells] {
                set inst [[block] findInst [get_full_name $cell]]
                if {![is_scan_flop $inst]} {
                    continue
                }
                if {$edge eq "-fall_clock"} {
                    error "scan: [$inst getName] takes the falling edge of $clock and has no chain"
                }
                dict set domain_of [$inst getName] $clock
                dict lappend members $clock $inst
            }
        }
    }
    foreach inst [[block] getInsts] {
        if {[is_scan_flop $inst] && ![dict exists $domain_of [$inst getName]]} {
            error "scan: [$inst getName] is clocked by no chain's clock"
        }
    }

    set enable [port_net scan_en]
    dict for {clock ports} $chains {
        set orders [order [dict get $members $clock] [llength $ports]]
        foreach port $ports flops $orders {

            # never end a chain on a first synchronizer stage
            set last [expr {[llength $flops] - 1}]
            while {$last > 0 && [first_stage [lindex $flops $last] $domain_of]} {
                incr last -1
            }
            set moved [lindex $flops $last]
            set flops [concat [lreplace $flops $last $last] [list $moved]]

            # scan input, links and scan output
            set previous [port_net scan_in\[$port\]]
            foreach inst $flops {
                [$inst findITerm SCD] connect $previous
                [$inst findITerm SCE] connect $enable
                set previous [output_net $inst Q]
            }
            reconnect_output scan_out\[$port\] $previous
            puts "scan: chain $port on $clock holds [llength $flops] flip-flops"
        }
    }
}

# the RTL drives the scan outputs low, so the tie and its buffers go first
proc scan::reconnect_output {name net} {
    set bterm [[block] findBTerm $name]
    set old [$bterm getNet]
    $bterm disconnect
    if {$old ne "NULL"} {
        remove_dangling $old
    }
    $bterm connect $net
}

proc scan::remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dangling $input
        }
    }
}
