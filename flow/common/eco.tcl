source flow/common/parasitics.tcl
source flow/common/trunks.tcl
source flow/common/diode_names.tcl

# ROUTED PARASITICS
# The SPEF is written by a session of its own (flow/common/extract.tcl). Extraction rewrites
# every wire of the block as one ordered path, and the detailed router misreads those paths.
# Placement estimates are made first and the SPEF then replaces them on every routed net, so
# that a net which repair adds or changes gets estimated parasitics. Without them repair saw no
# wire on its new nets and left a fanout buffer (sg13g2_buf_1) driving 0.165 pF once routed.
# Each corner reads the SPEF at its own capacitance scale, as sign-off does (flow/common/parasitics.tcl).
# The parasitics are read after start_eco. Read before it, the first repair command stopped
# with EST-0104 (inconsistent parasitics state).
proc read_route_parasitics {spef corners} {
    estimate_parasitics -placement
    foreach corner $corners {
        set corner_spef [file rootname $spef]_$corner.spef
        write_corner_spef $spef $corner $corner_spef
        read_spef -corner $corner $corner_spef
    }
    report_eco_figures $corners
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc report_eco_figures {corners} {
    foreach corner $corners {
        puts [format "ECO %s: setup %.3f ns, TNS %.3f ns, hold %.3f ns" $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min]]
    }
    puts "ECO slew pins [sta::max_slew_violation_count], capacitance pins [sta::max_capacitance_violation_count]"
}

# NET SNAPSHOT
# A net is rerouted when a pin joins or leaves it, or a cell on it moves or changes size.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# CELL SNAPSHOT
proc snapshot_masters {} {
    set ::eco_masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ::eco_masters [$inst getName] [[$inst getMaster] getName]
    }
}

# ECO START
# Fill comes out, and the trunks' rule is off while the global router works, as in the global
# route stage. The masters and nets are kept for the comparison after repair.
proc start_eco {} {
    set block [ord::get_db_block]
    snapshot_masters
    remove_fillers
    set ::eco_nets [net_signatures]
    set ::eco_trunks {}
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            lappend ::eco_trunks [$net getName]
            $net setNonDefaultRule NULL
        }
    }
    global_route -start_incremental
}

# LEGALIZATION
# Only new and resized cells, and those that a level's script lets through (keep), move: the
# others are locked around the placer. A resized cell that the placer moves more than the
# limit (10 um unless a level gives its own) goes back to its old size, place and orientation,
# and the new cells are legalized again around it. In the partition's dense canceller the
# placer moved resized cells up to 181 um, and the ECO then read -2.63 ns where the routed
# database had read -1.33 ns.
proc legalize_changed_cells {keep {limit 10.0}} {
    set block [ord::get_db_block]
    set resized [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            dict set resized $name [list {*}[$inst getLocation] [$inst getOrient]]
        }
    }
    legalize_unlocked $keep

    set restored {}
    dict for {name location} $resized {
        set inst [$block findInst $name]
        lassign $location x0 y0 orient
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > [ord::microns_to_dbu $limit]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $::eco_masters $name]]
            $inst setOrient $orient
            $inst setLocation $x0 $y0
            lappend restored $inst
        }
    }
    puts "ECO: [llength $restored] of [dict size $resized] resized cells moved over $limit um and went back"

    # A cell sent back has its old master again, so it would be locked like an unchanged one,
    # and the top's ECO then stopped with 12 overlaps where new cells had taken its place. It
    # stays free to move in the second legalization.
    if {[llength $restored] > 0} {
        legalize_unlocked [concat $keep $restored]
    }
    check_placement -verbose
}

proc legalize_unlocked {keep} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters $name]
            && [dict get $::eco_masters $name] eq [[$inst getMaster] getName] && $inst ni $keep} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# CHANGED WIRES
# The wires of every changed net are removed, and the incremental global router gives those
# nets new guides. An unchanged clock trunk keeps its wire, and the detailed router holds it
# (flow/common/trunks.tcl). Before trunks were held, they were all routed again whole here:
# kept but free, 61 of the partition's 195 were rerouted by the detailed router in the first
# trial, with 4,400 um less on Metal4 and Metal5, and core_clk and rx_clk were left with no
# wire on their port pins.
proc destroy_changed_wires {} {
    set block [ord::get_db_block]
    set ::eco_changed {}
    dict for {name pins} [net_signatures] {
        if {[dict exists $::eco_nets $name] && [dict get $::eco_nets $name] eq $pins} {
            continue
        }
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        lappend ::eco_changed $name
    }
    return [llength $::eco_changed]
}

