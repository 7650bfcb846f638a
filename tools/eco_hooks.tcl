# laypnr's own options for the functional ECO, called by name from
# flow/eco_functional.tcl

# hold repair pads only the ends that miss its margin; without the option it
# also keeps slack in hand at ends that meet it, and buffers the whole block
proc pnr_functional_hold_options {} {
    return {-hold_missed_only}
}
