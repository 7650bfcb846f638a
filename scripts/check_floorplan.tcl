read_db $env(DATABASE)

set stage $env(STAGE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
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

proc microns {value} {
    global dbu
    return [format %.2f [expr {$value / double($dbu)}]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
    if {$width <= 0 || $height <= 0} {
        return 0
    }
    return [expr {double($width) * $height}]
}

proc box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# SRAMs with their halos
set halo [expr {round(10.08 * $dbu)}]
set core_box [box $core]
set srams {}
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend srams $inst
    } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
        lappend cells $inst
    }
}
result [expr {[llength $srams] == 7}] "seven SRAMs found ([llength $srams])"

# utilization counting SRAM halos
set sram_area 0.0
foreach inst $srams {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    set sram_area [expr {$sram_area + [overlap $keepout $core_box]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $sram_area) / $core_area}]
set text [format "utilization counting SRAM halos %.2f%% (cells %.0f um2, SRAMs with halos %.0f um2, core %.0f um2)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$sram_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
result 1 "$text, on the $stage design"

# the fixed outline: die 4,339.20 x 1,084.86 um, four to one, long edges
# north and south
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set ratio [expr {$die_width / $die_height}]
result [expr {[$die dx] == round(4339.20 * $dbu) && [$die dy] == round(1084.86 * $dbu)}] \
    [format "die %.2f x %.2f um, fixed at 4339.20 x 1084.86" $die_width $die_height]
result [expr {$ratio >= 3.99 && $ratio <= 4.01}] [format "die aspect %.4f, 3.99 to 4.01" $ratio]
set die_area [expr {$die_width * $die_height}]
result [expr {$die_area >= 4.70e6 && $die_area <= 4.71e6}] [format "die area %.0f um2, 4,700,000 to 4,710,000" $die_area]

# SRAM rows, orientation and order from west to east
set rows {
    north R0 {u_data0 u_data1 u_response u_residual}
    south MX {u_symbol u_factor0 u_factor1}
}
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {side orient names} $rows {
    set found {}
    foreach inst $srams {
        set box [$inst getBBox]
        set north [expr {([$box yMin] + [$box yMax]) / 2 > $centre_y}]
        if {$north != ($side eq "north")} {
            continue
        }
        set name [$inst getName]
        result [expr {[$inst getOrient] eq $orient}] "$name orientation [$inst getOrient] on the $side row, needs $orient"
        set edge [expr {$side eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
        result [expr {$edge >= $halo && $edge <= 3 * $halo}] "$name stands [microns $edge] um from the $side core edge"
        lappend found [list [$box xMin] $name]
    }
    set order {}
    foreach entry [lsort -integer -index 0 $found] {
        set name [lindex $entry 1]
        foreach wanted $names {
            if {[string match "*$wanted.*" $name]} {
                lappend order $wanted
            }
        }
    }
    result [expr {$order eq $names}] "$side row from west to east: $order"
}

# legal SRAMs
set grid [$tech getManufacturingGrid]
foreach inst $srams {
    set box [box [$inst getBBox]]
    lassign $box x0 y0 x1 y1
    set name [$inst getName]
    result [expr {[overlap $box $core_box] == double($x1 - $x0) * ($y1 - $y0)}] "$name inside the core"
    result [expr {$x0 % $grid == 0 && $y0 % $grid == 0}] "$name on the manufacturing grid"
    result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name placement status [$inst getPlacementStatus]"
    foreach other $srams {
        if {$other ne $inst && [overlap $box [box [$other getBBox]]] > 0} {
            result 0 "$name overlaps [$other getName]"
        }
    }
}

# keep-outs around and between SRAMs
set keepouts {}
foreach inst $srams {
    lassign [box [$inst getBBox]] x0 y0 x1 y1
    lappend keepouts [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]] [$inst getName]
}
foreach {side orient names} $rows {
    set boxes {}
    foreach inst $srams {
        foreach wanted $names {
            if {[string match "*$wanted.*" [$inst getName]]} {
                lappend boxes [box [$inst getBBox]]
            }
        }
    }
    set boxes [lsort -integer -index 0 $boxes]
    for {set i 1} {$i < [llength $boxes]} {incr i} {
        lassign [lindex $boxes [expr {$i - 1}]] ax0 ay0 ax1 ay1
        lassign [lindex $boxes $i] bx0 by0 bx1 by1
        lappend keepouts [list $ax1 [expr {min($ay0, $by0) - $halo}] $bx0 [expr {max($ay1, $by1) + $halo}]] "$side channel $i"
    }
}
set intruders 0
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [box [$inst getBBox]]
    foreach {keepout name} $keepouts {
        if {[overlap $box $keepout] > 0} {
            incr intruders
            puts $report "  [$inst getName] lies in the keep-out of $name"
        }
    }
}
result [expr {$intruders == 0}] "cells in SRAM halos or channels: $intruders"

# pin sides
set misplaced 0
set pins 0
set supply_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                dict incr supply_pins $name
                if {$layer ne "TopMetal1"} {
                    incr misplaced
                    puts $report "  supply pin $name on $layer"
                }
            }
        }
        continue
    }
    if {[string match chip_* $name] || [string match desc_* $name]} {
        set side north
    } elseif {[string match sym_* $name]} {
        set side south
    } else {
        set side west
    }
    foreach bpin [$bterm getBPins] {
        set shape [$bpin getBBox]
        switch $side {
            north { set ok [expr {[$shape yMax] == [$die yMax]}] }
            south { set ok [expr {[$shape yMin] == [$die yMin]}] }
            west { set ok [expr {[$shape xMin] == [$die xMin]}] }
        }
        incr pins
        if {!$ok} {
            incr misplaced
            puts $report "  $name lies off the $side edge"
        }
    }
}
result [expr {$misplaced == 0 && $pins > 0}] "pins off their side: $misplaced of $pins"

