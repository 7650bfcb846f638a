read_db $env(DATABASE)
set block [ord::get_db_block]
set mutant $env(MUTANT)

proc fail {message} {
    puts "FAIL mutant $::mutant: $message"
    exit 1
}

proc inst {name} {
    set found [[ord::get_db_block] findInst $name]
    if {$found eq "NULL"} {
        fail "no instance $name"
    }
    return $found
}

proc net_of {name pin} {
    set iterm [[inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        fail "$name/$pin is not connected"
    }
    return [$iterm getNet]
}

# spares and their tie nets are dont_touch, so the flags are lifted around
# each change and put back
proc connect {name pin net} {
    set owner [inst $name]
    set iterm [$owner findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "$name has no pin $pin"
    }
    set kept [$owner isDoNotTouch]
    $owner setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    $owner setDoNotTouch $kept
}

switch $mutant {
    select_off {
        connect spare_101_mux_0 S [[$block findBTerm test_mode] getNet]
    }
    inputs_swapped {
        set scan [net_of spare_101_mux_0 A1]
        set function [net_of spare_101_mux_0 A0]
        connect spare_101_mux_0 A1 $function
        connect spare_101_mux_0 A0 $scan
    }
    chain_tied {
        connect spare_92_mux_0 A1 [net_of spare_92_tielo L_LO]
    }
    chain_bypassed {
        connect {u_regs.irq_status$_DFF_PP0_} SCD [net_of spare_101_mux_0 A1]
    }
    extra_load {
        connect spare_5_nand2_0 A [net_of spare_101_mux_0 S]
    }
    select_inverted {
        set enable [net_of spare_101_mux_0 S]
        set inverted [odb::dbNet_create $block mutant_scan_en_n]
        $inverted setSigType SIGNAL
        connect spare_102_inv_0 A $enable
        connect spare_102_inv_0 Y $inverted
        connect spare_101_mux_0 S $inverted
    }
    other_domain {
        connect spare_92_dff_0 CLK [net_of {u_link.u_cfg_receive.ack$_DFF_PP0_} CLK]
    }
    mux_fanout {
        connect spare_5_buf_0 A [net_of spare_92_mux_0 X]
    }
    default {
        fail "unknown mutant"
    }
}

write_db $env(OUT)
puts "mutant $mutant: $env(OUT)"
