source flow/setup.tcl
set ::clock_tree_built 1
source flow/scenes.tcl
source flow/scan.tcl
source $env(ECO_HOOKS)

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set diode sg13g2_antennanp
set started [clock seconds]

read_parasitics $env(PARASITICS)
report_scenes $out/timing_before.txt

# hold is repaired up to the release's own worst hold slack, in whole ps
# below it and at most the stage's 50 ps, because the release holds endpoints
# under 50 ps that the patch does not touch and a plain margin would buffer
# them all
set hold_margin 0.05
foreach scene {func_slow func_fast shift_slow shift_fast} {
    set slack [expr {floor([sta::worst_slack_scene [sta::find_scene $scene] min] * 1e12) / 1000.0}]
    set hold_margin [expr {min($hold_margin, max(0.0, $slack))}]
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

# nets whose pins changed, or whose instances were added, resized or moved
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
            error "eco_functional: DRT-1231 names no net that can be found: $message"
        }
        puts "eco_functional: DRT-1231 on [llength $stuck] nets, routed again from scratch"
        global_route -start_incremental
        destroy_wires $stuck
        global_route -end_incremental
    }
    error "eco_functional: the router stopped with DRT-1231 three times"
}

proc is_register {inst} {
    return [regexp {^(sg13g2_s?df|sg13g2_s?lgcp|sg13g2_dl|RM_)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
    return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# scan links may pass buffers, delay cells and inverters
proc is_link_cell {inst} {
    return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# loads of any kind, clock pins too, but for diodes
proc signal_loads {net} {
    global diode
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[[$iterm getInst] getMaster] getName] ne $diode} {
            lappend found $iterm
        }
    }
    return $found
}

proc location {object} {
    if {[string match *dbBTerm* $object]} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[string match *dbITerm* $object]} {
        set object [$object getInst]
    }
    return [lrange [$object getLocation] 0 1]
}

proc distance {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

# a net and its copies behind buffers; the nets of a port's own buffers
# only, so that the port keeps a single load
proc copies {net} {
    set found {}
    set work [list $net]
    while {[llength $work]} {
        set work [lassign $work current]
        if {![llength [$current getBTerms]]} {
            lappend found $current
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^sg13g2_buf} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

proc nearest_copy {net place} {
    set best NULL
    set best_distance 0
    foreach copy [copies $net] {
        set driver [driver_of $copy]
        set here [expr {$driver eq "NULL" ? [location [lindex [$copy getBTerms] 0]] : [location $driver]}]
        set gap [distance $here $place]
        if {$best eq "NULL" || $gap < $best_distance} {
            set best $copy
            set best_distance $gap
        }
    }
    return $best
}

# the patch: records of scripts/eco_cones.py
set groups {}
set leaves {}
set new_cells {}
set new_flops {}
set borrows {}
set endpoints {}
set port_endpoints {}
set removals {}
set source [open $env(CONES)]
foreach line [split [read $source] \n] {
    if {[string trim $line] eq ""} continue
    set record [lassign $line kind]
    switch $kind {
        group { dict set groups [lindex $record 0] [lrange $record 1 end] }
        leaf { dict set leaves [lindex $record 0] [lrange $record 1 end] }
        cell { lappend new_cells $record }
        flop { lappend new_flops $record }
        borrow { lappend borrows $record }
        endpoint { lappend endpoints $record }
        port { lappend port_endpoints $record }
        remove { lappend removals $record }
        default { error "eco_functional: unknown record $kind in $env(CONES)" }
    }
}
close $source
puts "eco_functional: [llength $new_cells] cells, [llength $new_flops] flip-flops, [llength $endpoints] endpoints, [dict size $leaves] leaves"

# each leaf stands for the net that a register, gate or port drives in the
# routed database
proc leaf_root {name} {
    global leaves block
    lassign [dict get $leaves $name] kind owner pin
    if {$kind eq "port"} {
        set bterm [$block findBTerm $owner]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "eco_functional: leaf port $owner is not in the database"
        }
        return [$bterm getNet]
    }
    set inst [$block findInst $owner]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
        error "eco_functional: leaf $owner/$pin is not in the database"
    }
    return [[$inst findITerm $pin] getNet]
}

set instances_before [instances]
set nets_before [net_pins]

remove_fillers
global_route -start_incremental

# new cells and flip-flops, with nets of their own; leaf pins wait for places
# brackets in new names are escaped, as the database holds the release's names
proc database_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
set created {}
set pending_leaves {}
proc new_net {name} {
    global block
    set name [database_name $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
    }
    return $net
}
proc create_instance {name master connections} {
    global block db created pending_leaves leaves
    set name [database_name $name]
    if {[$block findInst $name] ne "NULL"} {
        error "eco_functional: $name is already in the database"
    }
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco_functional: no master $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco_functional: $master has no pin $pin"
        }
        if {[dict exists $leaves $net]} {
            lappend pending_leaves [list $iterm $net]
        } else {
            $iterm connect [new_net $net]
        }
    }
    lappend created $inst
    return $inst
}

