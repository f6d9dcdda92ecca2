# VIEWS
source flow/common/views.tcl
if {[info exists ::env(PARTITION_LIB)] && $::env(PARTITION_LIB) ne ""} {
    read_liberty $::env(PARTITION_LIB)
}
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source flow/common/routing.tcl
source flow/top/wire_values.tcl

# ELECTRICAL REPAIR
# Every port gets a buffer, and long spine nets, the scan enable and the stitched chains are
# buffered before legalization. The port buffers also carry the nets from the partitions' pins
# to the die edge, which repair leaves unbuffered behind a macro pin (1.7 ns of slew on the
# partitions' scan outputs without them). The scan controls are freed from their case analysis
# first, since repair leaves a constant net alone and each mode holds them constant.
unset_case_analysis [get_ports {scan_en test_mode}]
source flow/common/dont_use.tcl
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# TIMING REPAIR
# Sizing and buffering at the placed estimate, ahead of the tree. The buffering move mends the
# long nets of the spine but also strings chains of up to 20 buffers in series on the exchange
# rescale, which then become the worst paths. The chains are taken out (each buffer whose
# only load is another of its kind) and repair runs again without buffering. Electrical repair
# follows once more for the nets whose buffers the timing repair took out.
repair_timing -setup -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,buffer,clone,split"
set chained {}
foreach cell [get_cells -hierarchical *rebuffer*] {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match *rebuffer* [get_full_name [get_cells -of_objects $loads]]]} {
        lappend chained $cell
    }
}
puts "PLACE [llength $chained] chained rebuffer cells removed"
# An empty argument would make remove_buffers strip every buffer.
if {[llength $chained]} {
    remove_buffers {*}$chained
}
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_last_gasp -sequence "unbuffer,sizeup,swap,clone,split"
repair_design -slew_margin 20 -cap_margin 20

# FENCE MEMBERSHIP
# Repair buffers belong to no group. Each joins the fence that it was placed in, or the nearest
# fence when it landed off the rows (over a partition or in the north channel), so that
# legalization keeps it close instead of searching the spine's gaps for a free site. The clock
# strip takes only the trunk's buffers.
set block [ord::get_db_block]
proc distance {box x y} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [expr {hypot($dx, $dy)}]
}
set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    set on_row 0
    foreach row [$block getRows] {
        if {[distance [$row getBBox] $x $y] == 0} {
            set on_row 1
            break
        }
    }
    set nearest {}
    foreach region [$block getRegions] {
        if {[$region getName] eq "clock_strip"} continue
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
        incr joined
    }
}
puts "PLACE $joined repair buffers joined their fences"
source flow/top/fences.tcl
keep_in_fences

# LEGALIZATION
detailed_placement
check_placement -verbose

write_db $::env(OUTPUT_DB)
