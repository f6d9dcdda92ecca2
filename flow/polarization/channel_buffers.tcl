# A repair buffer joins no group. One that repair drops into the pin channel, or onto the tap
# SRAM below it, is then legalized outside the channel, and its net crosses the tap SRAM. Each
# buffer or hold delay placed there on a data net of the channel's cells joins the channel
# instead, and so does a clock buffer whose every sink lies in the channel.
proc join_channel_buffers {} {
    set block [ord::get_db_block]
    set group [$block findGroup pin_channel]
    set channel [lindex [[$group getRegion] getBoundaries] 0]
    set channel_srams {}
    foreach inst [$block getInsts] {
        switch -glob [[$inst getMaster] getName] {
            RM_IHPSG13_1P_* { set tap_bottom [[$inst getBBox] yMin] }
            RM_IHPSG13_2P_* { lappend channel_srams $inst }
        }
    }
    set joined 0

    # DATA NETS
    # A repair chain can be several cells long (hold delays in series, a buffer behind a
    # delay), so the join follows each chain from the channel's flops and from the input buffer
    # SRAM's signal pins through every buffer or delay cell in the channel, until no new net is
    # reached. In the first trial a chain's middle delay cell, two cells from the SRAM's
    # B_ADDR[7], joined no group and was legalized under the tap SRAM.
    set pending {}
    foreach member [$group getInsts] {
        foreach iterm [$member getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {D Q L_HI L_LO}} {
                lappend pending [$iterm getNet]
            }
        }
    }
    foreach sram $channel_srams {
        foreach iterm [$sram getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![string match *CLK [[$iterm getMTerm] getName]]} {
                lappend pending $net
            }
        }
    }
    set visited [dict create]
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited [$net getName]]} {
            continue
        }
        dict set visited [$net getName] 1
        foreach other [$net getITerms] {
            set inst [$other getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                continue
            }
            if {[$inst getGroup] eq "NULL"} {
                lassign [$inst getLocation] x y
                if {$x < [$channel xMin] || $x > [$channel xMax] || $y < $tap_bottom || $y > [$channel yMax]} {
                    continue
                }
                $group addInst $inst
                incr joined
            } elseif {[$inst getGroup] ne $group} {
                continue
            }
            foreach pin {A X} {
                set chain_net [[$inst findITerm $pin] getNet]
                if {$chain_net ne "NULL" && ![dict exists $visited [$chain_net getName]]} {
                    lappend pending $chain_net
                }
            }
        }
    }

    # CLOCK LEAVES
    # The input buffer SRAM's own leaves drive no member, so its clock pins are visited too.
    # Left out, each SRAM leaf was legalized below the tap SRAM, 150 um from its pin, and the
    # SRAM was clocked 0.14 ns after its registers.
    set clock_pins {}
    foreach member [$group getInsts] {
        lappend clock_pins [$member findITerm CLK]
    }
    foreach sram $channel_srams {
        lappend clock_pins [$sram findITerm A_CLK] [$sram findITerm B_CLK]
    }
    foreach clock $clock_pins {
        if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
            continue
        }
        set driver "NULL"
        set inside 1
        foreach other [[$clock getNet] getITerms] {
            set inst [$other getInst]
            if {[$other isOutputSignal]} {
                set driver $inst
            } elseif {[$inst getGroup] ne $group && $inst ni $channel_srams} {
                set inside 0
            }
        }
        if {$driver eq "NULL" || !$inside || [$driver getGroup] ne "NULL"
            || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        $group addInst $driver
        incr joined
    }
    puts "Pin channel: $joined repair and clock buffers joined"
}
