set platform $env(PLATFORM_DIR)
set out $env(PARASITICS)
file mkdir $out

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_lef $platform/lef/$master.lef
}
read_def $env(DEF)

# the design is read from DEF with the kit's LEF, so vias keep the kit's cut
# resistance and not the far lower values that setRC.tcl left in the database
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/nominal.spef

# corners
# the slow and fast files scale every capacitance by 1.12 and 0.88 through
# the SPEF unit, as the sign-off's corner files do
foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $out/nominal.spef]
    set target [open $out/$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
            set line "*C_UNIT [expr {$unit * $scale}] $name"
            set scaled 1
        }
        puts $target $line
        if {$scaled} break
    }
    fcopy $source $target
    close $source
    close $target
    if {!$scaled} {
        error "extract: no *C_UNIT line in $out/nominal.spef"
    }
}
