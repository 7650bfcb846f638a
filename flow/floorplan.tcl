source flow/setup.tcl
read_verilog $env(NETLIST)
link_design $top
read_sdc constraints/func.sdc
source flow/scan.tcl

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# the outline is fixed: die 4,339.20 x 1,084.86 um, the 4:1 outline that 53%
# utilization counting SRAM halos gave on the first routed design. Changes
# since move the utilization, not the outline, which is reported here with
# flip-flops counted as scan flip-flops and each SRAM with its halo.
set die_width 4339.20
set die_height 1084.86
set halo 10.08
set margin_x 10.08
set margin_y 11.34
set site_width 0.48
set row_height 3.78

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan::equivalents $name]} {
        set master [$db findMaster [dict get $scan::equivalents $name]]
    }
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}

# the core on whole rows and sites inside the margins
set rows [expr {round(($die_height - 2 * $margin_y) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round(($die_width - 2 * $margin_x) / $site_width)}]
set core_width [expr {$sites * $site_width}]
if {abs($core_width + 2 * $margin_x - $die_width) > 1e-6 || abs($core_height + 2 * $margin_y - $die_height) > 1e-6} {
    error "floorplan: the fixed outline is not whole sites and rows inside the margins"
}

set report [open $out/outline.txt w]
puts $report [format "cell_area_um2 %.0f" $cell_area]
puts $report [format "sram_halo_area_um2 %.0f" $macro_area]
puts $report [format "core_um %.2f x %.2f" $core_width $core_height]
puts $report [format "die_um %.2f x %.2f" $die_width $die_height]
puts $report [format "utilization_pct %.2f" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# tracks on the cell grid, a site across and a ninth of a row up
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
source flow/layers.tcl

# the north row stands in R0 and the south row in MX, so that both pin
# edges face the middle band
set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

proc find_macro {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    error "floorplan: no SRAM matches $pattern"
}

proc snap {value step origin} {
    return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}

# north row, west to east, ending at the east edge
set north {*u_data0.* *u_data1.* *u_response.* *u_residual.*}
set north_width [expr {-2 * $halo}]
foreach pattern $north {
    set inst [find_macro $pattern]
    set north_width [expr {$north_width + [[$inst getMaster] getWidth] / double($dbu) + 2 * $halo}]
}
set x [snap [expr {$core_ux - $halo - $north_width}] $site_width $core_lx]
set north_west [expr {$x - $halo}]
foreach pattern $north {
    set inst [find_macro $pattern]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [snap [expr {$core_uy - $halo - $height}] $row_height $core_ly]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    set x [snap [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 2 * $halo + $site_width - 1e-6}] $site_width $core_lx]
}

# south row, west to east, ending at the east edge
set south {*u_symbol.* *u_factor0.* *u_factor1.*}
set south_width [expr {-2 * $halo}]
foreach pattern $south {
    set inst [find_macro $pattern]
    set south_width [expr {$south_width + [[$inst getMaster] getWidth] / double($dbu) + 2 * $halo}]
}
set x [snap [expr {$core_ux - $halo - $south_width}] $site_width $core_lx]
set south_west [expr {$x - $halo}]
foreach pattern $south {
    set inst [find_macro $pattern]
    set y [snap [expr {$core_ly + $halo + $row_height - 1e-6}] $row_height $core_ly]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MX -exact
    $inst setPlacementStatus FIRM
    set x [snap [expr {$x + [[$inst getMaster] getWidth] / double($dbu) + 2 * $halo + $site_width - 1e-6}] $site_width $core_lx]
}
set south_east [expr {$x - $halo}]

# no rows within a halo, and a blockage over each channel between neighbours
cut_rows -halo_width_x $halo -halo_width_y $halo
foreach row [list $north $south] {
    set previous {}
    foreach pattern $row {
        set box [[find_macro $pattern] getBBox]
        if {$previous ne ""} {
            odb::dbBlockage_create $block [$previous xMax] [expr {min([$previous yMin], [$box yMin]) - round($halo * $dbu)}] \
                [$box xMin] [expr {max([$previous yMax], [$box yMax]) + round($halo * $dbu)}]
        }
        set previous $box
    }
}

# pins by interface
set north_pins {}
set south_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match chip_* $name] || [string match desc_* $name]} {
        lappend north_pins $name
    } elseif {[string match sym_* $name]} {
        lappend south_pins $name
    } else {
        lappend west_pins $name
    }
}
# both clocks enter at the middle of the west edge, the core clock on the
# centre line of the band where its trunk starts
set middle [expr {$die_height / 2}]
place_pin -pin_name clk -layer Metal3 -location [list 0 $middle] -force_to_die_boundary
place_pin -pin_name ctrl_clk -layer Metal3 -location [list 0 [expr {$middle - 20}]] -force_to_die_boundary
set west_pins [lsearch -all -inline -not -regexp $west_pins {^(clk|ctrl_clk)$}]

set_io_pin_constraint -pin_names $north_pins -region [format "top:%.2f-%.2f" [expr {$core_lx + 20}] [expr {$north_west - 20}]]
# the symbol port stands west of the symbol SRAM, where the out engine that
# reads it sends the symbols
set_io_pin_constraint -pin_names $south_pins -region [format "bottom:%.2f-%.2f" [expr {$south_west - 160}] [expr {$south_west - 10}]]
set_io_pin_constraint -pin_names $west_pins -region left:*
place_pins -hor_layers Metal3 -ver_layers Metal2 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

# scan flip-flops, before the grid
scan::replace_flops

source flow/pdn.tcl
foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
        error "floorplan: $net leaves shapes or supply pins unconnected"
    }
}

# lane registers in bit columns, fixed before placement
source flow/slices.tcl
slices::place $halo

# spare cell groups, fixed before placement
source flow/spares.tcl
spares::place $out/spares.tsv

write_db $out/floorplan.odb
write_def $out/floorplan.def
