set platform $env(PLATFORM_DIR)
set out $env(SYNTH_OUT)

set_thread_count $env(THREADS)

# libraries at the slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $env(MACROS) {
    read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $env(MACROS) {
    read_lef $platform/lef/$macro.lef
}

# cells that the kit flow avoids, and scan flip-flops, which layout swaps in
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*}

# keep registers by name so that equivalence pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# per-unit counts keep the main modules apart
if {[info exists env(KEEP_UNITS)] && $env(KEEP_UNITS) ne ""} {
    set_keep_hierarchy {*}$env(KEEP_UNITS)
}

# unpacked arrays are named by bit, as the sign-off's RTL reader names them,
# so that its register-by-register comparison finds the partners
read_rtl -arrays bits -top $env(TOP) {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(SDC)

# a functional change is built like the release whose layout it patches, so
# that its netlist can be proved against that layout's
if {[info exists env(SYNTH_LIKE)] && $env(SYNTH_LIKE) ne ""} {
    synthesize -stages $out/stages -like $env(SYNTH_LIKE)
} else {
    synthesize -stages $out/stages
}
report_results
report_choices > $out/choices.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
write_register_record $out/registers.tsv
write_netlist $out/$env(TOP).v
