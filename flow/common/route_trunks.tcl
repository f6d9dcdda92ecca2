# CLOCK TRUNKS ALONE
# A session of its own, before and after each routing stage of a level: every clock trunk
# without a wire is routed while the nets without wires wait (flow/common/trunks.tcl holds the
# trunks in the routing stages). A level's own wire values are sourced where it has them
# (LEVEL_TCL).
source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/routing.tcl
foreach script [expr {[info exists ::env(LEVEL_TCL)] ? $::env(LEVEL_TCL) : {}}] {
    source $script
}
source flow/common/trunks.tcl

# TRUNKS ALONE
# Every trunk without a wire is routed with the trunks that have wires held, and every other
# signal net without a wire made special and stripped of its guides, so that the router leaves
# it for the next stage. Nets already routed stay as they are. Held, the routed trunks are not
# checked again: free, the partition's session after the antenna round (4 trunks to route)
# began at 268 violations, 204 of them spacing on Metal4 and Metal5, and stood at 262 for two
# more rounds. Before the rest is routed, the trunks take Metal4 and Metal5 only, with via
# stacks down to their pins. Once other nets are routed, Metal2 and Metal3 stay open to them:
# confined to Metal4 and Metal5, that session came down to 14 violations by its fourth round,
# and the round had not ended after ten minutes on one thread. The guides are written first
# and read again afterwards, each net's in place of its own.
proc route_unrouted_trunks {reports tag} {
    set block [ord::get_db_block]
    set unrouted 0
    foreach net [trunk_nets] {
        if {[$net getWire] eq "NULL"} {
            incr unrouted
        }
    }
    puts "Trunks ($tag): [llength [trunk_nets]] nets, $unrouted without a wire"
    if {$unrouted == 0} {
        return
    }
    set held [hold_trunks 1]
    set guides $reports/trunk_guides_$tag.guide
    write_guides $guides
    set marked {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getNonDefaultRule] ne "NULL" || [$net getWire] ne "NULL"} {
            continue
        }
        $net setSpecial
        $net clearGuides
        lappend marked $net
    }
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    set layers [expr {$routed == 0 ? "Metal4-Metal5" : "Metal2-Metal5"}]
    puts "Trunks ($tag): routed on $layers, $routed other nets already routed"
    set_routing_layers -signal $layers -clock $layers
    detailed_route -droute_end_iter 10 -output_drc $reports/trunk_route_drc_$tag.rpt -verbose 1
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    foreach net $marked {
        $net clearSpecial
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            $net clearGuides
        }
    }
    read_guides $guides
    file delete $guides
    release_trunks $held
    record_trunk_pins
    set left {}
    foreach net [trunk_nets] {
        if {[$net getWire] eq "NULL"} {
            lappend left [$net getName]
        }
    }
    if {[llength $left] > 0} {
        error "Trunks ($tag): [llength $left] still without a wire: [lrange $left 0 9]"
    }
}

route_unrouted_trunks $::env(REPORTS) $::env(TAG)
write_db $::env(OUTPUT)
