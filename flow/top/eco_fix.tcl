# LAST FIXES ON THE ROUTED TOP
# A third pass on the database of the ECO's second round, with the parasitics extracted from
# it. It changes only what that round left: delay cells on paths that miss setup, registers
# under the flat reference's hold, and gates still over the antenna ratio. In the top built on the partition with the SRAM read clock tuning,
# sign-off read -0.053 ns from u_config_decoder/header_q[3] into state_q[5], a path through
# three sg13g2_dlygate4sd3_1 cells of hold repair (0.69 to 0.73 ns each, one put in by the
# second round), and two nets over the antenna ratio: tracker_head_mode[15], whose diode the
# second round had taken out again since legalization put it 63.9 um from its gate, and a net
# of that round's hold repair.

# VIEWS
source flow/common/views.tcl
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner [regsub {_slow\.lib$} $::env(PARTITION_LIB) _$corner.lib]
}
read_db $::env(INPUT_DB)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/top/wire_values.tcl
source flow/common/clock_tree.tcl
source flow/common/eco.tcl
source flow/polarization/eco_repair.tcl
source flow/top/fences.tcl
source flow/top/antenna.tcl

# The ECO's global route gives each layer its whole track capacity (flow/top/eco.tcl).
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer 0
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

start_eco
read_route_parasitics $::env(SPEF) $::env(CORNERS)
# The constraints again on the routed parasitics, so that the ports' reference stands at the
# routed mean clock arrival, as in the ECO.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
report_eco_figures $::env(CORNERS)

proc through_slack {pin kind} {
    set path [lindex [find_timing_paths -path_delay $kind -through $pin -group_path_count 1] 0]
    return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

# DELAY CELLS ON PATHS THAT MISS SETUP
# Each delay cell of hold repair with under setup_limit of setup through it takes the next
# shorter delay cell, down to sg13g2_dlygate4sd1_1, while the worst hold through it stays at
# hold_margin or more (the ECO's hold margin), and at flat_margin or more with the
# configuration inputs seen 0.25 ns earlier, as the ECO's flat reference sees them (make
# flat-timing reads the partitions' registers into the inputs' reference; without this the
# first run of this pass gave state_q[5] +0.120 ns at the top alone and -0.041 ns flat). The
# cell whose hold would fall under either keeps its size. The worst setup goes first.
proc hold_with_flat_reference {pin} {
    set alone [through_slack $pin min]
    set_input_delay {*}$::core_outside -min -0.25 $::config_inputs
    set flat [through_slack $pin min]
    set_input_delay {*}$::core_outside -min 0.0 $::config_inputs
    return [list $alone $flat]
}

proc relieve_delay_cells {setup_limit hold_margin flat_margin} {
    set shorter [dict create \
        sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 \
        sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1]
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $shorter $master]} {
            continue
        }
        set setup [through_slack [get_pins [$inst getName]/X] max]
        if {$setup < $setup_limit} {
            lappend candidates [list $setup [$inst getName]]
        }
    }
    set changed 0
    foreach entry [lsort -real -index 0 $candidates] {
        set name [lindex $entry 1]
        set inst [[ord::get_db_block] findInst $name]
        set pin [get_pins $name/X]
        set setup [through_slack $pin max]
        if {$setup >= $setup_limit} {
            continue
        }
        set hold_before [hold_with_flat_reference $pin]
        set from [[$inst getMaster] getName]
        set master $from
        while {[dict exists $shorter $master]} {
            set next [dict get $shorter $master]
            replace_cell [get_cells $name] $next
            lassign [hold_with_flat_reference $pin] alone flat
            if {$alone < $hold_margin || $flat < $flat_margin} {
                replace_cell [get_cells $name] $master
                break
            }
            set master $next
        }
        if {$master ne $from} {
            set hold_after [hold_with_flat_reference $pin]
            puts [format "ECO fix: %s %s to %s, setup through it %.3f to %.3f ns, hold %.3f to %.3f ns (flat reference %.3f to %.3f ns)" \
                $name $from $master $setup [through_slack $pin max] [lindex $hold_before 0] \
                [lindex $hold_after 0] [lindex $hold_before 1] [lindex $hold_after 1]]
            incr changed
        } else {
            puts [format "ECO fix: %s keeps %s, setup through it %.3f ns, hold %.3f ns (flat reference %.3f ns)" \
                $name $from $setup {*}$hold_before]
        }
    }
    puts "ECO fix: [llength $candidates] delay cells with under $setup_limit ns of setup through them, $changed made shorter"
    return $changed
}
relieve_delay_cells 0.05 0.1 0.05
report_eco_figures $::env(CORNERS)