foreach record $new_cells {
    create_instance {*}$record
}
set flops {}
foreach record $new_flops {
    lassign $record name master connections
    if {![dict exists $scan::equivalents $master]} {
        error "eco_functional: $name is a $master, which has no scan twin"
    }
    lappend flops [create_instance $name [dict get $scan::equivalents $master] $connections]
}

# an input that the release left unread gets a buffer of its own at the
# port, as every other input has
set port_buffers {}
foreach item $pending_leaves {
    lassign $item iterm name
    lassign [dict get $leaves $name] kind port
    if {$kind ne "port" || [dict exists $port_buffers $port]} continue
    set root [leaf_root $name]
    if {[llength [copies $root]]} continue
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_1] [string map {[ _ ] _} "eco1_input_$port"]]
    [$buffer findITerm A] connect $root
    [$buffer findITerm X] connect [new_net [string map {[ _ ] _} "eco1_input_${port}_net"]]
    $buffer setLocation {*}[location [lindex [$root getBTerms] 0]]
    $buffer setPlacementStatus PLACED
    lappend created $buffer
    dict set port_buffers $port $buffer
}

# first places: each new cell at the mean of what it connects to, the
# registers, gates and ports of the leaves and the endpoints it drives
set anchors {}
foreach {item} $pending_leaves {
    lassign $item iterm name
    set root [leaf_root $name]
    set driver [driver_of $root]
    set place [expr {$driver eq "NULL" ? [location [lindex [$root getBTerms] 0]] : [location $driver]}]
    dict lappend anchors [[$iterm getInst] getName] $place
}
foreach record $endpoints {
    lassign $record owner pin name
    set inst [$block findInst $owner]
    if {$inst eq "NULL"} {
        error "eco_functional: endpoint $owner is not in the database"
    }
    set net [$block findNet [database_name $name]]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            dict lappend anchors [[$iterm getInst] getName] [location $inst]
        }
    }
}
foreach record $port_endpoints {
    lassign $record port name
    set net [$block findNet [database_name $name]]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            dict lappend anchors [[$iterm getInst] getName] [location [$block findBTerm $port]]
        }
    }
}
set all_anchors [concat {*}[dict values $anchors]]
if {![llength $all_anchors]} {
    error "eco_functional: the new cells connect to nothing in the database"
}
set sum_x 0
set sum_y 0
foreach place $all_anchors {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
}
set centre [list [expr {$sum_x / [llength $all_anchors]}] [expr {$sum_y / [llength $all_anchors]}]]
set places {}
foreach inst $created {
    dict set places [$inst getName] $centre
}
foreach buffer [dict values $port_buffers] {
    dict set places [$buffer getName] [location $buffer]
}
for {set round 0} {$round < 30} {incr round} {
    foreach inst $created {
        if {$inst in [dict values $port_buffers]} continue
        set points [expr {[dict exists $anchors [$inst getName]] ? [dict get $anchors [$inst getName]] : {}}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                set name [[$other getInst] getName]
                if {$other ne $iterm && [dict exists $places $name]} {
                    lappend points [dict get $places $name]
                }
            }
        }
        if {![llength $points]} continue
        set sum_x 0
        set sum_y 0
        foreach place $points {
            incr sum_x [lindex $place 0]
            incr sum_y [lindex $place 1]
        }
        dict set places [$inst getName] [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
    }
}
foreach inst $created {
    if {$inst in [dict values $port_buffers]} continue
    $inst setLocation {*}[dict get $places [$inst getName]]
    $inst setPlacementStatus PLACED
}
legalize_new_cells $instances_before

# leaf pins go to the nearest copy of their net, behind the root's buffers
set leaf_choices [dict create root 0 copy 0]
foreach item $pending_leaves {
    lassign $item iterm name
    set root [leaf_root $name]
    set copy [nearest_copy $root [location $iterm]]
    if {$copy eq "NULL"} {
        error "eco_functional: leaf $name has no net that a cell may load"
    }
    $iterm connect $copy
    dict incr leaf_choices [expr {$copy eq $root ? "root" : "copy"}]
}

