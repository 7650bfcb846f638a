source flow/setup.tcl
read_db $env(DATABASE)

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_fanout 8
set top_layer Metal3
set max_distance [expr {60 * $dbu}]
set far_distance [expr {400 * $dbu}]

# metal layers up to the top layer that rerouted nets may use
set low_layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    lappend low_layers $name
    if {$name eq $top_layer} break
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# metal boxes of a net's wires, and whether every shape stays on the low layers
proc wire_boxes {net} {
    global low_layers
    set boxes {}
    set low 1
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [list 1 {}]
    }
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            if {[[$via getTopLayer] getName] ni $low_layers} {
                set low 0
            }
            continue
        }
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $low_layers} {
            set low 0
        }
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    return [list $low $boxes]
}

proc box_distance {x y box} {
    lassign $box x1 y1 x2 y2
    set dx [expr {$x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)}]
    set dy [expr {$y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0)}]
    return [expr {$dx + $dy}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan_en tree: every net behind the port through buffers, with its polarity
set tree {}
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    dict set tree [$net getName] [list $net $inverted]
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind]} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend pending [list $next [expr {$kind eq "inv" ? !$inverted : $inverted}]]
            }
        }
    }
}

# candidates: true polarity, no port, room under the fanout limit, wires on
# the low layers alone, so that rerouting them leaves the upper masks as drawn
set candidates {}
set refused [dict create port 0 full 0 upper 0]
dict for {name item} $tree {
    lassign $item net inverted
    if {[llength [$net getBTerms]]} {
        dict incr refused port
        continue
    }
    set room [expr {$max_fanout - [llength [signal_loads $net]]}]
    if {$room <= 0} {
        dict incr refused full
        continue
    }
    lassign [wire_boxes $net] low boxes
    if {!$low} {
        dict incr refused upper
        continue
    }
    dict set candidates $name [list $net $room $boxes $inverted]
}
puts "scan_en tree: [dict size $tree] nets, [dict size $candidates] candidates, refused $refused"

# test_mode tree: nets behind the port through buffers, with their polarity,
# driver, parent and loads; a net above a load other than a clock gate or a
# tree buffer keeps test_mode
set modes {}
set port_net [[$block findBTerm test_mode] getNet]
set pending [list [list $port_net 0 NULL NULL]]
while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted driver parent
    set gates {}
    set others {}
    set children {}
    foreach iterm [signal_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "sg13g2_slgcp_1" && [[$iterm getMTerm] getName] eq "SCE"} {
            lappend gates $iterm
        } elseif {[regexp {^sg13g2_(buf|inv)_[0-9]+$} $master -> kind] && [output_net $inst] ne "NULL"} {
            set next [output_net $inst]
            lappend children [$next getName]
            lappend pending [list $next [expr {$kind eq "inv" ? !$inverted : $inverted}] $inst [$net getName]]
        } else {
            lappend others $iterm
        }
    }
    dict set modes [$net getName] [dict create net $net inverted $inverted driver $driver parent $parent \
        gates $gates others $others children $children kept 0]
}
proc keep_test_mode {name} {
    global modes
    while {$name ne "NULL" && ![dict get $modes $name kept]} {
        dict set modes $name kept 1
        set name [dict get $modes $name parent]
    }
}
dict for {name item} $modes {
    if {[llength [dict get $item others]]} {
        keep_test_mode $name
    }
}

proc subtree {name} {
    global modes
    set names [list $name]
    foreach child [dict get $modes $name children] {
        lappend names {*}[subtree $child]
    }
    return $names
}

# nearest candidate of a polarity with room, within reach of a pin
proc nearest_candidate {iterm inverted reach} {
    global candidates
    lassign [pin_centre $iterm] x y
    set best {}
    dict for {name item} $candidates {
        lassign $item net room boxes polarity
        if {$room <= 0 || $polarity != $inverted} continue
        foreach box $boxes {
            set distance [box_distance $x $y $box]
            if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 1])} {
                set best [list $name $distance]
            }
        }
    }
    return $best
}

proc take {name} {
    global candidates
    set item [dict get $candidates $name]
    dict set candidates $name [lreplace $item 1 1 [expr {[lindex $item 1] - 1}]]
}

