# CLOCK TRUNKS ROUTED FIRST AND HELD
# Global routing keeps almost every clock trunk (the nets with the clock_trunk rule) on Metal4
# and Metal5, but the detailed router, routing every net at once, takes short Metal3 hops
# between a buffer pin and the trunk, since they cost fewer vias. The trunks are therefore
# routed alone first, on Metal4 and Metal5, and then held while the rest is routed: each
# trunk's wire is copied into a special wire of its net and detached, its pins' access points
# are cleared and its net is made special, so that the router neither moves it nor routes it
# again, and keeps the other nets clear of it. Afterwards the special wires go and the wires
# are attached again. Held as routing obstructions instead (runs/clock_trunks_in_flow.rst),
# the trunks did not keep the other nets off: the router reported no violation, and sign-off
# found 26 shorts and 47 spacing violations between trunks and other nets on the partition.
# Without clearing the access points that the first pass leaves on the trunks' pins, the
# router crashed while writing its result (runs/clock_trunk_route_trial.rst).

proc trunk_nets {} {
    set trunks {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL" && ![$net isSpecial]} {
            lappend trunks $net
        }
    }
    return $trunks
}

# The pins of a net, so that a trunk whose pins changed since it was routed is routed again.
proc trunk_pin_key {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc record_trunk_pins {} {
    set ::trunk_routed_pins [dict create]
    foreach net [trunk_nets] {
        if {[$net getWire] ne "NULL"} {
            dict set ::trunk_routed_pins [$net getName] [trunk_pin_key $net]
        }
    }
}

# A trunk keeps its wire only while its pins are those it was routed with. A pin joins a trunk
# in an antenna round (a diode) or in an ECO.
proc clear_changed_trunks {} {
    if {![info exists ::trunk_routed_pins]} {
        record_trunk_pins
    }
    set cleared 0
    foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::trunk_routed_pins $name] || [dict get $::trunk_routed_pins $name] ne [trunk_pin_key $net]} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    return $cleared
}

# HOLD
# Each trunk's wire, copied shape by shape (segments as rectangles, vias as vias, and the
# router's patches) into a special wire. A trunk without a wire (one that lost it to an antenna round or an ECO) is made special as
# well and left unrouted: the router keeps the nets it read at its first run in a session, and
# a trunk that was special then and regular in a later run stopped it with DRT-0053 (frNet not
# found). The trunk session after the stage (flow/common/route_trunks.tcl) routes it alone.
#
# The patches are rectangles that the router adds to a wire, such as the minimum-area patches
# on the middle layers of a via stack. They are not path shapes, so the path iterator does not
# give them: copied without them, the trunks held as special wires (and before that as
# obstructions) let the router put other nets against them, and sign-off found 26 Metal3 shorts
# and 47 Metal2 and Metal4 spacing violations at exactly those patches
# (runs/clock_trunks_in_flow.rst). They are read here from the wire's opcodes.
#
# On the layers where the trunk rule sets a wider spacing (Metal4 and Metal5, double), each
# shape is held grown by the difference, so that the router keeps the other nets at the rule's
# spacing from the trunk, as it does for a trunk that it routes itself.

# Opcodes of a wire: a patch is a RECT opcode whose value and the three operands after it are
# its corners relative to the last point.
set ::trunk_wire_rect_opcode 0x0e
set ::trunk_wire_opcode_mask 0x1f

proc wire_patches {wire} {
    set raw {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & $::trunk_wire_opcode_mask) == $::trunk_wire_rect_opcode} {
            lappend raw [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set patches {}
    set x ""
    set y ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
        } elseif {$op == $odb::dbWireDecoder_RECT} {
            if {[llength $patches] >= [llength $raw] || $x eq ""} {
                error "Trunk [[$wire getNet] getName]: a patch without its opcode or its point"
            }
            lassign [lindex $raw [llength $patches]] dx0 dy0 dx1 dy1
            lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] \
                [expr {$x + $dx1}] [expr {$y + $dy1}]]
        }
    }
    odb::delete_dbWireDecoder $decoder
    if {[llength $patches] != [llength $raw]} {
        error "Trunk [[$wire getNet] getName]: [llength $raw] patch opcodes, [llength $patches] patches decoded"
    }
    return $patches
}

# The growth of a layer's shapes for a net's rule: the rule's spacing less the layer's.
proc trunk_growth {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$layer getType] ne "ROUTING"} {
        return 0
    }
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
        return 0
    }
    return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
}

