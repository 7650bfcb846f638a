set platform $env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
read_lef $platform/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
read_def $env(DEF)

# cells and SRAMs, without the grid and rows over them unless told otherwise
set hidden {}
set hidden_layers [expr {[info exists env(HIDE)] ? $env(HIDE) : {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}}]
foreach layer $hidden_layers {
    lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 3 {*}$hidden $env(PICTURE)