# the scan_en tree's leaves are mostly at the fanout limit, so a test_mode
# buffer that serves only clock gates is moved whole: its input joins a
# scan_en net, and its gates follow without a change of net; gates on a
# net that keeps test_mode move one by one
set moves {}
set covered {}
set deepest [lsort -command {apply {{a b} {
    global modes
    expr {[llength [subtree $a]] - [llength [subtree $b]]}
}}} [dict keys $modes]]
foreach name $deepest {
    if {![llength [dict get $modes $name gates]] || [dict exists $covered $name]} continue
    set current $name
    set cut {}
    set top {}
    while {$current ne "NULL" && ![dict get $modes $current kept]} {
        set driver [dict get $modes $current driver]
        set input [$driver findITerm A]
        set parent [dict get $modes $current parent]
        set top [list $current $input $parent]
        set found [nearest_candidate $input [dict get $modes $parent inverted] $max_distance]
        if {$found ne {}} {
            set cut [list $current $input $parent {*}$found]
            break
        }
        set current $parent
    }
    # no room near any of them: the topmost buffer that may move takes the
    # nearest room at a longer reach
    if {$cut eq {} && $top ne {}} {
        lassign $top current input parent
        set found [nearest_candidate $input [dict get $modes $parent inverted] $far_distance]
        if {$found ne {}} {
            set cut [list $current $input $parent {*}$found]
        }
    }
    if {$cut ne {}} {
        lassign $cut current input parent target distance
        take $target
        lappend moves [list $input $parent $target $distance buffer]
        foreach covered_net [subtree $current] {
            dict set covered $covered_net 1
        }
        continue
    }
    foreach pin [dict get $modes $name gates] {
        set found [nearest_candidate $pin 0 $max_distance]
        if {$found eq {}} {
            lappend moves [list $pin $name {} {} unserved]
            continue
        }
        lassign $found target distance
        take $target
        lappend moves [list $pin $name $target $distance gate]
    }
    dict set covered $name 1
}

# the plan: each moved pin's old and new net, and the pins that each old net
# keeps, which its trimming must not reach
set plan [open $out/plan.tsv w]
puts $plan "instance\tpin\tpin_box\told_net\tnew_net\tdistance_um\tkind"
set counts [dict create buffer 0 gate 0 unserved 0]
set old_nets {}
foreach move $moves {
    lassign $move iterm old target distance kind
    dict incr counts $kind
    set box [$iterm getBBox]
    dict set old_nets $old [$iterm getNet]
    puts $plan [format "%s\t%s\t%d %d %d %d\t%s\t%s\t%s\t%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] $old $target \
        [expr {$distance eq {} ? {} : [format %.2f [expr {double($distance) / $dbu}]]}] $kind]
}
close $plan

set moved {}
foreach move $moves {
    dict set moved [lindex $move 0] 1
}
set keep [open $out/kept_pins.tsv w]
dict for {name net} $old_nets {
    foreach iterm [$net getITerms] {
        if {[dict exists $moved $iterm]} continue
        set box [$iterm getBBox]
        puts $keep [format "%s\t%d %d %d %d" $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $keep [format "%s\t%d %d %d %d" $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
close $keep

set gate_count 0
dict for {name item} $modes {
    incr gate_count [llength [dict get $item gates]]
}
puts "test pins: $gate_count on [dict size $modes] test_mode nets, [llength [lsearch -all -inline [dict values $modes] *kept\ 1*]] nets keep test_mode"
puts "moves: $counts"
# the test_mode tree as the plan found it
set report [open $out/test_mode_tree.tsv w]
puts $report "net\tparent\tdriver\tkeeps_test_mode\tinverted\tgate_pins\tother_loads\tnets_below"
dict for {name item} $modes {
    set driver [dict get $item driver]
    puts $report [join [list $name [dict get $item parent] [expr {$driver eq "NULL" ? "port" : [$driver getName]}] \
        [dict get $item kept] [dict get $item inverted] [llength [dict get $item gates]] \
        [join [lmap iterm [dict get $item others] {[$iterm getInst] getName}] " "] [expr {[llength [subtree $name]] - 1}]] "\t"]
}
close $report

if {[dict get $counts unserved]} {
    exit 1
}