# the symbol port within 200 um west of the symbol SRAM, whose reader sends
# the symbols
set symbol_x {}
foreach inst $srams {
    if {[string match "*u_symbol.*" [$inst getName]]} {
        set symbol_x [[$inst getBBox] xMin]
    }
}
set far 0
set sym_pins 0
foreach bterm [$block getBTerms] {
    if {![string match sym_* [$bterm getName]]} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        incr sym_pins
        set x [[$bpin getBBox] xMax]
        if {$symbol_x eq "" || $x > $symbol_x || $x < $symbol_x - round(200 * $dbu)} {
            incr far
            puts $report "  [$bterm getName] at x [microns $x] um, not within 200 um west of the symbol SRAM"
        }
    }
}
result [expr {$sym_pins > 0 && $far == 0}] "symbol port pins away from the symbol SRAM's west side: $far of $sym_pins"
foreach net {VDD VSS} {
    set count [expr {[dict exists $supply_pins $net] ? [dict get $supply_pins $net] : 0}]
    result [expr {$count > 0}] "supply pin shapes of $net on TopMetal1: $count"
}

# routing layers, nothing above TopMetal1
set lowest [$tech findRoutingLayer [$block getMinRoutingLayer]]
set highest [$tech findRoutingLayer [$block getMaxRoutingLayer]]
result [expr {$lowest ne "NULL" && $highest ne "NULL" && [$highest getName] eq "TopMetal1"}] \
    "routing layers [expr {$lowest eq "NULL" ? "unset" : [$lowest getName]}] to [expr {$highest eq "NULL" ? "unset" : [$highest getName]}], top TopMetal1"
set top_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > [$highest getRoutingLevel]} {
                incr top_shapes
            }
        }
    }
}
result [expr {$top_shapes == 0}] "supply shapes above TopMetal1: $top_shapes"

# routed design: signal wiring and fill
if {$stage eq "routed"} {
    set allowed {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
    set layers {}
    set def [open $env(DEF)]
    set in_nets 0
    while {[gets $def line] >= 0} {
        if {[regexp {^NETS } $line]} {
            set in_nets 1
        } elseif {[regexp {^END NETS} $line]} {
            set in_nets 0
        } elseif {$in_nets} {
            foreach {match layer} [regexp -all -inline {(?:ROUTED|NEW) (\S+)} $line] {
                dict incr layers $layer
            }
        }
    }
    close $def
    set outside [lmap layer [dict keys $layers] {expr {$layer in $allowed ? [continue] : $layer}}]
    result [expr {[dict size $layers] > 0 && ![llength $outside]}] \
        "signal wiring on [lsort [dict keys $layers]], outside Metal1 to TopMetal1: [llength $outside]"

    set fills 0
    set decaps 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        incr fills [string match sg13g2_fill_* $name]
        incr decaps [string match sg13g2_decap_* $name]
    }
    result [expr {$fills > 0 && $decaps == 0}] "fill cells $fills, decap cells $decaps"
}

close $report
if {$failures} {
    puts "FAIL check_floorplan $stage: $failures failed"
    exit 1
}
puts "PASS check_floorplan $stage"
