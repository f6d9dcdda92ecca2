source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/polarization/channel_buffers.tcl
source flow/common/clock_tree.tcl
source flow/common/eco.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
# The changed nets are routed globally over the other nets' guides, with each layer's whole
# track capacity, as in the top's ECO (flow/top/eco.tcl), so that no net goes round the
# crowded channels.
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
}

set ::clock_tree_built 1
read_sdc constraints/xpic_polarization_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

start_eco
read_route_parasitics $::env(SPEF) $::env(CORNERS)

# NETS ROUND THE TAP SRAM
# A net with pins both above the tap SRAM and below it runs round one of its ends. Given new
# global routes by the ECO, two such nets were routed across the SRAM over its Metal4 supply
# pins and shorted to VSS, so they keep their routes: no buffer goes on them, and a cell on one
# that repair resizes goes back to its old size.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        set tap_top [[$inst getBBox] yMax]
    }
}
set kept {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set above 0
    set below 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set y [expr {[[$inst getMaster] isBlock] ? [[$iterm getBBox] yMin] : [lindex [$inst getLocation] 1]}]
        if {$y >= $tap_top} {
            set above 1
        } else {
            set below 1
        }
    }
    if {$above && $below} {
        lappend kept $net
    }
}
foreach net $kept {
    $net setDoNotTouch 1
}
puts "ECO: [llength $kept] nets round the tap SRAM kept as routed"

# ELECTRICAL AND TIMING REPAIR
# Setup repair only sizes cells, so that it changes no net's pins but its own. Pin swaps are
# left out: on the copied Booth digits the swap move stopped with ODB-0372 on a net round the
# tap SRAM that is held as routed.
# Hold is repaired to 0.1 ns, since the first trial lost 0.08 ns of hold between repair and the
# routed extraction (0.03 ns at repair, -0.051 ns routed, at an input buffer SRAM data pin).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -skip_last_gasp -setup_margin 0.02 -sequence "sizeup"
repair_timing -hold -hold_margin 0.1

set restored 0
foreach net $kept {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $::eco_masters $name] && [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $::eco_masters $name]]
            incr restored
        }
    }
}
puts "ECO: $restored resized cells on those nets went back"

# LEGALIZATION
# Buffers and hold delay cells that join the pin channel now move with the new cells.
set channel_group [[ord::get_db_block] findGroup pin_channel]
set members_before [$channel_group getInsts]
join_channel_buffers
set joined {}
foreach inst [$channel_group getInsts] {
    if {$inst ni $members_before} {
        lappend joined $inst
    }
}
legalize_changed_cells $joined

global_route_changed_nets $::env(REPORTS)
write_db $::env(OUTPUT)
