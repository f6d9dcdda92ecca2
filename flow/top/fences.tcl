# Cells that belong to no group join the fence that holds their centre, or the nearest one when
# they landed off the rows, so that legalization keeps them close. A cell on the rows whose
# corner only touches a fence's edge stays out: in the ECO such an antenna diode joined the east
# exchange, was moved inside it and overlapped a locked neighbour (DPL-0033).
proc distance {box x y} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [expr {hypot($dx, $dy)}]
}
proc join_fences {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        set outline [$inst getBBox]
        set x [expr {([$outline xMin] + [$outline xMax]) / 2}]
        set y [expr {([$outline yMin] + [$outline yMax]) / 2}]
        set on_row 0
        foreach row [$block getRows] {
            if {[distance [$row getBBox] $x $y] == 0} {
                set on_row 1
                break
            }
        }
        set nearest {}
        foreach region [$block getRegions] {
            foreach box [$region getBoundaries] {
                set gap [distance $box $x $y]
                if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                    set nearest [list $gap $region]
                }
            }
        }
        lassign $nearest gap region
        if {$gap == 0 || !$on_row} {
            [lindex [$region getGroups] 0] addInst $inst
        }
    }
    keep_in_fences
}

# The legalizer's fence pass places every member of a fence by a search without shifting, and
# when one member fails it places the whole fence again from its edges. A tree buffer that
# straddled the edge of the centre fence on a row cut by the partition's halo did that at the
# tree stage: 281,226 um of displacement and 21% more wire. Every member is first moved fully
# inside its fence.
proc keep_in_fences {} {
    set block [ord::get_db_block]
    set moved 0
    foreach inst [$block getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$inst isFixed]} continue
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set master [$inst getMaster]
        lassign [$inst getLocation] x y
        set inside_x [expr {min(max($x, [$box xMin]), [$box xMax] - [$master getWidth])}]
        set inside_y [expr {min(max($y, [$box yMin]), [$box yMax] - [$master getHeight])}]
        if {$inside_x != $x || $inside_y != $y} {
            $inst setLocation $inside_x $inside_y
            incr moved
        }
    }
    puts "FENCES $moved cells moved inside their fences"
}
