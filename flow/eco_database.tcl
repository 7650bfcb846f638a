source flow/setup.tcl
read_def $env(SPLICED_DEF)

# a database read from DEF has no routing layers; the release's are kept
source flow/layers.tcl

set out $env(STAGE_DIR)
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

check_antennas -report_file $out/antenna.rpt
check_placement -verbose

write_db $out/eco2.odb
write_def $out/hatchetfish_jd.def
write_verilog -remove_cells $fillers $out/hatchetfish_jd.v
