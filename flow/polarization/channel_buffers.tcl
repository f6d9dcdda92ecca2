# A repair buffer joins no group. One that repair drops into the pin channel, or onto the tap
# SRAM below it, is then legalized outside the channel, and its net crosses the tap SRAM. Each
# buffer placed there on a data net of the channel's cells joins the channel instead.
proc join_channel_buffers {} {
    set block [ord::get_db_block]
    set group [$block findGroup pin_channel]
    set channel [lindex [[$group getRegion] getBoundaries] 0]
    foreach inst [$block getInsts] {
        if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
            set tap_bottom [[$inst getBBox] yMin]
        }
    }
    set joined 0
    foreach member [$group getInsts] {
        foreach iterm [$member getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {D Q L_HI L_LO}} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[$inst getGroup] ne "NULL" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    continue
                }
                lassign [$inst getLocation] x y
                if {$x >= [$channel xMin] && $x <= [$channel xMax] && $y >= $tap_bottom && $y <= [$channel yMax]} {
                    $group addInst $inst
                    incr joined
                }
            }
        }
    }
    puts "Pin channel: $joined repair buffers joined"
}
