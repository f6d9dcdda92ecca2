# VIEWS
source flow/common/views.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GEOMETRY
# The partitions, taken by position, mark the clock strip, the stem and the spine.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set west_x [tcl::mathfunc::min {*}[lmap inst $partitions {um [[$inst getBBox] xMin]}]]
set south_top [tcl::mathfunc::min {*}[lmap inst $partitions {um [[$inst getBBox] yMax]}]]
set north_bottom [tcl::mathfunc::max {*}[lmap inst $partitions {um [[$inst getBBox] yMin]}]]
set stem_low {}
set stem_high {}
foreach inst $partitions {
    set box [$inst getBBox]
    if {[um [$box yMax]] > $south_top + 1} continue
    if {[um [$box xMin]] > $west_x + 1} {
        set stem_high [um [$box xMin]]
    } else {
        set stem_low [um [$box xMax]]
    }
}

# TOPMETAL1 STRAPS
# Upright straps feed the rows of the spine, the stem and the clock strip, and are cut over the
# partitions. A pair sits in the middle of the clock strip and one in the middle of the stem,
# and the pitch between them is the one nearest 75.6 um, so both narrow areas are fed.
set strap1_width 2.2
set strap1_space 20.0
set pair1_width [expr {2 * $strap1_width + $strap1_space}]
set strip_pair [expr {($core_x + $west_x - $pair1_width) / 2}]
set stem_pair [expr {($stem_low + $stem_high - $pair1_width) / 2}]
set pitch1 [expr {round(100 * ($stem_pair - $strip_pair) / round(($stem_pair - $strip_pair) / 75.6)) / 100.0}]
set offset1 [expr {round(100 * fmod($strip_pair - $core_x, $pitch1)) / 100.0}]

# TOPMETAL2 STRAPS
# Level straps cross the whole die and every partition, at the platform's pitch with a pair in
# the middle of the spine. At 10 um a strap fed from both die edges drops 0.8% in its middle
# when the die draws 0.5 W, inside the top's 1% share.
set strap2_width 10.0
set pitch2 75.6
set strap2_space [expr {$pitch2 / 2 - $strap2_width}]
set spine_pair [expr {($south_top + $north_bottom) / 2 - $strap2_width - $strap2_space / 2}]
set offset2 [expr {round(100 * fmod($spine_pair - $core_y, $pitch2)) / 100.0}]

puts "PDN TopMetal1 pitch [format %.3f $pitch1] um, offset [format %.3f $offset1] um; TopMetal2 pitch $pitch2 um, offset [format %.3f $offset2] um"

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap1_width -spacing $strap1_space -pitch $pitch1 -offset $offset1
add_pdn_stripe -grid core -layer TopMetal2 -width $strap2_width -spacing $strap2_space -pitch $pitch2 -offset $offset2 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# The partitions bring their own grid up to TopMetal1, so the top only drops vias from its
# TopMetal2 straps onto their supply pins.
define_pdn_grid -name partitions -macro -cells [[[lindex $partitions 0] getMaster] getName] -grid_over_pg_pins
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# KEEP-OUTS
# The top's TopMetal1 stays out of the partitions, whose straps and pins use that layer, and no
# TopMetal2 strap may cross the die's north or south edge. Blockages hold the core grid off
# these areas during generation and are removed afterwards. The TopMetal1 straps beside the
# north partitions stay: they join the TopMetal2 straps over the north row to the rest of the
# grid, which would otherwise reach them only through the partitions. The edge bands leave a
# micrometre beyond the core for the vias on its outer rails.
set keepouts {}
set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]
foreach inst $partitions {
    set box [$inst getBBox]
    lappend keepouts [odb::dbObstruction_create $block $topmetal1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set die [$block getDieArea]
set clearance [ord::microns_to_dbu 1.0]
lappend keepouts [odb::dbObstruction_create $block $topmetal2 [$die xMin] [expr {[$core yMax] + $clearance}] \
    [$die xMax] [$die yMax]]
lappend keepouts [odb::dbObstruction_create $block $topmetal2 [$die xMin] [$die yMin] \
    [$die xMax] [expr {[$core yMin] - $clearance}]]

pdngen

foreach keepout $keepouts {
    odb::dbObstruction_destroy $keepout
}

# CONNECTIVITY
# Every strap, rail and supply pin must reach the grid without passing through a partition.
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT_DB)
