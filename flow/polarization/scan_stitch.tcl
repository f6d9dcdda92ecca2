source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/polarization/channel_buffers.tcl
read_sdc constraints/xpic_polarization_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

set block [ord::get_db_block]

# The port at the root of a clock pin's net, through clock gates and buffers.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$driver findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
}

# The net that a port reaches through its port buffer, if it has one.
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm X] getNet]
        }
    }
    return $net
}

# SCAN FLOPS BY CLOCK DOMAIN
# Chain 0 holds the core_clk flops and chain 1 the rx_clk flops, as the ports are specified.
set chain_ports {core_clk 0 rx_clk 1}
set flops {core_clk {} rx_clk {}}
set follower [dict create]
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $chain_ports $root]} {
        error "[$inst getName] is clocked from '$root', which has no chain"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst $x $y]

    # A synchronizer's first stage is always followed in the chain by its second stage,
    # so that no chain ends on it and its output reaches nothing new.
    if {[string match *stage1* [$inst getName]]} {
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "D"} {
                dict set follower $inst [$load getInst]
            }
        }
    }
}
set followers [dict values $follower]

# ORDER BY LOCATION
# Each chain runs north through the west half in bands, serpentine, and back south through
# the east half, so that both of its ends lie near the scan pins on the spine edge.
set band [ord::microns_to_dbu 15.12]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set report [open $::env(REPORT) w]
dict for {root members} $flops {
    set west {}
    set east {}
    foreach member $members {
        lassign $member inst x y
        if {$inst in $followers} {
            continue
        }
        set row [expr {$y / $band}]
        if {$x < $middle} {
            lappend west [list $inst [expr {$row % 2 ? -$x : $x}] $row]
        } else {
            lappend east [list $inst [expr {$row % 2 ? $x : -$x}] [expr {-$row}]]
        }
    }
    set order {}
    foreach half [list $west $east] {
        foreach member [lsort -integer -index 2 [lsort -integer -index 1 $half]] {
            set inst [lindex $member 0]
            lappend order $inst
            if {[dict exists $follower $inst]} {
                lappend order [dict get $follower $inst]
            }
        }
    }

    # STITCH
    set chain [dict get $chain_ports $root]
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
    }

    # The RTL ties the scan output low. Its port buffer, or the port itself, now takes the
    # chain's last flop instead, and the tie cell goes.
    set scan_out [$block findBTerm scan_out\[$chain\]]
    set sink $scan_out
    foreach iterm [[$scan_out getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            set sink [[$iterm getInst] findITerm A]
        }
    }
    set tie_net [$sink getNet]
    $sink disconnect
    $sink connect $previous
    if {[llength [$tie_net getITerms]] + [llength [$tie_net getBTerms]] <= 1} {
        foreach iterm [$tie_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
    }

    puts $report "chain $chain $root [llength $order] flops, first [[lindex $order 0] getName],\
        last [[lindex $order end] getName]"
}
close $report

# PORT BUFFERS
# After the stitch a scan port can reach its flops with no port buffer between, or share its
# buffer with the chain's functional loads (the release build's electrical check named
# scan_in[1] and scan_out[0]). Each scan port whose net holds anything but one buffer gets its
# own sg13g2_buf_2 beside its pin: an input's buffer drives all its loads, and an output's
# buffer drives the port alone, from the chain's last flop.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set die [$block getDieArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]] && ![string match scan_out* [$bterm getName]]} {
        continue
    }
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [string match sg13g2_buf_* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
        continue
    }
    set name port_buffer_[string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm $iterms {
            $iterm disconnect
            $iterm connect $new_net
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
    } else {
        $bterm disconnect
        $bterm connect $new_net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $new_net
    }
    [$buffer findITerm VDD] connect [$block findNet VDD]
    [$buffer findITerm VSS] connect [$block findNet VSS]
    set pin [$bterm getBBox]
    set px [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set py [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [ord::microns_to_dbu 5.0]
    set edges [list \
        [list [expr {$py - [$die yMin]}] $px [expr {[$pin yMax] + $gap}]] \
        [list [expr {[$die yMax] - $py}] $px [expr {[$pin yMin] - $gap - [$buffer_master getHeight]}]] \
        [list [expr {$px - [$die xMin]}] [expr {[$pin xMax] + $gap}] $py] \
        [list [expr {[$die xMax] - $px}] [expr {[$pin xMin] - $gap - [$buffer_master getWidth]}] $py]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] - x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "Scan port [$bterm getName]: buffer $name"
    incr port_buffers
}
puts "Scan ports buffered after the stitch: $port_buffers"

# REPAIR AND LEGALIZATION
# The chain's new nets and its longest hop, to the scan output, may need buffers, and every
# flop output now also drives the next flop's scan input, which slows the paths it starts.
estimate_parasitics -placement
repair_design -slew_margin 20
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split"
join_channel_buffers
detailed_placement
check_placement

write_db $::env(OUTPUT)
