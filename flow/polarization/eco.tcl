source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/polarization/channel_buffers.tcl
source flow/common/clock_tree.tcl
source flow/common/clock_ports.tcl
source flow/common/eco.tcl
source flow/polarization/eco_repair.tcl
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

block_sram_routing
start_eco
read_route_parasitics $::env(SPEF) $::env(CORNERS)

# CLOCK PORT BUFFERS
# The tree's root buffers stand at the middle of their sinks, so each clock port drove a long
# wire with the specified port driver (sg13g2_buf_2): in the build of fba09ef, make level-slew
# read rx_clk at 0.390 ns at the pin and 0.393 ns at clkbuf_0_rx_clk/A, and the input buffer
# SRAM's write clock branch on the same net at 0.382 to 0.387 ns, over the constraints' 0.35 ns
# clock-path limit. Each port now drives one sg13g2_buf_16 beside its pin (flow/common/clock_tree.tcl),
# which takes every load of the port's net. Added here rather than in the tree stage, the
# buffer delays every sink of its clock alike and leaves the routed tree as it was. The new
# nets are trunks and keep the double rule. The constraints are read again, so that the port
# budgets count from the registers' new mean arrival, and the parasitics with them.
foreach port {core_clk rx_clk} {
    lappend ::eco_trunks [[buffer_clock_port $port sg13g2_buf_16] getName]
}
read_sdc constraints/xpic_polarization_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
read_route_parasitics $::env(SPEF) $::env(CORNERS)

# SRAM READ CLOCKS
# Each SRAM's read clock is set back into its window ahead of its capture registers (R10) before
# the repair, so that hold on its inputs is repaired with the clock that it will have. The edit
# leaves the estimator with nets it has not seen, and the next repair command then stopped with
# EST-0104 (inconsistent parasitics state), so the parasitics are estimated and read again.
report_sram_read_offsets before
balance_sram_read_clocks

# PARTNER OUTPUT CLOCKS
# The combiner's partner_out_i and partner_out_q registers stand at the pin edge, on leaves that
# the tree made 0.23 ns earlier than the accumulator's, and the path into them from the round
# and saturate missed setup by 0.06 to 0.11 ns after the ECO, with sizing alone and with
# rebuffering too. On each leaf their clock pins go behind an sg13g2_buf_1 of their own (about
# 0.15 ns at the slow corner). The top's exchange takes that delay on its path into the
# rescale registers.
proc delay_partner_out_clocks {} {
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {^u_canceller/partner_out_[iq]\\?\[} [$inst getName]] && [[$inst getMaster] isSequential]} {
            set pin [$inst findITerm CLK]
            dict lappend leaves [[$pin getNet] getName] $pin
        }
    }
    set index 0
    dict for {name pins} $leaves {
        set x 0
        set y 0
        foreach pin $pins {
            lassign [[$pin getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_partner_clock_$index]
        set net [odb::dbNet_create $block eco_partner_clock_net_$index]
        $net setSigType CLOCK
        [$stage findITerm A] connect [$block findNet $name]
        [$stage findITerm X] connect $net
        foreach pin $pins {
            $pin disconnect
            $pin connect $net
        }
        $stage setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
        $stage setPlacementStatus PLACED
        incr index
    }
    puts "ECO: partner_out clock pins of $index leaves behind their own buffer"
}
delay_partner_out_clocks

read_route_parasitics $::env(SPEF) $::env(CORNERS)
report_sram_read_offsets after

# CLOCK LEAVES OVER THE TRANSITION LIMIT
# The tree's sg13g2_buf_8 can spread a leaf's sinks over 100 um: in the first build with it the
# read side's memory_address registers saw 175 ps at the typical corner, against 150 ps, and
# 240 ps at the slow corner. A leaf buffer whose registers see more than 0.19 ns at the slow
# corner becomes an sg13g2_buf_16. Where its registers stand over 60 um from it, a new
# sg13g2_buf_16 at their centre drives them instead, on a net of their own. The memory_address
# registers lie above the tap SRAM and their leaf buffer below it, and the SRAM blocks the
# upright layers, so their net goes round the SRAM's end: about 900 um of wire for 140 um of
# span. Sized to sg13g2_buf_16, the leaf of 726a8d4 still gave them 217 ps at the typical
# corner.
set strong_leaves {}
set leaf_repeaters 0
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8"] {
    set inst [sta::sta_to_db_inst $cell]
    set db_net [[$inst findITerm X] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
        continue
    }
    set registers {}
    set worst 0.0
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        if {[[[$iterm getInst] getMaster] isSequential]} {
            lappend registers $iterm
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {[llength $registers] == 0} {
        continue
    }
    if {$worst <= 0.19} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $registers {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $registers]}]
    set y [expr {$y / [llength $registers]}]
    lassign [$inst getLocation] bx by
    if {[ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $by)}]] > 60.0} {
        set block [ord::get_db_block]
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_leaf_repeater_$leaf_repeaters]
        set net [odb::dbNet_create $block eco_leaf_repeater_net_$leaf_repeaters]
        $net setSigType CLOCK
        [$repeater findITerm A] connect $db_net
        [$repeater findITerm X] connect $net
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $net
        }
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        puts [format "ECO: %d registers of %s at %.3f ns behind eco_leaf_repeater_%d, %.1f um from the leaf buffer" \
            [llength $registers] [$inst getName] $worst $leaf_repeaters [ord::dbu_to_microns [expr {abs($x - $bx) + abs($y - $by)}]]]
        incr leaf_repeaters
    } else {
        replace_cell $cell sg13g2_buf_16
        lappend strong_leaves [get_full_name $cell]
    }
}
puts "ECO: [llength $strong_leaves] leaf buffers over 0.19 ns at their registers sized to sg13g2_buf_16, $leaf_repeaters given a repeater at their registers"
read_route_parasitics $::env(SPEF) $::env(CORNERS)

