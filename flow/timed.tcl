# every endpoint must be timed, and those that only a set_max_delay from an
# asynchronous port reaches count as timed because they have a slack
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks > $out/check_setup.txt
set untimed {}
set report [open $out/check_setup.txt]
foreach line [split [read $report] \n] {
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        set pins [get_pins -quiet $name]
        if {![llength $pins] || [get_property $pins slack_max] >= 1e30} {
            lappend untimed $name
        }
    } elseif {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb what] && ![string match "unconstrained endpoint*" $what]} {
        lappend untimed $what
    }
}
close $report
if {[llength $untimed]} {
    error "place: [llength $untimed] untimed endpoints or constraint faults, such as [lrange $untimed 0 4]"
}
