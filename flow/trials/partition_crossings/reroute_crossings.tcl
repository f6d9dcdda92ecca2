# NETS ACROSS A PARTITION
# Where the stem is congested the global router can guide a net through a partition, whose
# abstract blocks Metal1 to TopMetal1, and the detailed router then leaves shorts there: the
# route stage of 124c078 left status_clear_mask[21] and u_config_decoder/_0578_ in
# u_polarization1 and u_polarization3, and two trunks from the tree's root in u_polarization1.
# Every net with a wire more than 4 um inside a partition is routed again with the changed
# nets. Trunks among them go to the trunk session after the ECO.
proc partition_interiors {margin} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "xpic_polarization"} continue
        set box [$inst getBBox]
        set inset [ord::microns_to_dbu $margin]
        lappend boxes [list [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
                           [expr {[$box xMax] - $inset}] [expr {[$box yMax] - $inset}]]
    }
    return $boxes
}

proc overlaps_any {interiors x0 y0 x1 y1} {
    foreach interior $interiors {
        lassign $interior ix0 iy0 ix1 iy1
        if {$x1 > $ix0 && $x0 < $ix1 && $y1 > $iy0 && $y0 < $iy1} {
            return 1
        }
    }
    return 0
}

proc wire_inside {wire interiors} {
    set paths [odb::new_dbWirePathItr]
    odb::dbWirePathItr_begin $paths $wire
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    set inside 0
    while {!$inside && [odb::dbWirePathItr_getNextPath $paths $path]} {
        while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[odb::dbShape_isVia $shape]} continue
            if {[overlaps_any $interiors [odb::dbShape_xMin $shape] [odb::dbShape_yMin $shape] \
                     [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape]]} {
                set inside 1
                break
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    odb::delete_dbWirePath $path
    odb::delete_dbWirePathShape $path_shape
    return $inside
}

proc nets_across_partitions {} {
    set interiors [partition_interiors 4.0]
    set crossing {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set guided 0
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[overlaps_any $interiors [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                set guided 1
                break
            }
        }
        if {$guided && [wire_inside [$net getWire] $interiors]} {
            lappend crossing $net
        }
    }
    return $crossing
}

# Each such net's pins move to a new net of the same kind, which the incremental global route
# guides. Marked by a pin taken off and put back instead, a trunk got no guide and was left
# without a wire, and a signal net lost its driver's access point and was left open. The moved
# pins lose the access points that the route stage stored on them.
proc renew_net {net index} {
    set block [ord::get_db_block]
    set fresh [odb::dbNet_create $block eco_reroute_net_$index]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm clearPrefAccessPoints
        $iterm connect $fresh
    }
    odb::dbNet_destroy $net
    return $fresh
}

set crossing [nets_across_partitions]
set renewed {}
set index 0
foreach net $crossing {
    if {[llength [$net getBTerms]] > 0} {
        error "ECO: [$net getName] runs inside a partition and has a port"
    }
    while {[[ord::get_db_block] findNet eco_reroute_net_$index] ne "NULL"} {
        incr index
    }
    set name [$net getName]
    odb::dbWire_destroy [$net getWire]
    $net clearGuides
    set fresh [renew_net $net $index]
    lappend renewed "$name as [$fresh getName]"
}
puts "ECO: [llength $crossing] nets with wires inside a partition routed again: $renewed"
