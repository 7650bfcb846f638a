# metal-only ECO, first step: the connections of a committed table on a copy
# of a routed database. Each row names an instance, a pin and a net; the pin
# is cut from its net (a spare's tie net, or a register's old D or SCD net)
# and joined to the named net, which is made if the database lacks it. Every
# net that loses or gains a pin loses its wiring and is routed again by the
# next step; the rest of the layout is left as drawn.
source flow/setup.tcl
read_db $env(DATABASE)

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set held_layers $env(ECO_HELD_LAYERS)
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

proc fail {message} {
    puts "eco_spares: $message"
    exit 1
}

# table rows: instance, pin, net, function
set rows {}
set handle [open $env(ECO_TABLE)]
set number 0
while {[gets $handle line] >= 0} {
    incr number
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "instance"} continue
    if {[llength $fields] != 4} {
        fail "line $number of $env(ECO_TABLE) has [llength $fields] fields"
    }
    lappend rows [lrange $fields 0 2]
}
close $handle
if {![llength $rows]} {
    fail "no connections in $env(ECO_TABLE)"
}

set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# pins by instance, to check below that a used spare keeps no input on a tie
set seen {}
array set table_pins {}
foreach row $rows {
    lassign $row instance pin net
    if {[dict exists $seen $instance/$pin]} {
        fail "$instance/$pin is in the table twice"
    }
    dict set seen $instance/$pin 1
    lappend table_pins($instance) $pin
}

# the spares' tie nets and every changed net, before and after
set changed {}
set created {}
set report {}
foreach row $rows {
    lassign $row instance pin net
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        fail "no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$instance ([[$inst getMaster] getName]) has no pin $pin"
    }
    set spare [string match "spare_*" $instance]
    if {!$spare && [$iterm isOutputSignal]} {
        fail "$instance/$pin: only a spare's output may join another net"
    }
    # spares and their tie nets are dont_touch, and stay so once wired
    set kept_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    set old_name ""
    if {$old ne "NULL"} {
        set old_name [$old getName]
        dict set changed $old_name 1
        set kept_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $kept_net
    }
    set target [$block findNet $net]
    if {$target eq "NULL"} {
        set target [odb::dbNet_create $block $net]
        $target setSigType SIGNAL
        lappend created [$target getName]
    } elseif {[$target getSigType] in {POWER GROUND} || [$target isSpecial]} {
        fail "$instance/$pin: $net is a supply or special net"
    }
    set kept_net [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    $target setDoNotTouch $kept_net
    $inst setDoNotTouch $kept_inst
    dict set changed [$target getName] 1
    lappend report [list $instance $pin $old_name $net]
}

# a used spare takes every input from the table, none stays on its tie
foreach instance [array names table_pins] {
    if {![string match "spare_*" $instance]} continue
    set inst [$block findInst $instance]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getMTerm] getName]
        if {$name ni $table_pins($instance)} {
            fail "$instance/$name stays on [[$iterm getNet] getName] while other pins of it are used"
        }
    }
}

# one driver on each changed net, and a load on each new one
dict for {name _} $changed {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {incr drivers} else {incr loads}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {incr drivers} else {incr loads}
    }
    if {$drivers != 1} {
        fail "$name has $drivers drivers"
    }
    if {$name in $created && $loads == 0} {
        fail "the new net $name has no load"
    }
}

# the wiring of every changed net goes; none may lie on a held layer
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
set targets {}
set single {}
set summary {}
dict for {name _} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    set layers {}
    set length 0
    if {$wire ne "NULL"} {
        set length [$wire getLength]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {$layer ne "NULL"} {
                        dict set layers [$layer getName] 1
                    }
                }
            } else {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
        set kept_net [$net isDoNotTouch]
        $net setDoNotTouch 0
        odb::dbWire_destroy $wire
        $net setDoNotTouch $kept_net
    }
    foreach layer [dict keys $layers] {
        if {$layer in $held_layers} {
            fail "$name is wired on $layer, which the ECO holds"
        }
    }
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins >= 2} {
        lappend targets $name
    } else {
        lappend single $name
    }
    set status [expr {$name in $created ? "new" : "changed"}]
    lappend summary [join [list $name $status $pins [format %.1f [expr {$length / 1000.0}]] [lsort [dict keys $layers]]] "\t"]
}

if {[llength [$block getInsts]] != $cells_before} {
    fail "the cell count changed"
}

set handle [open $out/connections.tsv w]
puts $handle "instance\tpin\told net\tnew net"
foreach row $report {
    puts $handle [join $row "\t"]
}
close $handle
set handle [open $out/changed_nets.tsv w]
puts $handle "net\tstatus\tpins\twire before (um)\tlayers before"
foreach row [lsort $summary] {
    puts $handle $row
}
close $handle
set handle [open $out/rerouted.txt w]
puts $handle [join [lsort $targets] "\n"]
close $handle

write_def $out/patched.def
write_verilog -remove_cells $fillers $out/connected.v
puts "eco_spares: [llength $rows] pins rewired, [llength $created] nets made, [llength $targets] nets to route,\
      [llength $single] left with one pin ([join $single {, }]); cells $cells_before, nets $nets_before -> [llength [$block getNets]]"
