read_db $env(DATABASE)
source flow/slices.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $env(REPORT) w]
set failures 0

set lanes [slices::registers]
if {![dict size $lanes]} {
    puts "FAIL check_slices: no lane register matches the patterns of flow/slices.tcl"
    exit 1
}

foreach {group pattern roles rule} $slices::groups {
    if {![llength [lsearch -all -glob [concat {*}[dict values $lanes]] "{$group *}*"]]} {
        puts "FAIL check_slices: no register matches the pattern of $group"
        exit 1
    }
}

# a register lies in its column when its west edge is the column's, and
# bits must rise strictly from south to north in the order of their positions
puts $report "lane\tcolumn\tposition\tregister\tx_um\ty_um\tin_column\tin_order"
set sizes {}
dict for {lane entries} $lanes {
    set columns {}
    foreach entry $entries {
        lassign $entry column position inst
        dict lappend columns $column [list $position $inst]
    }
    dict set sizes $lane [list [dict size $columns] [llength $entries]]
    dict for {column bits} $columns {
        set bits [lsort -integer -index 0 $bits]
        set edges [lsort -integer [lmap entry $bits { [[lindex $entry 1] getBBox] xMin }]]
        set axis [lindex $edges [expr {[llength $edges] / 2}]]
        set below -1
        foreach entry $bits {
            lassign $entry position inst
            set box [$inst getBBox]
            set in_column [expr {[$box xMin] == $axis}]
            set in_order [expr {[$box yMin] > $below}]
            set below [$box yMin]
            if {!$in_column || !$in_order} {
                incr failures
            }
            puts $report [format "%s\t%s\t%d\t%s\t%.2f\t%.2f\t%s\t%s" $lane $column $position [$inst getName] \
                [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
                [expr {$in_column ? "yes" : "no"}] [expr {$in_order ? "yes" : "no"}]]
        }
    }
}
close $report

# every lane has the same columns and registers
set shapes [lsort -unique [dict values $sizes]]
dict for {lane size} $sizes {
    puts "lane $lane: [lindex $size 0] columns, [lindex $size 1] registers"
}
if {[llength $shapes] != 1} {
    puts "FAIL check_slices: lanes differ in columns or registers"
    exit 1
}
if {$failures} {
    puts "FAIL check_slices: $failures registers out of their column or bit order"
    exit 1
}
puts "PASS check_slices"
