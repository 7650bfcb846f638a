# Setup timing of an extracted stage at the core period that CORE_PERIOD
# gives: the slack of every timed endpoint of func at the slow corner, and the
# paths to each endpoint that misses, with their clock arrivals, so that
# scripts/grade_timing.py can draw the histogram and group the misses
#
# DATABASE: the stage's database; PARASITICS: its extracted folder;
# SLACK_MAX: paths are written for endpoints below this slack (default 0);
# REPORT: the output prefix (REPORT.endpoints.txt, REPORT.paths.txt)
source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
read_parasitics $env(PARASITICS)

set out $env(REPORT)
set_scene func_slow
set period [get_property [get_clocks clk] period]
puts "grade timing: clk period $period ns"

# one line a timed endpoint: its worst slack, with the path group that the
# timer gives it (clk, ctrl_clk, asynchronous or a path delay group)
report_checks -scenes func_slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -format end -digits 4 > $out.endpoints.txt

# the worst path into each endpoint with less slack than SLACK_MAX (ns,
# default 0: the misses), whole, with input pins so that each wire's delay
# stands on a line of its own
set slack_max [expr {[info exists env(SLACK_MAX)] ? $env(SLACK_MAX) : 0.0}]
report_checks -scenes func_slow -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $slack_max -format full_clock_expanded -fields {input_pins fanout} -digits 4 > $out.paths.txt
puts "grade timing: wrote $out.endpoints.txt and $out.paths.txt"
