# Clock tree procedures shared by both levels.

# SRAM CLOCK PINS
# Each SRAM port gets a branch of its own with the registers that capture its read data, or,
# on a port that only writes, with the registers that launch its address and data (R10 of the
# design review: same branch, no later than its capture flops). A write port that only joined
# the leaf of most of its launch registers missed hold by 0.115 ns at the fast corner after
# routing, and the hold repair of its inputs put delay cells on them that broke the slew limit
# (up to 2.49 ns on the input buffer SRAM's address). The pins
# are taken off their nets before the tree is built, so that the builder puts no SRAM on a
# macro tree of its own.
proc sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set name [[$iterm getMTerm] getName]
            if {[regexp {^([AB])_CLK$} $name -> port] && [$iterm getNet] ne "NULL"} {
                lappend pins [list $iterm $port [$iterm getNet]]
            }
        }
    }
    return $pins
}

proc disconnect_sram_clocks {} {
    set pins [sram_clock_pins]
    foreach pin $pins {
        [lindex $pin 0] disconnect
    }
    puts "SRAM clock pins taken off the tree: [llength $pins]"
    return $pins
}

# The registers on the other end of an SRAM port's data pins: capture flops of DOUT first,
# launch flops of ADDR, DIN, BM, WEN and REN otherwise.
proc sram_port_registers {inst port} {
    set capture {}
    set launch {}
    foreach iterm [$inst getITerms] {
        set name [[$iterm getMTerm] getName]
        if {![string match ${port}_* $name] || [string match *CLK $name]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set is_output [string match ${port}_DOUT* $name]
        foreach register [sram_registers_on $net $is_output] {
            if {$is_output} {
                lappend capture $register
            } else {
                lappend launch $register
            }
        }
    }
    return [expr {[llength $capture] ? $capture : $launch}]
}

# Registers reached from a net through buffers and inverters alone, forward (loads) or back
# (driver).
proc sram_registers_on {net forward} {
    set found {}
    set queue [list $net]
    set seen [dict create]
    while {[llength $queue] && [dict size $seen] < 64} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            if {$forward == [$iterm isOutputSignal]} {
                continue
            }
            if {[$inst findITerm CLK] ne "NULL" && ![string match sg13g2_*lgcp* [$master getName]]} {
                lappend found $inst
            } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
                set next [expr {$forward ? [$inst findITerm [expr {[string match *buf* [$master getName]] ? "X" : "Y"}]] : [$inst findITerm A]}]
                if {$next ne "NULL" && [$next getNet] ne "NULL"} {
                    lappend queue [$next getNet]
                }
            }
        }
    }
    return $found
}

proc reconnect_sram_clocks {pins} {
    foreach pin $pins {
        lassign $pin iterm port original
        set inst [$iterm getInst]
        set registers [sram_port_registers $inst $port]
        if {![llength $registers]} {
            error "no register found on port $port of [$inst getName]"
        }
        sram_port_branch $iterm $registers
    }
}

