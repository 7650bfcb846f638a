# metal-only ECO, last step: the spliced DEF as the stage's database, with
# its antenna and placement checks, DEF and netlist
source flow/setup.tcl
read_def $env(SPLICED_DEF)

# a database read from DEF has no routing layers; the release's are kept
source flow/layers.tcl

set out $env(STAGE_DIR)
set block [ord::get_db_block]
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

check_antennas -report_file $out/antenna.rpt
check_placement -verbose

# wire length of each rerouted net
set handle [open $env(TARGETS)]
set targets [split [string trim [read $handle]] "\n"]
close $handle
set lengths [open $out/rerouted_lengths.tsv w]
puts $lengths "net\twire (um)"
foreach name $targets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        puts "eco_database: $name has no wiring"
        exit 1
    }
    puts $lengths "$name\t[format %.1f [expr {[$wire getLength] / 1000.0}]]"
}
close $lengths

write_db $out/layout.odb
write_def $out/hatchetfish_jd.def
write_verilog -remove_cells $fillers $out/hatchetfish_jd.v
