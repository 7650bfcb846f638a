source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
read_parasitics $env(PARASITICS)

set out $env(REPORT)
set block [ord::get_db_block]
set max_fanout 8

# scan_en as capture sees it: not held, and timed from the pin at the slow corner
set_scene shift_slow
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

proc text_of {command} {
    sta::redirect_string_begin
    eval $command
    return [sta::redirect_string_end]
}

# every net behind the port through buffers and inverters
set nets {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend nets $net
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} continue
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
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
        puts "FAIL scan_en report: report_net of $name not read"
        exit 1
    }
    puts $table [format "%s\t%s\t%s\t%d\t%.4f\t%.3f" $name $driver $cell $loads $capacitance $slew]
    if {$loads > [lindex $worst_loads 0]} { set worst_loads [list $loads $name] }
    if {$slew > [lindex $worst_slew 0]} { set worst_slew [list $slew $name] }
    if {$capacitance > [lindex $worst_capacitance 0]} { set worst_capacitance [list $capacitance $name] }
    if {$loads > $max_fanout} { incr over }
}
close $table

# delay from the pin to each clock gate's test pin
set pins [get_pins *u_cell/SCE]
set paths [find_timing_paths -from [get_ports scan_en] -to $pins -group_path_count [llength $pins] \
    -endpoint_path_count 1 -path_delay max]
set table [open $out.pins.tsv w]
puts $table "pin\tarrival_ns"
set latest {0 {}}
set earliest {}
foreach path $paths {
    set pin [get_full_name [get_property $path endpoint]]
    set arrival [get_property $path arrival]
    puts $table [format "%s\t%.3f" $pin $arrival]
    if {$arrival > [lindex $latest 0]} { set latest [list $arrival $pin] }
    if {$earliest eq {} || $arrival < [lindex $earliest 0]} { set earliest [list $arrival $pin] }
}
close $table

set summary [open $out w]
puts $summary "scan_en tree: [llength $nets] nets, $over above $max_fanout loads"
puts $summary [format "most loads: %d on %s" {*}$worst_loads]
puts $summary [format "largest load: %.4f pF on %s" {*}$worst_capacitance]
puts $summary [format "slowest slew: %.3f ns at the driver of %s" {*}$worst_slew]
puts $summary "clock gate test pins reached from scan_en: [llength $paths] of [llength $pins]"
if {[llength $paths]} {
    puts $summary [format "delay from scan_en to a test pin: %.3f to %.3f ns, the latest at %s" \
        [lindex $earliest 0] {*}$latest]
}
close $summary
puts [read [open $out]]
if {$over || [llength $paths] != [llength $pins] || ![llength $pins]} {
    puts "FAIL scan_en report"
    exit 1
}
puts "PASS scan_en report"
