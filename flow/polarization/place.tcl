source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/polarization/channel_buffers.tcl
read_sdc constraints/xpic_polarization_func.sdc

# Both modes hold the scan controls constant, and repair leaves a constant net alone, so the
# enable of every scan flop would never be buffered. The controls are free for this stage.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PORT BUFFERS
# Every port drives or is driven by one buffer beside its pin, so the top sees the same load
# and drive on all copies of the partition.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
# The placer reads the global router's layer adjustments. Those kept for detailed routing
# made it inflate cells by 61% and pack the rest, so placement sees the platform's own.
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# The timing-driven placer buffers virtually with the wire values. With the fitted ones the
# partition came out 2,100 buffers larger and global routing overflowed Metal4 at the tap SRAM
# (502 against 14 with the platform's values for this step), so the placer alone keeps the
# platform's values.
source $::env(PLATFORM_DIR)/setRC.tcl
global_placement -timing_driven -routability_driven -density 0.60
source flow/common/routing.tcl

# CELLS AT THE SRAM PINS
# Every SRAM pin is on its lower edge, and no vertical layer crosses an SRAM. A tie cell holds
# only its pin, so the placer pushed some of them out of the dense band under the tap SRAM to
# beyond it, and cells that also serve the pin channel were put above the tap SRAM. The global
# router then ran their nets straight across it. Each such cell goes under its pin, two rows
# below the pin edge, and legalization spreads them along that row. The channel's registers
# already lie below the input buffer's pins.
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach sram [$block getInsts] {
    if {![[$sram getMaster] isBlock]} {
        continue
    }
    set edge [[$sram getBBox] yMin]
    set below [expr {$edge - [ord::microns_to_dbu [expr {2 * $row_height}]]}]
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match *_CLK [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach other [$net getITerms] {
            set cell [$other getInst]
            set master [$cell getMaster]
            if {[$master isBlock]} {
                continue
            }
            set tie [string match sg13g2_tie* [$master getName]]
            set beyond [expr {[lindex [$cell getLocation] 1] >= $edge && [$cell getGroup] eq "NULL"}]
            if {$tie || $beyond} {
                $cell setLocation [expr {[[$iterm getBBox] xMin] - [$master getWidth] / 2}] $below
            }
        }
    }
}

# CHANNEL EXITS
# Metal2 to Metal4 are closed over both SRAMs, so a net between the pin channel and the logic
# under the tap SRAM leaves the channel at one of its ends and turns back under the SRAM, where
# the placement estimate takes the straight line across it. Routed, such nets broke the slew
# limit by up to 1.6 ns and gave the partition's worst setup path. Each gets a buffer just
# beyond the tap SRAM's corner at the end that its route passes, which drives the pins on the
# far side from the driver.
proc pin_point {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set channel [lindex [[$block findRegion pin_channel] getBoundaries] 0]
foreach inst [$block getInsts] {
    if {[string match RM_IHPSG13_1P_* [[$inst getMaster] getName]]} {
        set tap [$inst getBBox]
    }
}
set exit_margin [ord::microns_to_dbu 12.0]
set exit_y [expr {[$tap yMin] - $exit_margin}]
set exit_xs [list [expr {[$tap xMin] - $exit_margin}] [expr {[$tap xMax] + $exit_margin}]]
set exit_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set exit_count 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 40} {
        continue
    }
    set driver {}
    set inside {}
    set outside {}
    set under 0
    foreach iterm [$net getITerms] {
        lassign [pin_point $iterm] x y
        set in_channel [expr {$y >= [$tap yMax] && $x >= [$channel xMin] && $x <= [$channel xMax]}]
        if {[$iterm isOutputSignal]} {
            set driver [list $iterm $x $y $in_channel]
        } elseif {$in_channel} {
            lappend inside [list $iterm $x $y]
        } else {
            lappend outside [list $iterm $x $y]
        }
        if {$y < [$tap yMin] + [ord::microns_to_dbu 1.0] && $x > [$tap xMin] && $x < [$tap xMax]} {
            set under 1
        }
    }
    if {$driver eq "" || !$under} {
        continue
    }
    lassign $driver driver_pin driver_x driver_y driver_in_channel
    set far [expr {$driver_in_channel ? $outside : $inside}]
    if {![llength $far]} {
        continue
    }
    set far_x [expr {[tcl::mathfunc::min {*}[lmap pin $far {lindex $pin 1}]] / 2 + [tcl::mathfunc::max {*}[lmap pin $far {lindex $pin 1}]] / 2}]
    set best {}
    foreach exit_x $exit_xs {
        set length [expr {abs($driver_x - $exit_x) + abs($exit_x - $far_x)}]
        if {$best eq "" || $length < [lindex $best 0]} {
            set best [list $length $exit_x]
        }
    }
    set exit_x [lindex $best 1]
    set name "channel_exit_$exit_count"
    set buffer [odb::dbInst_create $block $exit_buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    foreach pin $far {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    $buffer setLocation [expr {$exit_x - [$exit_buffer getWidth] / 2}] $exit_y
    $buffer setPlacementStatus PLACED
    incr exit_count
}
puts "PLACE channel exit buffers: $exit_count"

# ELECTRICAL REPAIR AND LEGALIZATION
# Repair stops at the limit itself, so it is given a margin of 20% on slew.
estimate_parasitics -placement
repair_design -slew_margin 20

# RESET TREES
# The reset pins of about 3,000 flops fan out from the synchronizers, and through the test-mode
# bypass from the reset ports, on buffers that electrical repair builds from sg13g2_buf_1 and
# sg13g2_buf_2. The router lengthens their nets round the SRAMs, and on global routes each such
# stage took 1.5 ns (recovery -2.53 ns, the bypass -4.45 ns), so every buffer between a flop's
# reset pin and its source is made an sg13g2_buf_8.
set reset_buffers [dict create]
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set net [$pin getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set cell [$driver getInst]
        if {![string match sg13g2_buf_* [[$cell getMaster] getName]] || [dict exists $reset_buffers [$cell getName]]} {
            break
        }
        dict set reset_buffers [$cell getName] [[$cell getMaster] getName]
        set net [[$cell findITerm A] getNet]
    }
}
set resized 0
dict for {name master} $reset_buffers {
    if {$master in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} {
        replace_cell [get_cells $name] sg13g2_buf_8
        incr resized
    }
}
puts "Reset tree buffers made sg13g2_buf_8: $resized of [dict size $reset_buffers]"
join_channel_buffers
detailed_placement

# SETUP REPAIR
# Placement buffers long nets but sizes nothing. Gates on failing paths are sized here, with
# the clocks still ideal. The rebuffering move is left out: it strung 25 buffers on a side
# path of the reference rescaler, which then became the worst path.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split"
join_channel_buffers
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
