source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/routing.tcl
source flow/common/eco.tcl
source flow/polarization/eco_repair.tcl
compact_diode_names

# SRAM PINS
# The tie nets on the SRAMs' pins are routed again whole. On the rebuilt partition, with 1,066
# nets changed, the router stopped in its first round with DRT-1231 (no access point) at the
# tap SRAM's A_BIST_BM[0], whose net and tie cell the repair had not touched. Routing every SRAM
# net again instead shorted the input buffer SRAM's write address to VSS over the tap SRAM,
# since it runs from below the tap SRAM round its end.
set sram_nets 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set tied 0
        foreach other [$net getITerms] {
            if {[string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        set wire [$net getWire]
        if {$tied && $wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr sram_nets
        }
    }
}
puts "ECO: wires of $sram_nets SRAM tie nets removed"

# DIODES ACROSS THE TAP SRAM
# The route stage's antenna round legalized some diodes far from their gates, one 140 um away
# on the other side of the tap SRAM, and its router joined that one over the SRAM's Metal4
# supply pin, a short to VSS. A diode over 20 um from its gate that lies on the other side of
# the tap SRAM from every other pin of its net is taken out, and the net is routed again on its
# global route, which predates the diode. Its net stays over the antenna ratio.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        set tap_top [[$inst getBBox] yMax]
    }
}
set ::eco_masters [dict create]
foreach entry [far_diodes 20.0] {
    lassign $entry distance net_name diode
    set net [[ord::get_db_block] findNet $net_name]
    set diode_above [expr {[lindex [$diode getLocation] 1] >= $tap_top}]
    set same_side 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $diode} {
            continue
        }
        set y [expr {[[$inst getMaster] isBlock] ? [[$iterm getBBox] yMin] : [lindex [$inst getLocation] 1]}]
        if {($y >= $tap_top) == $diode_above} {
            set same_side 1
        }
    }
    if {$same_side} {
        continue
    }
    puts [format "ECO: diode %.1f um across the tap SRAM from its gate taken out, %s" $distance $net_name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach iterm [$diode getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $diode
}

# One round of diodes on the nets still over the ratio. A round here once rerouted nets that
# gained a diode across the tap SRAM, where they shorted to VSS; the blockages over the SRAMs
# now keep them off it.
detail_route_changed_nets $::env(REPORTS)

# DIODES IN THE PIN CHANNEL
# repair_antennas puts a diode at its gate's origin. A gate in the pin channel's fence gives a
# diode outside the fence's group, which legalization then takes out of the fence: on the
# repaired RTL both diodes of channel_exit_61_net landed 171 um away, past the input buffer
# SRAM, were taken out as too far, and sign-off failed the net at a ratio of 222.42. A new diode
# that stands inside a fence joins it before legalization.
proc join_new_diodes_to_fences {} {
    set block [ord::get_db_block]
    set joined 0
    foreach diode [$block getInsts] {
        if {[[$diode getMaster] getName] ne "sg13g2_antennanp" || [dict exists $::eco_masters [$diode getName]]
            || [$diode getGroup] ne "NULL"} {
            continue
        }
        set box [$diode getBBox]
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL" || [$diode getGroup] ne "NULL"} {
                continue
            }
            foreach boundary [$region getBoundaries] {
                if {[$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax]
                    && [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax]} {
                    $group addInst $diode
                    incr joined
                    break
                }
            }
        }
    }
    puts "Antenna: $joined new diodes joined the fence they stand in"
}
eco_antenna_round $::env(REPORTS) join_new_diodes_to_fences
release_sram_routing
write_db $::env(OUTPUT)

# TIMING AFTER THE ECO
# Extraction comes after the database is written, since it rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc constraints/xpic_polarization_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
read_route_parasitics $::env(SPEF) $::env(CORNERS)