# The changed nets get pattern routes only, with no congestion repair, and the detailed router
# settles any overflow near them. With ten rounds of congestion repair, the rebuilt top's ECO
# sent nets around the congested spine by the die's edges: the guides of absent_event[0] reached
# from x 86 um to 1,577 um and up to the north edge, and its capacitance went from 0.129 pF to
# 0.975 pF (slew 4.25 ns at the slow corner); five other nets grew alike. On the first route's
# database the incremental router was still repairing overflow after 25 minutes.
proc global_route_changed_nets {reports} {
    puts "ECO: [destroy_changed_wires] nets rerouted"
    global_route -end_incremental -congestion_iterations 0 -allow_congestion -verbose \
        -congestion_report_file $reports/eco_congestion.rpt
    report_guide_detours
    apply_trunk_rule
}

# DETOURS
# A changed net whose guides reach more than 100 um beyond the box of its pins is reported, the
# widest first, so that a global route round the die shows in the stage's log.
proc report_guide_detours {} {
    set detours {}
    set block [ord::get_db_block]
    foreach name $::eco_changed {
        set net [$block findNet $name]
        set guides [$net getGuides]
        if {[llength $guides] == 0} {
            continue
        }
        set pins [net_pin_box $net]
        if {$pins eq ""} {
            continue
        }
        lassign $pins px0 py0 px1 py1
        set gx0 $px0; set gy0 $py0; set gx1 $px1; set gy1 $py1
        foreach guide $guides {
            set box [$guide getBox]
            set gx0 [expr {min($gx0, [$box xMin])}]
            set gy0 [expr {min($gy0, [$box yMin])}]
            set gx1 [expr {max($gx1, [$box xMax])}]
            set gy1 [expr {max($gy1, [$box yMax])}]
        }
        set beyond [expr {max($px0 - $gx0, $py0 - $gy0, $gx1 - $px1, $gy1 - $py1) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        if {$beyond > 100.0} {
            lappend detours [list $beyond [$net getName]]
        }
    }
    set detours [lsort -real -decreasing -index 0 $detours]
    puts "ECO: [llength $detours] changed nets with guides over 100 um beyond their pins"
    foreach detour [lrange $detours 0 9] {
        puts [format "ECO detour %.1f um %s" {*}$detour]
    }
}

proc net_pin_box {net} {
    set boxes {}
    foreach iterm [$net getITerms] {
        lappend boxes [[$iterm getInst] getBBox]
    }
    foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
    }
    if {[llength $boxes] == 0} {
        return ""
    }
    set x0 [[lindex $boxes 0] xMin]; set y0 [[lindex $boxes 0] yMin]
    set x1 [[lindex $boxes 0] xMax]; set y1 [[lindex $boxes 0] yMax]
    foreach box $boxes {
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    return [list $x0 $y0 $x1 $y1]
}

# DETAILED ROUTING OF THE CHANGED NETS
# In its first three rounds the router routes only nets without wires and keeps the others as
# they are. It reads a wire rewritten by extraction wrongly (segments after a via on the wrong
# layer, some diagonal), so the stage stops if one is present.
proc detail_route_changed_nets {reports} {
    set ordered 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isWireOrdered]} {
            incr ordered
        }
    }
    if {$ordered > 0} {
        error "$ordered nets have wires rewritten by extraction"
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement
    detailed_route_trunks_held eco -droute_end_iter 10 -output_drc $reports/eco_route_drc.rpt \
        -save_guide_updates -verbose 1
    check_antennas -report_file $reports/eco_antenna.rpt
}

# DIODE REACH
# A new diode that legalization leaves further than this from its gate pin is taken out. At
# 20 um, the partition's leaf net clknet_4_13__leaf_rx_clk lost its diode (22.6 um away, beside
# full rows) in both antenna rounds of the route stage and in the ECO's round, and sign-off
# found it over the ratio on Metal4 (217.91 against 200 at the synchronizer u_buffer_write/
# u_reset/stage1). The diodes that lay across the tap SRAM from their gates are taken out by
# their own test (flow/polarization/eco_route.tcl).
set ::diode_reach 25.0

# ANTENNAS AFTER THE ECO
# One round of diodes on the nets still over the ratio, as in the route stages: every other cell
# is locked while the diodes are legalized. A level may give a script that runs before the
# legalization (the top's joins the diodes to the nearest fence). A diode that the legalizer
# puts further than the diode reach from the nearest gate on its net is taken out again, and its
# net stays over the ratio. The partition's fifth trial routed such a diode 190 um away across
# the tap SRAM, and a later run, which routed the diodes' nets again whole on new global routes,
# shorted one to VSS over the same SRAM, since those nets run from the pin channel to below the
# SRAM. Near diodes are joined by the detailed router alone, as in the route stage.
proc eco_antenna_round {reports {before_legalization {}}} {
    set block [ord::get_db_block]
    set violations [check_antennas -report_file $reports/eco_antenna_round1.rpt]
    if {$violations > 0} {
        remove_fillers
        snapshot_masters
        set placed {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                lappend placed $inst
            }
        }
        # On the top, after an ECO that leaves some global-route overflow, the incremental route
        # inside repair_antennas stopped with GRT-0232 (congestion too high) on two nets of the
        # stem. The round is then given up: its diodes are taken out again and the nets stay as
        # routed, for sign-off's antenna check to judge.
        set before [dict create]
        foreach inst [$block getInsts] {
            dict set before [$inst getName] 1
        }
        if {[catch {repair_antennas sg13g2_antennanp -iterations 1} message]} {
            set removed 0
            foreach inst [$block getInsts] {
                if {![dict exists $before [$inst getName]]} {
                    odb::dbInst_destroy $inst
                    incr removed
                }
            }
            puts "ECO antenna round given up ($message), $removed new diodes taken out"
            filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
            global_connect
            check_antennas -report_file $reports/eco_antenna.rpt
            return
        }
        move_diodes_to_gates $::diode_reach
        foreach inst $placed {
            $inst setPlacementStatus LOCKED
        }
        uplevel #0 $before_legalization
        detailed_placement
        foreach inst $placed {
            $inst setPlacementStatus PLACED
        }
        remove_far_diodes $::diode_reach
        filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
        global_connect
        detailed_route_trunks_held eco_antenna -droute_end_iter 10 \
            -output_drc $reports/eco_route_drc_round1.rpt -verbose 1
    }
    check_antennas -report_file $reports/eco_antenna.rpt
}

