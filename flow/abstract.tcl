set platform $env(PLATFORM_DIR)
set top hatchetfish_jd
set sram_masters {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set out $env(HANDOFF)

set_thread_count $env(THREADS)

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_def $env(DEF)
set block [ord::get_db_block]
if {[$block getName] ne $top} {
    error "abstract: the layout is of [$block getName], not $top"
}

# every layer in use is blocked over the whole block, so the top routes over
# it on TopMetal2 only and reaches the pins at the edges
write_abstract_lef -bloat_occupied_layers $out/lef/$top.lef

# netlists, without the cells that have no signal pin
if {$env(NETLISTS)} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach mterm [$master getMTerms] {
                incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
            }
            if {!$signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/netlist/$top.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/netlist/$top.pg.v
}

# one extraction with the kit's rules, which serves every corner
if {$env(EXTRACT)} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/spef/$top.spef
}
