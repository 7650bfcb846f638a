set platform $env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $env(DEF)

# the scan_en network, spine and roots apart from the column trees, and the
# spare groups, over the cells without wiring
select -type Net -name scan_en -highlight 0
foreach net [[ord::get_db_block] getNets] {
    set name [$net getName]
    if {[string match scan_en_spine_* $name] || [string match scan_en_root_* $name]} {
        select -type Net -name $name -highlight 0
    } elseif {[string match scan_en_c* $name]} {
        select -type Net -name $name -highlight 1
    }
}
select -type Inst -name spare_* -highlight 3
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
gui::fit
save_image -area {0 0 4339.2 1084.86} -resolution 3 {*}$hidden $env(PICTURE)
exit