# CLOCK NETS OVER THE CLOCK-PATH LIMIT
# Above the leaves, a tree buffer can drive a long net too: in the build of fba09ef
# clkbuf_1_1_0_rx_clk (sg13g2_buf_8) gave the input buffer SRAM's write clock branch and leaf
# 0.382 and 0.387 ns at the slow corner, 110 to 175 um north of it, against the constraints'
# 0.35 ns clock-path limit. The loads of an sg13g2_buf_8 of the tree that see more than
# 0.30 ns move behind a new sg13g2_buf_16 at their centre, on a net of their own, so the delay
# they gain is the same for each. Sized to sg13g2_buf_16 in place instead, that buffer found no
# room and legalization took it 108 um away, where its routed output shorted a neighbour's pin
# on Metal2.
set tree_repeaters 0
foreach cell [get_cells -hierarchical -filter "ref_name == sg13g2_buf_8"] {
    set inst [sta::sta_to_db_inst $cell]
    set db_net [[$inst findITerm X] getNet]
    if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} {
        continue
    }
    set far {}
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[get_property $pin slew_max] > 0.30} {
            lappend far [sta::sta_to_db_pin $pin]
        }
    }
    if {[llength $far] == 0} {
        continue
    }
    set x 0
    set y 0
    foreach iterm $far {
        lassign [[$iterm getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set x [expr {$x / [llength $far]}]
    set y [expr {$y / [llength $far]}]
    set block [ord::get_db_block]
    set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] eco_tree_repeater_$tree_repeaters]
    set repeated [odb::dbNet_create $block eco_tree_repeater_net_$tree_repeaters]
    $repeated setSigType CLOCK
    [$repeater findITerm A] connect $db_net
    [$repeater findITerm X] connect $repeated
    set names {}
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $repeated
        lappend names [[$iterm getInst] getName]
    }
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    # It joins the fence it stands in: the first build left it out of the pin channel, where
    # its loads stand, and legalization took it 138 um south, across the tap SRAM from them.
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                [lindex [$region getGroups] 0] addInst $repeater
            }
        }
    }
    # Its loads are tree buffers, so the new net is a trunk and takes the double rule.
    if {[$repeated getName] in [lmap trunk [clock_trunk_nets] {$trunk getName}]} {
        lappend ::eco_trunks [$repeated getName]
    }
    puts "ECO: [join $names {, }] of [$db_net getName] over 0.30 ns behind eco_tree_repeater_$tree_repeaters"
    incr tree_repeaters
}
puts "ECO: $tree_repeaters tree nets over 0.30 ns at some loads given a repeater at those loads"
read_route_parasitics $::env(SPEF) $::env(CORNERS)

