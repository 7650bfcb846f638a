set platform $env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $env(DEF)

# the rewired nets highlighted over the cells, in the window around them
set group 0
foreach name $env(NETS) {
    select -type Net -name $name -highlight $group
    incr group
}
set hidden {}
foreach layer {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2} {
    lappend hidden -display_option [list Layers/$layer false]
}
gui::fit
save_image -area $env(AREA) -resolution 0.25 {*}$hidden $env(PICTURE)
exit