# clock, reset and scan enable of new flip-flops from the nearest like
# flip-flop whose net has room for one more load
set fanout_limit 8
proc ranked_pins {candidates pin place} {
    set ranked {}
    foreach inst $candidates {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ranked [list [distance [location $inst] $place] $iterm]
    }
    return [lmap entry [lsort -integer -index 0 $ranked] {lindex $entry 1}]
}

# where every clock or scan enable net nearby is full, a copy of the nearest
# one's buffer on the same parent net drives the new flip-flop, since repair
# leaves these nets alone
set clones 0
proc attach {inst pin candidates may_clone} {
    global fanout_limit block db created clones
    set ranked [ranked_pins $candidates $pin [location $inst]]
    if {![llength $ranked]} {
        return NULL
    }
    foreach donor $ranked {
        if {[llength [signal_loads [$donor getNet]]] < $fanout_limit} {
            [$inst findITerm $pin] connect [$donor getNet]
            return "[[$donor getInst] getName] ([[$donor getNet] getName])"
        }
    }
    set nearest [lindex $ranked 0]
    if {!$may_clone} {
        [$inst findITerm $pin] connect [$nearest getNet]
        return "[[$nearest getInst] getName] ([[$nearest getNet] getName]), over its fanout limit"
    }
    set driver [driver_of [$nearest getNet]]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        error "eco_functional: [[$nearest getNet] getName] is full and has no buffer to copy"
    }
    set buffer [$driver getInst]
    set input [lindex [lmap iterm [$buffer getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    set parent [$input getNet]
    if {[llength [signal_loads $parent]] >= $fanout_limit} {
        error "eco_functional: [[$nearest getNet] getName] and its parent [$parent getName] are both full"
    }
    incr clones
    set copy [odb::dbInst_create $block [$buffer getMaster] "eco1_${pin}_buffer_$clones"]
    set net [odb::dbNet_create $block "eco1_${pin}_net_$clones"]
    $net setSigType [[$nearest getNet] getSigType]
    [$copy findITerm A] connect $parent
    [$copy findITerm X] connect $net
    $copy setLocation {*}[location $inst]
    $copy setPlacementStatus PLACED
    lappend created $copy
    [$inst findITerm $pin] connect $net
    return "new buffer [$copy getName], a copy of [$buffer getName] on [$parent getName]"
}

set borrowed_from {}
set group_members {}
foreach record $borrows {
    lassign $record name pin group
    set inst [$block findInst [database_name $name]]
    if {![dict exists $group_members $group]} {
        set members {}
        foreach member [lindex [dict get $groups $group] 1] {
            set found [$block findInst $member]
            if {$found ne "NULL"} {
                lappend members $found
            }
        }
        dict set group_members $group $members
    }
    set donor [attach $inst $pin [dict get $group_members $group] [expr {$pin eq "CLK"}]]
    if {$donor eq "NULL"} {
        error "eco_functional: no register of group $group for $name/$pin"
    }
    dict lappend group_members $group $inst
    dict set borrowed_from "$name/$pin" $donor
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[scan::is_scan_flop $inst] && $inst ni $flops} {
        lappend scan_flops $inst
    }
}
foreach inst $flops {
    set donor [attach $inst SCE $scan_flops 1]
    dict set borrowed_from "[$inst getName]/SCE" $donor
    lappend scan_flops $inst
}
if {$clones} {
    legalize_new_cells $instances_before
}

# endpoints take the new cones
set old_nets {}
foreach record $endpoints {
    lassign $record owner pin name
    set iterm [[$block findInst $owner] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco_functional: $owner has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        lappend old_nets [$iterm getNet]
        $iterm disconnect
    }
    if {[dict exists $leaves $name]} {
        $iterm connect [nearest_copy [leaf_root $name] [location $iterm]]
    } else {
        $iterm connect [new_net $name]
    }
}

# an output port keeps its own buffer, whose input takes the new cone
foreach record $port_endpoints {
    lassign $record port name
    set bterm [$block findBTerm $port]
    set driver [driver_of [$bterm getNet]]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
        error "eco_functional: output $port has no buffer of its own"
    }
    set input [lindex [lmap iterm [[$driver getInst] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0]
    lappend old_nets [$input getNet]
    $input disconnect
    if {[dict exists $leaves $name]} {
        $input connect [nearest_copy [leaf_root $name] [location $input]]
    } else {
        $input connect [new_net $name]
    }
}

# scan: each new flip-flop goes into the chain of the nearest flip-flop of
# its own clock, between that one and the next
proc scan_successor {inst} {
    set work [list [[$inst findITerm Q] getNet]]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return $iterm
            }
            if {[is_link_cell [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    return NULL
}

proc chain_of {inst} {
    global block
    set steps 0
    set current $inst
    while {1} {
        set next [scan_successor $current]
        if {$next eq "NULL"} break
        set current [$next getInst]
        incr steps
        if {$steps > 100000} {
            error "eco_functional: the scan chain through [$inst getName] does not end"
        }
    }
    set work [list [[$current findITerm Q] getNet]]
    while {[llength $work]} {
        set work [lassign $work net]
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [is_link_cell [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    error "eco_functional: the scan chain through [$inst getName] reaches no scan output"
}

proc chain_length {chain} {
    global block
    set work [list [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set first NULL
    while {[llength $work] && $first eq "NULL"} {
        set work [lassign $work net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                set first [$iterm getInst]
                break
            }
            if {[is_link_cell [$iterm getInst]]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend work [$output getNet]
                    }
                }
            }
        }
    }
    if {$first eq "NULL"} {
        error "eco_functional: chain $chain has no first flip-flop"
    }
    set length 1
    set current $first
    while {[set next [scan_successor $current]] ne "NULL"} {
        set current [$next getInst]
        incr length
    }
    return $length
}

set stitched {}
set chains_touched {}
foreach inst $flops {
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_source [scan::source_net $clock_net]
    set ranked {}
    foreach other $scan_flops {
        lappend ranked [list [distance [location $other] [location $inst]] $other]
    }
    set placed 0
    foreach entry [lsort -integer -index 0 $ranked] {
        set previous [lindex $entry 1]
        if {[distance [location $previous] [location $inst]] > 400000} break
        if {[scan::source_net [[$previous findITerm CLK] getNet]] ne $clock_source
            && [[$previous findITerm CLK] getNet] ne $clock_net} continue
        set next [scan_successor $previous]
        if {$next eq "NULL"} continue
        set chain [chain_of $previous]
        if {![dict exists $chains_touched $chain]} {
            dict set chains_touched $chain [chain_length $chain]
        }
        set link [$next getNet]
        $next disconnect
        $next connect [[$inst findITerm Q] getNet]
        [$inst findITerm SCD] connect $link
        dict set stitched [$inst getName] "chain $chain after [$previous getName]"
        set placed 1
        break
    }
    if {!$placed} {
        error "eco_functional: no flip-flop of the same clock near [$inst getName] to stitch it after"
    }
}

# removed registers leave their chain closed
foreach record $removals {
    set inst [$block findInst [lindex $record 0]]
    set next [scan_successor $inst]
    if {$next ne "NULL"} {
        set link [[$inst findITerm SCD] getNet]
        $next disconnect
        $next connect $link
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal]} {
            lappend old_nets [$iterm getNet]
        }
    }
    set output [[$inst findITerm Q] getNet]
    if {[llength [signal_loads $output]]} {
        error "eco_functional: [$inst getName] is gone but still drives [llength [signal_loads $output]] pins"
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# old logic that now drives nothing goes, with its diodes
set removed_cells 0
set work $old_nets
set gone {}
while {[llength $work]} {
    set work [lassign $work net]
    if {[dict exists $gone $net] || [llength [$net getBTerms]] || [llength [signal_loads $net]]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [is_register [$driver getInst]]} continue
    set inst [$driver getInst]
    set busy 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net
            && ([llength [signal_loads [$iterm getNet]]] || [llength [[$iterm getNet] getBTerms]])} {
            set busy 1
        }
    }
    if {$busy} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $diode} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
    odb::dbInst_destroy $inst
    incr removed_cells
    dict set gone $net 1
    odb::dbNet_destroy $net
    lappend work {*}$inputs
}
puts "eco_functional: $removed_cells cells of the old cones removed"

foreach inst $created {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "eco_functional: [$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
}
report_scenes $out/timing_patched.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/limits_patched.txt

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

# repair as the ECO stage does, only where something misses and moving no
# cell it does not add or resize
set misses [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [llength [capacitance_violators $out/capacitance_patched.txt]] \
    fanout [sta::max_fanout_violation_count]]
puts "eco_functional: misses after the patch, [join [lmap {kind count} $misses {string cat $kind " " $count}] {, }]"

# cells of the release keep their size, and so their place: repairs add
# buffers and size only what the patch added
set held {}
foreach inst [$block getInsts] {
    if {[dict exists $instances_before [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
if {[dict get $misses slew] || [dict get $misses capacitance] || [dict get $misses fanout]} {
    repair_design
}
if {[dict get $misses setup]} {
    repair_timing -setup -skip_pin_swap {*}[pnr_eco_repair_options]
}
if {[tcl::mathop::+ {*}[dict values $misses]]} {
    repair_timing -hold -hold_margin [format %.3f $hold_margin] {*}[pnr_eco_repair_options] {*}[pnr_functional_hold_options]
}
foreach inst $held {
    $inst setDoNotTouch 0
}
legalize_new_cells $instances_before

set touched [touched_nets $instances_before $nets_before]
destroy_wires $touched
global_route -end_incremental -congestion_report_file $out/congestion.rpt
report_scenes $out/timing_repaired.txt

# counts of the change
proc count_changes {instances_before} {
    global fillers
    set after [instances]
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    dict for {name place} $after {
        if {[lindex $place 0] in $fillers} continue
        if {![dict exists $instances_before $name]} {
            dict incr counts added
        } elseif {[lindex [dict get $instances_before $name] 0] ne [lindex $place 0]} {
            dict incr counts resized
        } elseif {[lrange [dict get $instances_before $name] 1 3] ne [lrange $place 1 3]} {
            dict incr counts moved
        }
    }
    dict for {name place} $instances_before {
        if {[lindex $place 0] ni $fillers && ![dict exists $after $name]} {
            dict incr counts removed
        }
    }
    return $counts
}

set changes [open $out/changes.txt w]
set counts [count_changes $instances_before]
puts $changes "patch: [llength $new_cells] cone cells and [llength $new_flops] flip-flops created, $removed_cells cells of the old cones removed"
puts $changes "patch: [llength $endpoints] register pins and [llength $port_endpoints] output ports take new cones"
puts $changes "patch: leaf pins on the root net [dict get $leaf_choices root], on a buffered copy [dict get $leaf_choices copy]"
puts $changes "patch: new buffers of unread inputs [dict size $port_buffers]"
dict for {pin donor} $borrowed_from {
    puts $changes "patch: $pin from $donor"
}
puts $changes "patch: new clock and scan enable buffers $clones"
dict for {name where} $stitched {
    puts $changes "scan: $name in $where"
}
dict for {chain length} $chains_touched {
    puts $changes "scan: chain $chain from $length to [chain_length $chain] flip-flops"
}
puts $changes "repair: misses after the patch, [join [lmap {kind count} $misses {string cat $kind " " $count}] {, }]; hold margin [format %.3f $hold_margin] ns"
puts $changes "after repair: instances added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved]"
puts $changes "nets routed again [llength $touched]"
flush $changes

route_again $out

# diodes where rerouted nets break the antenna rules again
for {set round 1} {1} {incr round} {
    set antennas [check_antennas -report_file $out/antenna.rpt]
    if {![string is integer -strict $antennas]} {
        error "eco_functional: check_antennas gave no count ($antennas)"
    }
    puts $changes "antenna violations after routing, round $round: $antennas"
    if {$antennas == 0} break
    if {$round > 3} {
        error "eco_functional: $antennas antenna violations are left after three rounds of repair"
    }
    set antenna_before [instances]
    set antenna_nets [net_pins]
    global_route -start_incremental
    repair_antennas $diode -ratio_margin 20
    legalize_new_cells $antenna_before
    destroy_wires [touched_nets $antenna_before $antenna_nets]
    global_route -end_incremental
    route_again $out
}

filler_placement $fillers
global_connect
check_placement -verbose

set counts [count_changes $instances_before]
set lists [open $out/instances.txt w]
dict for {name place} [instances] {
    if {[lindex $place 0] ni $fillers && ![dict exists $instances_before $name]} {
        puts $lists "added $name [lindex $place 0]"
    }
}
dict for {name place} $instances_before {
    if {[lindex $place 0] ni $fillers && [$block findInst $name] eq "NULL"} {
        puts $lists "removed $name [lindex $place 0]"
    }
}
close $lists
puts $changes "in all: instances added [dict get $counts added], removed [dict get $counts removed], resized [dict get $counts resized], moved [dict get $counts moved]"

# router violations, from the last detailed route
set report [open $out/drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
    error "eco_functional: $out/drc.rpt holds lines that are not violations"
}
puts $changes "router violations $violations"
puts $changes "run time [expr {[clock seconds] - $started}] s"
close $changes
set report [open $out/changes.txt]
puts [read $report]
close $report

# saved before extraction, which drops the router's patches
write_db $out/eco1.odb
write_def $out/hatchetfish_jd.def
write_verilog -remove_cells $fillers $out/hatchetfish_jd.v
report_design_area > $out/area.txt
