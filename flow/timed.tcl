# every endpoint must be timed, and those that only a set_max_delay from an
# asynchronous port reaches count as timed because they have a slack; the
# spare flip-flops have their clock tied low and are the only exception
set spare_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $clock eq "NULL" || [$clock getNet] eq "NULL"} {
        continue
    }
    foreach driver [[$clock getNet] getITerms] {
        if {[$driver isOutputSignal] && [[$driver getInst] getMaster] eq [[ord::get_db] findMaster sg13g2_tielo]} {
            lappend spare_clocks "[$inst getName]/CLK"
        }
    }
}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $out/check_setup.txt
set untimed {}
set spares_seen {}
set report [open $out/check_setup.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        if {$name in $spare_clocks} {
            lappend spares_seen $name
            continue
        }
        set pins [get_pins -quiet $name]
        if {![llength $pins] || [get_property $pins slack_max] >= 1e30} {
            lappend untimed $name
        }
    } elseif {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what] && ![string match "unconstrained endpoint*" $what]
              && !([string match "unclocked register/latch pin*" $what] && [llength $spare_clocks])} {
        lappend untimed $what
    }
}
close $report
set report [open $out/spare_clocks.txt w]
puts $report "# spare flip-flops, clock tied low until a metal fix uses them"
foreach name $spares_seen {
    puts $report $name
}
close $report
puts "timed: [llength $spares_seen] spare flip-flops unclocked, as tied"
if {[llength $untimed]} {
    error "place: [llength $untimed] untimed endpoints or constraint faults, such as [lrange $untimed 0 4]"
}