# FLAT REFERENCE AT THE CONFIGURATION INPUTS
# The ECO gives a register that the configuration inputs reach with under 0.1 ns of hold, at
# the flat reference, a delay cell before its D pin only where 0.5 ns of setup stays, and left
# u_config_decoder/s_axis_tready (ECO: hold 0.004 ns, setup 0.235 ns), which make flat-timing
# read at -0.014 ns. Here each register still under flat_goal of hold at the flat reference
# takes, before its D pin, the first of sg13g2_buf_1 and the delay cells that brings it to the
# goal, or the longest that keeps setup_keep of setup; with none, the register is listed.
proc flat_reference_cells {flat_goal setup_keep} {
    set block [ord::get_db_block]
    set_input_delay {*}$::core_outside -min -0.25 $::config_inputs
    set registers {}
    foreach path [find_timing_paths -path_delay min -from $::config_inputs -slack_max $flat_goal \
                      -group_path_count 100 -endpoint_path_count 1] {
        set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
        if {$iterm ne "NULL" && $iterm ne "" && [[[$iterm getInst] getMaster] isSequential]
            && $iterm ni $registers} {
            lappend registers $iterm
        }
    }
    set index 0
    foreach iterm $registers {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins $name]
        set hold [through_slack $pin min]
        set setup [through_slack $pin max]
        while {[$block findInst eco_fix_hold_$index] ne "NULL"} {
            incr index
        }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_fix_hold_$index]
        set net [odb::dbNet_create $block eco_fix_hold_net_$index]
        [$cell findITerm VDD] connect [$block findNet VDD]
        [$cell findITerm VSS] connect [$block findNet VSS]
        set upper [$iterm getNet]
        $iterm disconnect
        [$cell findITerm A] connect $upper
        [$cell findITerm X] connect $net
        $iterm connect $net
        $cell setLocation {*}[[$iterm getInst] getLocation]
        $cell setPlacementStatus PLACED
        set chosen ""
        foreach master {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
            $cell swapMaster [[ord::get_db] findMaster $master]
            if {[through_slack $pin max] < $setup_keep} {
                break
            }
            set chosen $master
            if {[through_slack $pin min] >= $flat_goal} {
                break
            }
        }
        if {$chosen eq ""} {
            $iterm disconnect
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
            $iterm connect $upper
            puts [format "ECO fix: %s left, flat hold %.3f ns, setup %.3f ns" $name $hold $setup]
            continue
        }
        $cell swapMaster [[ord::get_db] findMaster $chosen]
        puts [format "ECO fix: %s behind eco_fix_hold_%d (%s), flat hold %.3f to %.3f ns, setup %.3f to %.3f ns" \
            $name $index $chosen $hold [through_slack $pin min] $setup [through_slack $pin max]]
    }
    set_input_delay {*}$::core_outside -min 0.0 $::config_inputs
}
flat_reference_cells 0.05 0.05
# The new nets are estimated and the routed parasitics read again.
read_route_parasitics $::env(SPEF) $::env(CORNERS)
report_eco_figures $::env(CORNERS)

# LEGALIZATION AND ROUTING
# A shorter delay cell may be narrower, and the new cells join the fence they stand in; only
# the changed and new cells move.
join_fences
legalize_changed_cells {}
global_route_changed_nets $::env(REPORT_DIR)
keep_trunk_rule
detail_route_changed_nets $::env(REPORT_DIR)

# ANTENNAS
# The top's antenna round (flow/top/antenna.tcl) puts a diode beside each gate still over the
# ratio, locks every other cell while it legalizes them, and takes out a diode that lands over
# 20 um from its gate. In the second round the diode of tracker_head_mode[15] went 63.9 um
# away, since the fence's search takes only free sites and the rows by that gate were full, and
# it was taken out. Put there all the same, it joined the net by another branch, and the net
# stayed over the ratio: its Metal3 run of 274 um from u_polarization3's pin into the gate is
# what counts. So this pass runs the top's round once as it is, and then, for a net still over
# the ratio, puts the diode under the net's longest wire segment, where the router joins it to
# that wire, with the cells within 10 um of it free in the legalization to make room.
proc longest_wire_segment {net} {
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set best {0 0 0}
    set previous ""
    set layer ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
            || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $layer in {Metal2 Metal3 Metal4 Metal5}} {
                lassign $previous x0 y0
                lassign $point x1 y1
                set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
                if {$length > [lindex $best 0]} {
                    set best [list $length [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
                }
            }
            set previous $point
        }
    }
    return $best
}

