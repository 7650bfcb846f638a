# laypnr's own settings, called by name from the layout scripts

# set_signoff_aim adds laypnr's margins for sign-off on top of the derates
# and uncertainty of the SDC; it is switched off so that repairs and reports
# read plain table timing, as the sign-off does
proc pnr_plain_timing {} {
    set_signoff_aim -off
}

# every port keeps its own buffer through later repairs
proc pnr_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# setup repair goes on past a clock it takes to be out of reach, since the
# worst ends are SRAM reads on slow cells that sizing alone can mend
proc pnr_close_reachable {} {
    set_opt_config -close_reachable 1
}

# a bound on the tree's skew, and the useful skew that clocks the SRAMs early
proc pnr_tree_options {} {
    return {-max_skew 0.5 -useful_skew 0.4}
}

# repairs of the ECO stage move no cell but those they add or resize
proc pnr_eco_repair_options {} {
    return {-skip_cell_moves}
}
