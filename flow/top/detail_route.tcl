source flow/common/views.tcl
read_db $::env(INPUT_DB)
source flow/common/routing.tcl
source flow/top/wire_values.tcl
source flow/common/diode_names.tcl
compact_diode_names

# DETAILED ROUTE
# The router stops after its sixth round. In the first run the count of violations went from
# 8,872 to 1,726 and 1,630 in the first three rounds and to none in the sixth.
# The clock trunks, routed alone on Metal4 and Metal5 by the session before this one, are held
# while the rest is routed (flow/common/trunks.tcl), here and in the antenna rounds.
source flow/common/trunks.tcl
detailed_route_trunks_held route -droute_end_iter 6 \
    -output_drc $::env(REPORT_DIR)/detail_route_drc.rpt -save_guide_updates -verbose 1

# ANTENNAS AFTER ROUTING
# One round of diodes, as in the partition: every other cell is locked while the diodes are
# legalized, and the diodes join the fence they stand in. The first route's round stopped in
# legalization (DPL-0036), cause not found; should legalization fail again, the diodes are
# taken out and the round is reported as skipped. The second route left 45 nets over the
# ratio without a round.
source flow/top/fences.tcl
set block [ord::get_db_block]
set violations [check_antennas -report_file $::env(REPORT_DIR)/antenna_round1.rpt]
if {$violations > 0} {
    remove_fillers
    set placed {}
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
        }
    }
    # repair_antennas legalizes its diodes itself, and that can stop with DPL-0036 too: on the
    # build whose partition had its clock port buffers from the tree stage, ANTENNA_31 found no
    # site. Such a
    # round is skipped in the same way.
    set legal [expr {![catch {repair_antennas sg13g2_antennanp -iterations 1} message]}]
    set diodes {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend diodes $inst
        }
    }
    foreach inst $placed {
        $inst setPlacementStatus LOCKED
    }
    if {$legal} {
        join_fences
        set legal [expr {![catch {detailed_placement} message]}]
    }
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    if {!$legal} {
        puts "Antenna round skipped: legalization of [llength $diodes] diodes failed ($message); they are taken out"
        foreach inst $diodes {
            odb::dbInst_destroy $inst
        }
    } else {
        puts "Antenna round: [llength $diodes] diodes legalized"
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    detailed_route_trunks_held antenna1 -droute_end_iter 10 \
        -output_drc $::env(REPORT_DIR)/detail_route_drc_round1.rpt -verbose 1
}
check_antennas -report_file $::env(REPORT_DIR)/antenna.rpt

write_db $::env(OUTPUT_DB)
