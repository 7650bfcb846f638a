set platform $env(PLATFORM_DIR)
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_db $env(DATABASE)
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set failures 0
set report [open $env(REPORT) w]

proc result {ok text} {
    global failures report
    set word [expr {$ok ? "ok" : "FAILED"}]
    puts $report "$word $text"
    puts "$word $text"
    if {!$ok} {
        incr failures
    }
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

proc signal_inputs {inst} {
    return [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

# loads of a net behind buffers and inverters
proc loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads [$output getNet]]
                }
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

# driver of a net behind buffers and inverters
proc source_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set input [lindex [signal_inputs $inst] 0]
                if {$input eq "" || [$input getNet] eq "NULL"} {
                    return NULL
                }
                return [source_of [$input getNet]]
            }
            return $iterm
        }
    }
    return NULL
}

# origin of a net behind buffers and inverters, and whether it arrives inverted
proc origin_of {net} {
    set inverted 0
    set seen {}
    while {$net ne "NULL" && ![dict exists $seen $net]} {
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list $bterm $inverted]
            }
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {![is_repeater $inst]} {
                return [list $iterm $inverted]
            }
            if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
                set inverted [expr {!$inverted}]
            }
            set input [lindex [signal_inputs $inst] 0]
            if {$input ne ""} {
                set next [$input getNet]
            }
            break
        }
        set net $next
    }
    return [list NULL $inverted]
}

proc describe {object inverted} {
    set text [expr {$inverted ? "the inverse of " : ""}]
    if {$object eq "NULL"} {
        return "${text}nothing"
    }
    if {[string match *dbBTerm* $object]} {
        return "${text}port [$object getName]"
    }
    return "${text}pin [[$object getMTerm] getName] of [[$object getInst] getName]"
}

# a plain flip-flop joins a chain behind a two-input multiplexer that drives
# its D alone, with the select on scan_en (not inverted), the scan input on A1
# and the function on A0
set enable_port [$block findBTerm scan_en]
proc scan_mux {inst} {
    global enable_port
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return [list NULL "no D connection"]
    }
    set net [$data getNet]
    set driver NULL
    set others [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {$iterm ne $data} {
            incr others
        }
    }
    if {$driver eq "NULL" || ![string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]] ||
        [[$driver getMTerm] getName] ne "X"} {
        return [list NULL "D is driven by [describe $driver 0], not by the X pin of a multiplexer"]
    }
    set mux [$driver getInst]
    if {$others} {
        return [list NULL "[$mux getName] drives D and [expr {$others == 1 ? "another pin" : "$others other pins"}]"]
    }
    lassign [origin_of [[$mux findITerm S] getNet]] source inverted
    if {$source ne $enable_port || $inverted} {
        return [list NULL "select of [$mux getName] comes from [describe $source $inverted], not from scan_en"]
    }
    set scan [[$mux findITerm A1] getNet]
    set function [[$mux findITerm A0] getNet]
    if {$scan eq "NULL" || $function eq "NULL" || $scan eq $function} {
        return [list NULL "[$mux getName] has no separate scan and function inputs"]
    }
    set source [lindex [origin_of $function] 0]
    if {$source eq "NULL" || $source eq $enable_port ||
        ([string match *dbITerm* $source] && [string match sg13g2_tie* [[[$source getInst] getMaster] getName]])} {
        return [list NULL "function input A0 of [$mux getName] comes from [describe $source 0]"]
    }
    return [list $mux ""]
}

# clock domains
set domain {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach cell [all_registers -clock $name -edge_triggered -cells] {
        dict lappend domain [[$block findInst [get_full_name $cell]] getName] $name
    }
}
# spare flip-flops: clock tied low, in no chain until a metal fix uses them
proc is_spare {inst} {
    set clock [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$clock getNet] getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_tielo"} {
            return 1
        }
    }
    return 0
}
set flops {}
set spares {}
foreach cell [all_registers -edge_triggered -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[is_spare $inst]} {
        lappend spares $inst
        puts $report "  [$inst getName] is a spare flip-flop, clock tied low: on no chain"
    } else {
        lappend flops $inst
    }
}
result [expr {[llength $flops] > 0}] "flip-flops found: [llength $flops], and [llength $spares] spare flip-flops left out"