# DIODE DISTANCES
# The new diodes farther than the limit from the nearest gate pin on their net, the farthest
# first, each as its distance, net name, instance and that gate pin. The distance runs from the
# diode's origin to the centre of the gate pin's box: measured to the gate's instance origin,
# an SRAM's pin up to 780 um along its edge counted as near.
proc far_diodes {limit} {
    set far {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp" || [dict exists $::eco_masters [$inst getName]]} {
            continue
        }
        lassign [nearest_gate $inst] nearest gate
        if {$nearest ne "" && $nearest > $limit} {
            lappend far [list $nearest [[[$inst findITerm A] getNet] getName] $inst $gate]
        }
    }
    return [lsort -real -decreasing -index 0 $far]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The distance in um from a diode to the nearest gate pin on its net, and that pin.
proc nearest_gate {diode} {
    set net [[$diode findITerm A] getNet]
    lassign [$diode getLocation] x y
    set nearest ""
    set gate ""
    foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $diode || [$iterm isOutputSignal] || [[$other getMaster] getName] eq "sg13g2_antennanp"} {
            continue
        }
        lassign [pin_centre $iterm] px py
        set distance [expr {(abs($px - $x) + abs($py - $y)) / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set gate $iterm
        }
    }
    return [list $nearest $gate]
}

# DIODES TO THEIR GATES
# repair_antennas puts each diode at the origin of its gate's instance, which for an SRAM is
# its lower-left corner, up to 780 um from the pin, and the legalizer then finds it a site
# there. Each new diode over the limit from its gate goes to the gate pin before legalization:
# beside a standard cell's pin, or two rows outside the nearest edge of a block. It joins the
# group of the fence or channel that then holds it whole, so that legalization keeps it there.
proc move_diodes_to_gates {limit} {
    set block [ord::get_db_block]
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set moved 0
    foreach entry [far_diodes $limit] {
        lassign $entry distance net_name diode gate
        set width [[$diode getMaster] getWidth]
        lassign [pin_centre $gate] px py
        set cell [$gate getInst]
        if {[[$cell getMaster] isBlock]} {
            set box [$cell getBBox]
            set gap [expr {2 * $row_height}]
            set edges [list \
                [list [expr {$py - [$box yMin]}] $px [expr {[$box yMin] - $gap - $row_height}]] \
                [list [expr {[$box yMax] - $py}] $px [expr {[$box yMax] + $gap}]] \
                [list [expr {$px - [$box xMin]}] [expr {[$box xMin] - $gap - $width}] $py] \
                [list [expr {[$box xMax] - $px}] [expr {[$box xMax] + $gap}] $py]]
            lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
        } else {
            set x [expr {$px - $width / 2}]
            set y [lindex [$cell getLocation] 1]
        }
        $diode setLocation $x $y
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL" || [$diode getGroup] ne "NULL"} {
                continue
            }
            foreach boundary [$region getBoundaries] {
                if {$x >= [$boundary xMin] && $x + $width <= [$boundary xMax]
                    && $y >= [$boundary yMin] && $y + $row_height <= [$boundary yMax]} {
                    $group addInst $diode
                    break
                }
            }
        }
        incr moved
    }
    puts "Antenna: $moved new diodes over $limit um from their gate moved to it"
}

# FAR DIODES OUT
# A new diode that is still over the limit from its gate after legalization is taken out, and
# its net stays over the ratio.
proc remove_far_diodes {limit} {
    set far [far_diodes $limit]
    puts "Antenna: [llength $far] new diodes over $limit um from their nearest gate pin taken out"
    foreach entry [lrange $far 0 9] {
        puts [format "Antenna: diode %.1f um %s" [lindex $entry 0] [lindex $entry 1]]
    }
    foreach entry $far {
        set diode [lindex $entry 2]
        foreach iterm [$diode getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $diode
    }
}
