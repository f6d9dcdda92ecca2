source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/routing.tcl
source flow/common/diode_names.tcl
compact_diode_names

# DETAILED ROUTE
# The clock trunks, routed alone on Metal4 and Metal5 by the session before this one, are held
# while the rest is routed (flow/common/trunks.tcl), here and in the antenna rounds.
# The router stops after its tenth round. In the first run the count stood at 149 from the
# ninth round to the fourteenth, on shorts against the tap SRAM's supply pins, which the
# blockages of the global route now keep clear. The rounds after the fifth take a few minutes.
source flow/common/trunks.tcl
detailed_route_trunks_held route -droute_end_iter 10 \
    -output_drc $::env(REPORTS)/detail_route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS AFTER ROUTING
# Up to two rounds: each remaining violation gets a diode, and the router runs again on the
# changed nets. Every other cell is locked while the diodes are legalized: in the second route
# the placer moved cells beside them (710 um in all), and three rounds of routing then ended at
# 70 markers where the router had left 2. repair_antennas puts a diode at its gate instance's
# origin, which for an SRAM is up to 780 um from the pin, so each far diode is first moved to
# its gate pin (flow/common/eco.tcl), and one still further away after legalization than the
# diode reach set there is taken out. The release build's single round left 6 nets over the
# ratio, each at an SRAM pin.
source flow/common/eco.tcl
set block [ord::get_db_block]
foreach round {1 2} {
    set violations [check_antennas -report_file $::env(REPORTS)/antenna_round$round.rpt]
    if {$violations == 0} {
        break
    }
    remove_fillers
    snapshot_masters
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    repair_antennas sg13g2_antennanp -iterations 1
    move_diodes_to_gates $::diode_reach
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    remove_far_diodes $::diode_reach
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route_trunks_held antenna$round -droute_end_iter 10 \
        -output_drc $::env(REPORTS)/detail_route_drc_round$round.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS)/antenna.rpt

write_db $::env(OUTPUT)