proc hold_box {swire layer x0 y0 x1 y1} {
    set grow [trunk_growth [$swire getNet] $layer]
    odb::dbSBox_create $swire $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
        [expr {$x1 + $grow}] [expr {$y1 + $grow}] NONE
}

proc copy_as_special {net wire} {
    set swire [odb::dbSWire_create $net ROUTED]
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $itr $wire
    set boxes 0
    while {[odb::dbWirePathItr_getNextPath $itr $path]} {
        while {[odb::dbWirePathItr_getNextShape $itr $shape]} {
            set s [odb::dbWirePathShape_shape_get $shape]
            if {[$s isVia]} {
                set point [odb::dbWirePathShape_point_get $shape]
                set via [$s getTechVia]
                if {$via eq "NULL"} {
                    set via [$s getVia]
                }
                odb::dbSBox_create $swire $via [$point x] [$point y] NONE
                # The via's pads on the rule's layers, grown.
                foreach box [$via getBoxes] {
                    set layer [$box getTechLayer]
                    if {[trunk_growth $net $layer] > 0} {
                        hold_box $swire $layer [expr {[$box xMin] + [$point x]}] [expr {[$box yMin] + [$point y]}] \
                            [expr {[$box xMax] + [$point x]}] [expr {[$box yMax] + [$point y]}]
                    }
                }
            } else {
                hold_box $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax]
            }
            incr boxes
        }
    }
    odb::delete_dbWirePathShape $shape
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathItr $itr
    set patches 0
    foreach patch [wire_patches $wire] {
        hold_box $swire {*}$patch
        incr patches
    }
    return [list $swire $boxes $patches]
}

# Returns what release_trunks needs: each held net with its wire, the special wires and the
# guides. With leave_unrouted, a trunk without a wire is left as it is, to be routed.
proc hold_trunks {{leave_unrouted 0}} {
    set block [ord::get_db_block]
    set nets {}
    set specials {}
    set shapes 0
    set patches 0
    set guides {}
    set unrouted 0
    foreach net [trunk_nets] {
        set wire [$net getWire]
        if {$wire eq "NULL" && $leave_unrouted} {
            continue
        }
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list $net [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
        }
        $net setSpecial
        $net clearGuides
        if {$wire eq "NULL"} {
            lappend nets $net $wire
            incr unrouted
            continue
        }
        lassign [copy_as_special $net $wire] swire boxes net_patches
        lappend specials $swire
        incr shapes $boxes
        incr patches $net_patches
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $wire detach
        lappend nets $net $wire
    }
    puts "Trunks held: [expr {[llength $nets] / 2 - $unrouted}] nets, $shapes special shapes and $patches patches;\
        $unrouted without a wire left to the next trunk session"
    return [list $nets $specials $guides]
}

# The trunks' guides come back too, for the next global route and for the trunk session that
# routes the trunks left without a wire. Without them, four trunks that gained diodes in the
# route stage's antenna round had no guide and were not routed.
proc release_trunks {held} {
    lassign $held nets specials guides
    foreach swire $specials {
        odb::dbSWire_destroy $swire
    }
    foreach {net wire} $nets {
        if {$wire ne "NULL"} {
            $wire attach $net
        }
        $net clearSpecial
    }
    foreach entry $guides {
        lassign $entry net layer via_layer x0 y0 x1 y1 congested jumper connected
        # dbGuide_create crashes on an empty via layer.
        if {$via_layer eq "NULL"} {
            set via_layer $layer
        }
        set guide [odb::dbGuide_create $net $layer $via_layer [set box [odb::new_Rect $x0 $y0 $x1 $y1]] $congested]
        $guide setIsJumper $jumper
        $guide setIsConnectedToTerm $connected
        odb::delete_Rect $box
    }
}

# DETAILED ROUTE WITH THE TRUNKS HELD
# Trunks whose pins changed lose their wires, and the rest is routed with every trunk held.
# The trunks without a wire are routed alone in a session of their own before and after each
# routing stage (flow/common/route_trunks.tcl): run in the routing session, that pass left
# the router's pin access computed only for the trunks' pins, and the second pass then stopped
# with DRT-0218 (guide not connected to design) on over a thousand nets.
proc detailed_route_trunks_held {tag args} {
    puts "Trunks ($tag): [clear_changed_trunks] with changed pins lose their wires"
    set held [hold_trunks]
    detailed_route {*}$args
    release_trunks $held
    record_trunk_pins
}
