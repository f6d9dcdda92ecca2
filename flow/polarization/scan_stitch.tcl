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