# The row nearest to a point that covers it and lies clear of every block.
proc row_clear_of_blocks {x y width} {
    set block [ord::get_db_block]
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set clear 1
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            set outline [$inst getBBox]
            if {[$box yMax] > [$outline yMin] && [$box yMin] < [$outline yMax]
                && $x + $width > [$outline xMin] && $x < [$outline xMax]} {
                set clear 0
                break
            }
        }
        if {!$clear} {
            continue
        }
        set off [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off [$box yMin]]
        }
    }
    return [lindex $best 1]
}

proc diodes_under_wires {limit} {
    set moved 0
    foreach entry [far_diodes $limit] {
        lassign $entry distance net_name diode gate
        lassign [longest_wire_segment [[$diode findITerm A] getNet]] length x y
        if {$length == 0} {
            continue
        }
        set row_y [row_clear_of_blocks $x $y [[$diode getMaster] getWidth]]
        if {$row_y eq ""} {
            continue
        }
        $diode setLocation $x $row_y
        join_fence_at $diode
        puts [format "ECO fix: %s under the %.1f um wire segment of %s" [$diode getName] \
            [expr {$length / double([[ord::get_db_tech] getDbUnitsPerMicron])}] $net_name]
        incr moved
    }
    puts "Antenna: $moved new diodes under their net's longest wire"
}

rename detailed_placement locked_detailed_placement
proc free_beside_diodes_placement {args} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu 10.0]
    set freed {}
    foreach diode [$block getInsts] {
        if {[[$diode getMaster] getName] ne "sg13g2_antennanp" || [dict exists $::eco_masters [$diode getName]]} {
            continue
        }
        lassign [$diode getLocation] x y
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] ne "LOCKED" || ![[$inst getMaster] isCore]} {
                continue
            }
            lassign [$inst getLocation] ix iy
            if {abs($ix - $x) <= $reach && abs($iy - $y) <= $reach} {
                $inst setPlacementStatus PLACED
                lappend freed $inst
            }
        }
    }
    puts "ECO fix: [llength $freed] cells beside the new diodes free in their legalization"
    keep_in_fences
    locked_detailed_placement {*}$args
    foreach inst $freed {
        $inst setPlacementStatus LOCKED
    }
}

# First round: the top's own.
proc detailed_placement {args} {
    locked_detailed_placement {*}$args
}
top_antenna_round $::env(REPORT_DIR)

# Second round: diodes under the wires, none taken out for its distance from the gate.
rename move_diodes_to_gates move_diodes_beside_gates
proc move_diodes_to_gates {limit} {
    diodes_under_wires $limit
}
proc detailed_placement {args} {
    free_beside_diodes_placement {*}$args
}
rename remove_far_diodes remove_far_diodes_at
proc remove_far_diodes {limit} {
    puts "Antenna: diodes under the wires stay wherever legalization puts them"
}
top_antenna_round $::env(REPORT_DIR)
report_eco_figures $::env(CORNERS)

# TRUNKS BESIDE THE NEW WIRES
# The detailed router holds the trunks and can leave a new net too close to one: the second run
# of this pass left eco_fix_hold_net_0 beside the Metal2 of the trunk core_clk_delay_0_net
# (Metal2 spacing at 1397.76, 647.43 um), and sign-off's routing and drc failed on it. Each
# trunk named in a violation of this pass's last routing loses its wire, so that the trunk
# session after the pass routes it alone round the new wires, as the ECO does with a trunk in
# a short.
proc release_trunks_in_violations {report} {
    set block [ord::get_db_block]
    if {![file exists $report]} {
        error "ECO fix: no routing report $report"
    }
    set trunks [lmap net [clock_trunk_nets] {$net getName}]
    set released {}
    set handle [open $report]
    while {[gets $handle line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        foreach source [regexp -all -inline {net:\S+} $sources] {
            set net [find_by_report_name $block Net [string range $source 4 end]]
            if {$net eq "NULL"} {
                error "ECO fix: a violation names $source, which is no net of the top"
            }
            if {[$net getName] in $trunks && [$net getName] ni $released && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                lappend released [$net getName]
            }
        }
    }
    close $handle
    puts "ECO fix: [llength $released] trunks in violations of the last routing lose their wires: $released"
}
release_trunks_in_violations $::env(REPORT_DIR)/eco_route_drc.rpt
write_db $::env(OUTPUT_DB)