set plain 0
set scan_muxes {}
foreach inst $flops {
    set name [$inst getName]
    if {[$inst findITerm SCD] eq "NULL"} {
        lassign [scan_mux $inst] mux reason
        if {$mux eq "NULL"} {
            incr plain
            puts $report "  $name has no scan input: $reason"
        } else {
            dict set scan_muxes [$mux getName] $inst
            puts $report "  $name takes its scan input through [$mux getName]"
        }
    }
    if {![dict exists $domain $name] || [llength [dict get $domain $name]] != 1} {
        result 0 "$name has clocks [expr {[dict exists $domain $name] ? [dict get $domain $name] : {none}}]"
    }
}
result [expr {$plain == 0}] "flip-flops without a scan input: $plain"
puts $report "scan multiplexers in front of plain flip-flops: [dict size $scan_muxes]"
puts "scan multiplexers in front of plain flip-flops: [dict size $scan_muxes]"

# a first synchronizer stage samples another domain, an input port or a constant
proc first_stage {inst} {
    global domain
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [source_of $net]
    if {$driver eq "NULL"} {
        return 0
    }
    if {[string match *dbBTerm* $driver]} {
        return 1
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return 1
    }
    set here [dict get $domain [$inst getName]]
    set there [$source getName]
    return [expr {[dict exists $domain $there] && [dict get $domain $there] ne $here}]
}

# scan enables
set foreign 0
foreach inst $flops {
    set iterm [$inst findITerm SCE]
    if {$iterm eq "NULL"} {
        continue
    }
    set net [$iterm getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [source_of $net]}]
    if {$driver ne $enable_port} {
        incr foreign
        puts $report "  [$inst getName] takes its scan enable from elsewhere"
    }
}
result [expr {$foreign == 0}] "scan enables not driven by scan_en: $foreign"

# chains from scan_in to scan_out
set visited {}
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL" || $out eq "NULL" || [$port getNet] eq "NULL"} {
        result 0 "chain $chain has no scan ports"
        continue
    }
    set net [$port getNet]
    set members {}
    set ended 0
    while {1} {
        set next [loads $net]
        set scan_loads {}
        foreach load $next {
            if {![string match *dbITerm* $load]} {
                continue
            }
            set pin [[$load getMTerm] getName]
            set owner [[$load getInst] getName]
            if {$pin eq "SCD"} {
                lappend scan_loads [$load getInst]
            } elseif {$pin eq "A1" && [dict exists $scan_muxes $owner]} {
                lappend scan_loads [dict get $scan_muxes $owner]
            }
        }
        if {$out in $next} {
            set ended 1
        }
        if {[llength $scan_loads] == 0} {
            break
        }
        if {[llength $scan_loads] > 1} {
            result 0 "chain $chain branches after [llength $members] flip-flops"
            break
        }
        set inst [lindex $scan_loads 0]
        if {[dict exists $visited [$inst getName]]} {
            result 0 "chain $chain meets [$inst getName] a second time"
            break
        }
        dict set visited [$inst getName] $chain
        lappend members $inst
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    result [expr {$ended && [llength $members] > 0}] "chain $chain runs from scan_in to scan_out through [llength $members] flip-flops"
    if {![llength $members]} {
        continue
    }
    set clocks [lsort -unique [lmap inst $members { dict get $domain [$inst getName] }]]
    result [expr {[llength $clocks] == 1}] "chain $chain stays in one clock domain: $clocks"
    set last [lindex $members end]
    result [expr {![first_stage $last]}] "chain $chain ends on [$last getName], not on a first synchronizer stage"
}

set missing 0
foreach inst $flops {
    if {![dict exists $visited [$inst getName]]} {
        incr missing
        puts $report "  [$inst getName] is on no chain"
    }
}
result [expr {$missing == 0}] "flip-flops on no chain: $missing"

close $report
if {$failures} {
    puts "FAIL check_scan: $failures failed"
    exit 1
}
puts "PASS check_scan"
