source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
read_parasitics $env(PARASITICS)

set out $env(REPORT)
set block [ord::get_db_block]
set max_fanout 8

proc text_of {command} {
    sta::redirect_string_begin
    eval $command
    return [sta::redirect_string_end]
}

proc fail {text} {
    puts "FAIL scan_en report: $text"
    exit 1
}

set_scene shift_slow

# every net behind the port through buffers and inverters, and its polarity
set nets {}
set buffers 0
set polarity {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    lappend nets $net
    dict set polarity [$net getName] $inverted
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName] -> kind]} continue
        incr buffers
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [list [$output getNet] [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
        }
    }
}

set table [open $out.nets.tsv w]
puts $table "net\tdriver\tcell\tloads\tcapacitance_pf\tslew_ns"
set worst_loads {0 {}}
set worst_slew {0 {}}
set worst_capacitance {0 {}}
set over 0
foreach net $nets {
    set name [$net getName]
    set driver port
    set cell port
    set slew 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set driver "[$inst getName]/[[$iterm getMTerm] getName]"
            set cell [[$inst getMaster] getName]
            set slew [get_property [get_pins $driver] slew_max]
        }
    }
    set report [text_of [list report_net -digits 4 $name]]
    if {![regexp {Total capacitance: (?:[0-9.]+-)?([0-9.]+)} $report -> capacitance] ||
        ![regexp {Number of loads: ([0-9]+)} $report -> loads]} {
        fail "report_net of $name not read"
    }
    puts $table [format "%s\t%s\t%s\t%d\t%.4f\t%.3f" $name $driver $cell $loads $capacitance $slew]
    if {$loads > [lindex $worst_loads 0]} { set worst_loads [list $loads $name] }
    if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $name] }
    if {$capacitance > [lindex $worst_capacitance 0]} { set worst_capacitance [list $capacitance $name] }
    if {$loads > $max_fanout} { incr over }
}
close $table

# the flip-flop behind a scan multiplexer: a plain one whose D is the only
# load of the multiplexer's output
proc scan_mux_flop {mux} {
    set output [$mux findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} {
        return ""
    }
    set loads [lmap iterm [[$output getNet] getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
    if {[llength $loads] != 1} {
        return ""
    }
    set flop [[lindex $loads 0] getInst]
    if {[[[lindex $loads 0] getMTerm] getName] ne "D" || ![string match sg13g2_df* [[$flop getMaster] getName]] ||
        [$flop findITerm SCD] ne "NULL"} {
        return ""
    }
    return $flop
}

# loads of the network: scan enables, test pins and the selects of scan
# multiplexers, each on a net of the port's own polarity; any other load fails
set mux_selects {}
set others {}
foreach net $nets {
    set name [$net getName]
    set inverted [dict get $polarity $name]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set cell [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $cell]} continue
        set where "[$inst getName]/$pin ($cell) on $name"
        if {$pin eq "SCE" && ([string match sg13g2_sdf* $cell] || $cell eq "sg13g2_slgcp_1")} {
            if {$inverted} {
                lappend others "$where, inverted"
            }
        } elseif {$pin eq "S" && [string match sg13g2_mux2_* $cell]} {
            set flop [scan_mux_flop $inst]
            if {$inverted} {
                lappend others "$where, inverted"
            } elseif {$flop eq ""} {
                lappend others "$where, whose output is not the D of a plain flip-flop alone"
            } else {
                lappend mux_selects [list [$inst getName]/S $name [$flop getName]]
            }
        } else {
            lappend others $where
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} {
            lappend others "port [$bterm getName] on $name"
        }
    }
}

# loads: the scan flip-flops' enables and the clock gates' test pins
set enables {}
set tests {}
foreach pin [get_pins -hierarchical */SCE] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {$cell eq "sg13g2_slgcp_1"} {
        lappend tests $pin
    } elseif {[string match sg13g2_sdf* $cell]} {
        lappend enables $pin
    }
}
if {![llength $enables] || ![llength $tests]} {
    fail "no scan enable or no test pin found"
}