# SRAM READ CLOCK LEAVES
# With the tree's edits in, each SRAM's leaf and stage are chosen on the arrivals that they set
# (flow/polarization/eco_repair.tcl), and the parasitics are read again for the repair.
tune_sram_read_clocks
read_route_parasitics $::env(SPEF) $::env(CORNERS)
report_sram_read_offsets tuned

# ELECTRICAL AND TIMING REPAIR
# Setup repair only sizes cells, so that it changes no net's pins but its own. Pin swaps are
# left out: on the copied Booth digits the swap move stopped with ODB-0372.
# Setup is repaired to 0.1 ns: the repaired RTL's partition read +0.020 ns here and -0.052 ns at
# sign-off (acc_rows_q to partner_out_q), with the 0.02 ns margin of the builds before it.
# Hold is repaired to 0.1 ns, since the first trial lost 0.08 ns of hold between repair and the
# routed extraction (0.03 ns at repair, -0.051 ns routed, at an input buffer SRAM data pin).
# Nets round the tap SRAM were held as routed while the ECO's router could cross the SRAM, and
# the last build's slew and setup misses were on such nets. The blockages over the SRAMs now
# keep the new routes off them, so every net may change.
record_slew_drivers
repair_design -slew_margin 10 -cap_margin 10
repair_remaining_slew
repair_timing -setup -skip_last_gasp -setup_margin 0.1 -sequence "sizeup"
repair_timing -hold -hold_margin 0.1
report_check_types -max_slew -max_capacitance -violators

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
buffer_restored_slew_drivers
# A slew buffer made here at a channel flop's output joins the channel too. Left out, the
# legalization took the buffer of u_buffer_read/capture[12] out of the channel, 146 um away
# from its flop, and the partition failed sign-off on that net's slew (1.086 ns).
set members_before [$channel_group getInsts]
join_channel_buffers
foreach inst [$channel_group getInsts] {
    if {$inst ni $members_before} {
        lappend joined $inst
    }
}
legalize_changed_cells $joined

# SIZED CLOCK BUFFERS
# The legalization sends back a resized cell that moves over 10 um, which suits the dense
# canceller's logic but not a tree buffer: in the build of 42cf9e7 the leaf of
# u_buffer_read/memory_address went back to sg13g2_buf_8 and its 9 registers saw 183 ps at the
# typical corner. A sized tree buffer that went back is sized again and legalized wherever the
# placer puts it, since its net is routed anew in any case.
set block [ord::get_db_block]
set resized_again {}
set moved_from [dict create]
foreach name $strong_leaves {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} {
        lassign [$inst getLocation] x y
        dict set moved_from $name [list $x $y]
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
        lappend resized_again $inst
    }
}
if {[llength $resized_again] > 0} {
    legalize_unlocked [concat $joined $resized_again]
    check_placement -verbose
}
foreach inst $resized_again {
    lassign [dict get $moved_from [$inst getName]] x0 y0
    lassign [$inst getLocation] x1 y1
    puts [format "ECO: %s sized to sg13g2_buf_16 again, moved %.1f um" [$inst getName] \
              [expr {[ord::dbu_to_microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]}]]
}
puts "ECO: [llength $resized_again] of [llength $strong_leaves] sized clock buffers sized again after legalization"

global_route_changed_nets $::env(REPORTS)
keep_trunk_rule
write_db $::env(OUTPUT)