# A port and its registers get a branch of their own: a branch buffer on the net two levels
# above the registers' leaves, and below it leaf buffers of at most 7 registers each. Every
# register then sits at the same depth as before. The SRAM clock pin has a leaf of its own, the
# strongest buffer with a single load, on the net above the branch buffers, so that the SRAM
# arrives one buffer earlier than its registers. The SRAMs' hold times at the fast corner exceed
# 0.4 ns on address and data, and the earlier clock leaves less of them to delay cells on those
# pins. It costs setup on the address and data, which had several nanoseconds to spare.
proc sram_port_branch {iterm registers} {
    set block [ord::get_db_block]
    set inst [$iterm getInst]
    set name [string map {/ _} [$inst getName]]_[[$iterm getMTerm] getName]

    # The net two levels above, taken from the leaf that clocks most of the registers.
    set votes [dict create]
    foreach register $registers {
        set leaf_net [[$register findITerm CLK] getNet]
        dict incr votes [$leaf_net getName]
    }
    set leaf_net ""
    set best 0
    dict for {net_name count} $votes {
        if {$count > $best} {
            set leaf_net [$block findNet $net_name]
            set best $count
        }
    }
    set leaf_driver [[$leaf_net getFirstOutput] getInst]
    set parent_net [[$leaf_driver findITerm A] getNet]
    set parent_driver [[$parent_net getFirstOutput] getInst]
    set upper_net [[$parent_driver findITerm A] getNet]
    set leaf_master [$leaf_driver getMaster]
    set branch_master [$parent_driver getMaster]

    # Registers in groups of 7 along x, so that each leaf stays local.
    set ordered [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $registers]
    set groups {}
    for {set index 0} {$index < [llength $ordered]} {incr index 7} {
        lappend groups [lrange $ordered $index [expr {$index + 6}]]
    }

    # Up to 6 leaves a branch buffer.
    set branch_count [expr {int(ceil([llength $groups] / 6.0))}]
    set branches {}
    for {set index 0} {$index < $branch_count} {incr index} {
        lappend branches [clock_buffer ${name}_branch_$index $branch_master $upper_net]
    }
    set sram_leaf [clock_buffer ${name}_leaf_sram [[ord::get_db] findMaster sg13g2_buf_16] $upper_net]
    $iterm connect $sram_leaf
    set index 0
    foreach group $groups {
        set branch [lindex $branches [expr {$index / 6}]]
        set leaf [clock_buffer ${name}_leaf_$index $leaf_master $branch]
        foreach register $group {
            set clock_pin [$register findITerm CLK]
            $clock_pin disconnect
            $clock_pin connect $leaf
        }
        incr index
    }

    # Leaves that the moves emptied go.
    foreach net_name [dict keys $votes] {
        set net [$block findNet $net_name]
        if {[llength [$net getITerms]] == 1} {
            set driver [[$net getFirstOutput] getInst]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
        }
    }
    place_clock_buffers $name
    puts "[$inst getName]/[[$iterm getMTerm] getName]: own branch of [llength $branches] buffers and [llength $groups] leaves for [llength $registers] registers, from [$upper_net getName]"
}

# A clock buffer of the given master between a net and a new net, which it returns.
proc clock_buffer {name master input} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $output
}

# Each new buffer of a branch goes to the middle of the pins it drives, leaves first, and joins
# the fence it lands in; legalization follows.
proc place_clock_buffers {prefix} {
    set block [ord::get_db_block]
    foreach level {leaf branch} {
        foreach inst [$block getInsts] {
            if {![string match ${prefix}_${level}_* [$inst getName]]} {
                continue
            }
            set xs {}
            set ys {}
            foreach load [[[$inst findITerm X] getNet] getITerms] {
                if {[$load isOutputSignal]} {
                    continue
                }
                set box [$load getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
            set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach region [$block getRegions] {
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                        [lindex [$region getGroups] 0] addInst $inst
                    }
                }
            }
        }
    }
}

# CLOCK TRUNKS
# A trunk net lies above the last buffer level: it drives only tree buffers and clock gates,
# no register or SRAM clock pin. Trunks take a non-default rule of double width and double
# spacing; every clock net stays on Metal4 and Metal5.
proc clock_trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set sinks 0
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            incr loads
            # Dummy loads of the tree builder are inverters, and a partition's clock pin is the
            # root of its own tree, so neither counts as a sink here.
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match RM_IHPSG13_* $name] || (![$master isBlock] && ![regexp {^sg13g2_(buf_|inv_|slgcp|lgcp)} $name])} {
                incr sinks
            }
        }
        if {$loads > 0 && $sinks == 0} {
            lappend trunks $net
        }
    }
    return $trunks
}

proc apply_trunk_rule {} {
    if {[[ord::get_db_block] findNonDefaultRule clock_trunk] eq "NULL"} {
        create_ndr -name clock_trunk -width {Metal4 *2 Metal5 *2} -spacing {Metal4 *2 Metal5 *2}
    }
    set trunks [clock_trunk_nets]
    foreach net $trunks {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
    puts "Clock trunk nets with the double rule: [llength $trunks]"
}

# Every clock net is marked CLOCK, so that the router's clock layers and the trunk rule find
# it: the nets from each clock port through buffers and gates down to the sinks.
proc mark_clock_nets {ports} {
    set block [ord::get_db_block]
    set queue {}
    foreach port $ports {
        lappend queue [[$block findBTerm $port] getNet]
    }
    set marked 0
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[$net getSigType] eq "CLOCK"} {
            continue
        }
        $net setSigType CLOCK
        incr marked
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isOutputSignal] || ![regexp {^sg13g2_(buf_|inv_|slgcp|lgcp)} [$master getName]]} {
                continue
            }
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $marked
}