# delay from the pin to each load at the slow corner, and the slack of
# shift mode at both corners
set table [open $out.pins.tsv w]
puts $table "pin\tkind\tdelay_ns\tsetup_slack_ns"
set summary {}
foreach {kind pins} [list "scan enable" $enables "test pin" $tests] {
    set paths [find_timing_paths -from [get_ports scan_en] -to $pins -group_path_count [llength $pins] \
        -endpoint_path_count 1 -path_delay max -unique_paths_to_endpoint -scenes shift_slow]
    if {[llength $paths] != [llength $pins]} {
        fail "[llength $paths] of [llength $pins] ${kind}s reached from scan_en"
    }
    set nearest {}
    set farthest {}
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set points [get_property $path points]
        set delay [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        puts $table [format "%s\t%s\t%.3f\t%.3f" $pin $kind $delay [get_property $path slack]]
        if {$nearest eq {} || $delay < [lindex $nearest 0]} { set nearest [list $delay $pin] }
        if {$farthest eq {} || $delay > [lindex $farthest 0]} { set farthest [list $delay $pin] }
    }
    lappend summary [format "delay to a %s: %.3f ns (%s) to %.3f ns (%s), %d pins" $kind \
        {*}$nearest {*}$farthest [llength $pins]]
}

# each scan multiplexer's select, timed through to its flip-flop's D
set mux_rows {}
foreach row $mux_selects {
    lassign $row pin net flop
    set path [lindex [find_timing_paths -from [get_ports scan_en] -through [get_pins $pin] -path_delay max \
        -group_path_count 1 -scenes shift_slow] 0]
    if {$path eq ""} {
        fail "no path from scan_en through $pin"
    }
    set points [get_property $path points]
    set delay ""
    foreach point $points {
        if {[get_full_name [get_property $point pin]] eq $pin} {
            set delay [expr {[get_property $point arrival] - [get_property [lindex $points 0] arrival]}]
        }
    }
    if {$delay eq ""} {
        fail "the path from scan_en through $pin does not name it"
    }
    puts $table [format "%s\t%s\t%.3f\t%.3f" $pin "scan multiplexer select" $delay [get_property $path slack]]
    lappend mux_rows [format "  %s on %s, in front of %s: delay %.3f ns, setup slack at shift_slow %.3f ns at %s" \
        $pin $net $flop $delay [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
close $table

foreach scene {shift_slow shift_fast} {
    set_scene $scene
    foreach {check kind} {max setup min hold} {
        set paths [find_timing_paths -from [get_ports scan_en] -path_delay $check -group_path_count 1 -scenes $scene]
        if {![llength $paths]} {
            fail "no $kind path from scan_en at $scene"
        }
        set path [lindex [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] 0 1]
        set slack [get_property $path slack]
        lappend summary [format "worst %s slack from scan_en at %s: %.3f ns at %s" $kind $scene $slack \
            [get_full_name [get_property $path endpoint]]]
        dict set worst $kind,$scene $slack
    }
}

set file [open $out w]
puts $file "scan_en network: [llength $nets] nets, $buffers buffers, $over above $max_fanout loads"
puts $file [format "most loads: %d on %s" {*}$worst_loads]
puts $file [format "largest load: %.4f pF on %s" {*}$worst_capacitance]
puts $file [format "slowest slew: %.3f ns at the driver of %s" {*}$worst_slew]
foreach line $summary {
    puts $file $line
}
puts $file "scan multiplexer selects on the network: [llength $mux_rows]"
foreach line $mux_rows {
    puts $file $line
}
puts $file "other loads on the network: [llength $others]"
foreach line $others {
    puts $file "  $line"
}
close $file
puts [read [open $out]]
if {$over || [llength $others] || [tcl::mathfunc::min {*}[dict values $worst]] < 0} {
    puts "FAIL scan_en report"
    exit 1
}
puts "PASS scan_en report"
