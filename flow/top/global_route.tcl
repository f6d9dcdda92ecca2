# VIEWS
source flow/common/views.tcl
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner [regsub {_slow\.lib$} $::env(PARTITION_LIB) _$corner.lib]
}
read_db $::env(INPUT_DB)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/top/wire_values.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# ANTENNA CELLS AT THE PARTITIONS
# The partitions' abstract has no antenna values, so a long net into a partition input, or out
# of a partition output to a gate of the top, can break the rule in the GDS while the router's
# own check passes. A diode goes beside each partition input pin and beside each gate that a
# partition output drives.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
    upvar diodes diodes diode_master diode_master block block
    set inst [odb::dbInst_create $block $diode_master partition_antenna_$diodes]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr diodes
    return $inst
}
# The diode of an input stands on the nearest row outside the partition's edge that holds the
# pin, level with the pin. Put on the pin itself, inside the partition, off the rows, it joined
# the nearest fence (flow/top/fences.tcl) and was legalized there: in the top of 600d887, 300
# of the 452 input diodes stood over 20 um from their pin, and that of u_polarization3's
# rx_tdata[30] 125 um, joined to the net only through Metal5, so that the strict antenna deck
# counted no diode for the partition's input buffer behind the pin.
proc diode_beside_pin {inst iterm} {
    upvar diode_master diode_master block block
    set part [$inst getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [$diode_master getWidth]
    set edges [list \
        [list [expr {$y - [$part yMin]}] $x [$part yMin]] \
        [list [expr {[$part yMax] - $y}] $x [$part yMax]] \
        [list [expr {$x - [$part xMin]}] [expr {[$part xMin] - $width}] $y] \
        [list [expr {[$part xMax] - $x}] [$part xMax] $y]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] gap x y
    # The row nearest to that point that covers it and lies clear of the partition.
    set best {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} continue
        if {[$box yMax] > [$part yMin] && [$box yMin] < [$part yMax] &&
            $x + $width > [$part xMin] && $x < [$part xMax]} continue
        set off [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $off < [lindex $best 0]} {
            set best [list $off [$box yMin]]
        }
    }
    if {$best eq ""} {
        error "no row beside [$inst getName]/[[$iterm getMTerm] getName]"
    }
    return [list $x [lindex $best 1]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "xpic_polarization"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            lassign [diode_beside_pin $inst $iterm] x y
            add_diode $net $x $y
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
puts "GRT $diodes antenna cells beside the partitions"

# DRIVERS OF PARTITION INPUTS
# Each single sg13g2_buf_1 or sg13g2_buf_2 that drives a partition input becomes an
# sg13g2_buf_4 here, while the legalizer may still move it. Sized only in the ECO, 39 of them
# went back, since legalization would have moved them over 10 um, and config_data[7] of
# u_polarization3 kept 1.558 ns of slew from a register bank sg13g2_buf_1.
set partition_drivers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "xpic_polarization"} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
        foreach driver [$net getITerms] {
            set cell [$driver getInst]
            if {[$driver isOutputSignal] && [regexp {^sg13g2_buf_[12]$} [[$cell getMaster] getName]]} {
                replace_cell [get_cells [$cell getName]] sg13g2_buf_4
                incr partition_drivers
            }
        }
    }
}
puts "GRT $partition_drivers drivers of partition inputs sized to sg13g2_buf_4"

# The diodes and the sized drivers join the fence nearest to them, as the tree and repair
# buffers did.
source flow/top/fences.tcl
join_fences
global_connect
detailed_placement

# The nets over the slew or capacitance limit on their global routes are repaired in this
# stage (flow/common/global_route.tcl), and the new cells join the nearest fence. The release
# build's routed top had 80 slow slew pins, 54 of them in the register bank and at the
# partitions' config_data pins.
set ::repair_violating_nets join_fences

# After the repair every net is routed again from the start. The incremental router stopped
# with GRT-0232 on the top built on the partition of 0bc6cd2, whose first global route left
# 35 overflowing edges: it allows no overflow, whatever -allow_congestion says, and the error
# came from the legalizer's update, out of reach of a catch.
set ::repair_full_reroute 1
set reports $::env(REPORT_DIR)
source flow/common/global_route.tcl

write_db $::env(OUTPUT_DB)
