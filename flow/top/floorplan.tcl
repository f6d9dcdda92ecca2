# VIEWS
set ::env(READ_LEF) 1
source flow/common/views.tcl
read_lef $::env(PARTITION_LEF)
read_verilog $::env(TOP_NETLIST)
link_design ratsnake_xpic

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }
proc snap {value step} { return [expr {ceil($value / $step - 1e-9) * $step}] }

# SETTINGS
set utilization 0.52
set strip_width 40.0        ;# core_clk trunk and its buffers, west of the southwest partition
set channel_limit 30.0      ;# plain channel between the two north partitions
set site_width 0.48
set row_height 3.78
set edge_x 3.84             ;# die edge to the first site
set edge_y 3.78             ;# die edge to the first row
set pin_pitch 0.84          ;# two tracks of 0.42 um for each edge pin on one layer
set track_pitch 0.42        ;# Metal3 and Metal5, the spine's horizontal layers
set track_share 1.35        ;# usable share of Metal3 (0.5) and Metal5 (0.85) in global routing
set crossing_share 0.707    ;# of those tracks, the rest being the fences' own wiring

# Units of the spine and the stem, by instance name. Each carrier's pair control drives the
# read of both its partitions in one cycle, so it sits with the exchange between them.
set stem_units {u_config_decoder/* u_config_encoder/*}
set exchange_units {
    {g_carrier?0?.u_exchange/* g_carrier?0?.u_pair_control/*}
    {g_carrier?1?.u_exchange/* g_carrier?1?.u_pair_control/*}
}
set centre_units {g_stream?*?.u_tracker/* u_register_bank/* u_slot_counter/*}

# PARTITIONS
# Sorted by name, the four instances are streams 0 to 3.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions $inst
    }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
if {[llength $partitions] != 4} {
    error "expected four partitions, found [llength $partitions]"
}
set partition_master [[lindex $partitions 0] getMaster]
set partition_width [um [$partition_master getWidth]]
set partition_height [um [$partition_master getHeight]]

# PORT GROUPS
# Edges by the interface. The west and east groups sit within the spine, the configuration
# within the stem.
set west_ports [concat \
    [get_ports {s_axis_rx0_* error_return0_*}] [get_ports {s_axis_rx2_* error_return2_*}] \
    [get_ports {rx_clk core_rst_n rx_rst_n}] \
    [get_ports {s_axis_rx3_* error_return3_*}] [get_ports {s_axis_rx1_* error_return1_*}]]
set east_ports [concat \
    [get_ports {m_axis_fec0_*}] [get_ports {m_axis_fec2_*}] \
    [get_ports {scan_en test_mode scan_in[*] scan_out[*]}] \
    [get_ports {m_axis_fec3_*}] [get_ports {m_axis_fec1_*}]]
set south_ports [concat [get_ports {s_axis_cfg_*}] [get_ports {m_axis_cfg_*}]]

# EDGE REGISTERS
# A port's edge register is the flop on its net, looking through one buffer.
proc edge_registers {ports} {
    set found {}
    foreach port $ports {
        set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
        set nets [list $net]
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                foreach other [[$iterm getInst] getITerms] {
                    if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [$other isOutputSignal]} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[$iterm getInst] isBlock]} continue
                if {[[$iterm getInst] getMaster] eq "NULL"} continue
                if {[regexp {^sg13g2_s?df} [[[$iterm getInst] getMaster] getName]]} {
                    dict set found [[$iterm getInst] getName] [$iterm getInst]
                }
            }
        }
    }
    return [dict values $found]
}

# Instance names keep the netlist's escapes, which the patterns leave out.
proc matching {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# CELL AREAS
# Each flop is counted at the area of its scan twin, which replaces it before the grid.
proc placed_area {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$master getName]
        if {[regexp {^sg13g2_(dfrbp.*)$} $name -> base]} {
            set twin [[ord::get_db] findMaster sg13g2_s$base]
            if {$twin ne "NULL"} {
                set master $twin
            }
        }
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

set top_insts [matching {*}]
set stem_insts {}
foreach inst [concat [matching $stem_units] [edge_registers $south_ports]] {
    dict set stem_insts [$inst getName] $inst
}
set stem_insts [dict values $stem_insts]
set west_insts [edge_registers [get_ports {s_axis_rx* error_return*}]]
set east_insts [edge_registers $east_ports]
set centre_insts [matching $centre_units]
set exchange_insts [lmap patterns $exchange_units {matching $patterns}]
set top_area [placed_area $top_insts]
set stem_area [placed_area $stem_insts]

# WIDTHS
# Stem: its logic at the target utilization over the height of a south partition, no
# narrower than the north channel and wide enough for the configuration pins on Metal2 and
# Metal4. The south row is spread by half the difference between stem and channel on each side.
set channel_width [expr {floor($channel_limit / $site_width) * $site_width}]
set strip_width [snap $strip_width $site_width]
set stem_for_area [expr {$stem_area / $utilization / $partition_height}]
set stem_for_pins [expr {[llength $south_ports] * $pin_pitch / 2}]

# FROZEN STEM
# The outline is fixed, so the stem keeps its frozen width and each need is checked against it.
# Its logic stands above 52% there (52.8% with the one-hot readback select), and the bound is
# the partition's own tolerance of 5 points.
set frozen_stem 128.64
set stem_utilization_limit 0.57
set stem_utilization [expr {$stem_area / $frozen_stem / $partition_height}]
if {[tcl::mathfunc::max $stem_for_pins $channel_width] > $frozen_stem || $stem_utilization > $stem_utilization_limit} {
    error [format "the stem needs %.2f um for its pins and %.2f um for the channel, and stands at %.1f%%,\
        against the frozen %.2f um and %.0f%%" $stem_for_pins $channel_width [expr {100 * $stem_utilization}] \
        $frozen_stem [expr {100 * $stem_utilization_limit}]]
}
set stem_width $frozen_stem
set offset [snap [expr {($stem_width - $channel_width) / 2}] $site_width]
set core_width [expr {$strip_width + 2 * $partition_width + $stem_width}]

set core_x $edge_x
set core_y $edge_y
set core_right [expr {$core_x + $core_width}]
set west_x [expr {$core_x + $strip_width}]
set stem_x [expr {$west_x + $partition_width}]
set north_x [expr {$west_x + $offset}]
set partition_x [list $north_x $west_x [expr {$north_x + $partition_width + $channel_width}] [expr {$stem_x + $stem_width}]]
set centre [expr {$stem_x + $stem_width / 2}]

# SPINE FENCES
# Along the spine: the west edge registers, exchange 0 between its pair, the centre units,
# exchange 1 and the east edge registers. A fence is as wide as its cells need at the target
# utilization over the spine's height. Each is centred where it belongs, then the row is pushed
# apart from west to east and back where neighbours would come closer than a gap that holds,
# shared out between the four gaps, the cells of no fence at the same utilization (or less,
# where the spine is full). The edge fences stay at the ends.
set spine_fences [list [list west_edge $west_insts $core_x]]
foreach carrier {0 1} insts $exchange_insts {
    set pair [lrange $partition_x [expr {2 * $carrier}] [expr {2 * $carrier + 1}]]
    lappend spine_fences [list exchange$carrier $insts [expr {([tcl::mathop::+ {*}$pair] + $partition_width) / 2}]]
    if {$carrier == 0} {
        lappend spine_fences [list centre $centre_insts $centre]
    }
}
lappend spine_fences [list east_edge $east_insts $core_right]
set fenced [concat $stem_insts {*}[lmap entry $spine_fences {lindex $entry 1}]]
set free_area [expr {$top_area - [placed_area $fenced]}]

proc spine_layout {height} {
    upvar spine_fences spine_fences utilization utilization site_width site_width
    upvar core_x core_x core_right core_right free_area free_area
    set widths [lmap entry $spine_fences {
        snap [expr {[placed_area [lindex $entry 1]] / $utilization / $height}] $site_width
    }]
    set room [expr {($core_right - $core_x - [tcl::mathop::+ {*}$widths]) / ([llength $widths] - 1)}]
    if {$room < 0} {
        error "the spine's fences need more than its [format %.2f [expr {$core_right - $core_x}]] um"
    }
    set gap [expr {floor(min($free_area / $utilization / $height / ([llength $widths] - 1), $room) / $site_width) * $site_width}]
    set lows [lmap entry $spine_fences width $widths {snap [expr {[lindex $entry 2] - $width / 2}] $site_width}]
    lset lows 0 $core_x
    lset lows end [expr {$core_right - [lindex $widths end]}]
    for {set index 1} {$index < [llength $lows] - 1} {incr index} {
        set floor [expr {[lindex $lows [expr {$index - 1}]] + [lindex $widths [expr {$index - 1}]] + $gap}]
        lset lows $index [tcl::mathfunc::max [lindex $lows $index] $floor]
    }
    for {set index [expr {[llength $lows] - 2}]} {$index > 0} {incr index -1} {
        set ceiling [expr {[lindex $lows [expr {$index + 1}]] - $gap - [lindex $widths $index]}]
        lset lows $index [tcl::mathfunc::min [lindex $lows $index] $ceiling]
    }
    return [lmap entry $spine_fences width $widths low $lows {list [lindex $entry 0] [lindex $entry 1] $low $width}]
}

# CROSSING NETS
# The spine carries along its length every net between units at different places. With each
# fenced cell at its fence's centre, each partition pin at its planned place and each port at its
# edge, a net spans the spine between its outermost terminals. Clock, reset and scan control
# nets are left out, since they become trees of their own, and so are cuts across the stem,
# where the nets between the stem and the centre run upright.
set port_x {}
foreach port $west_ports { dict set port_x [get_full_name $port] $core_x }
foreach port $east_ports { dict set port_x [get_full_name $port] $core_right }
foreach port $south_ports { dict set port_x [get_full_name $port] $centre }
set global_ports {core_clk rx_clk core_rst_n rx_rst_n scan_en test_mode}

proc busiest_cut {layout} {
    upvar partitions partitions partition_x partition_x stem_insts stem_insts centre centre
    upvar port_x port_x global_ports global_ports core_x core_x core_right core_right
    upvar stem_x stem_x stem_width stem_width
    set place {}
    foreach inst $stem_insts { dict set place [$inst getName] $centre }
    foreach entry $layout {
        lassign $entry name insts low width
        foreach inst $insts { dict set place [$inst getName] [expr {$low + $width / 2}] }
    }
    foreach inst $partitions x $partition_x { dict set place [$inst getName] $x }
    set spans {}
    foreach net [[ord::get_db_block] getNets] {
        set skip 0
        set xs {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $global_ports} { set skip 1 }
            if {[dict exists $port_x [$bterm getName]]} { lappend xs [dict get $port_x [$bterm getName]] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} { set skip 1 }
            if {![dict exists $place [$inst getName]]} continue
            set x [dict get $place [$inst getName]]
            if {[[$inst getMaster] isBlock]} {
                set box [[$iterm getMTerm] getBBox]
                set x [expr {$x + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}]
            }
            lappend xs $x
        }
        if {!$skip && [llength $xs] > 1} {
            lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
        }
    }
    set busiest {0 0}
    for {set cut [expr {$core_x + 5}]} {$cut < $core_right} {set cut [expr {$cut + 10}]} {
        if {$stem_x <= $cut && $cut <= $stem_x + $stem_width} continue
        set count 0
        foreach span $spans {
            if {[lindex $span 0] < $cut && $cut < [lindex $span 1]} { incr count }
        }
        if {$count > [lindex $busiest 0]} { set busiest [list $count $cut] }
    }
    return $busiest
}

# SPINE HEIGHT
# The largest of three needs: the top's logic outside the stem at the target utilization over
# the core width, the west edge's pins on Metal3 and Metal5, and the horizontal tracks for the
# nets across the spine's busiest cut. Those nets may take 0.707 of the Metal3 and Metal5
# tracks that global routing uses. Placed trials overflowed at 0.82 and were clean at 0.66, and
# the top with the pair controller's fill and the step correction (455 nets, a share of 0.707)
# routed globally at the frozen height with no overflow (runs/top_spine_height.rst).
set spine_for_area [expr {($top_area - $stem_area) / $utilization / $core_width}]
set spine_for_pins [expr {[tcl::mathfunc::max [llength $west_ports] [llength $east_ports]] * $pin_pitch / 2}]
set height [tcl::mathfunc::max $spine_for_area $spine_for_pins]
lassign [busiest_cut [spine_layout $height]] first_crossing first_cut
set spine_for_routes [expr {$first_crossing * $track_pitch / $track_share / $crossing_share}]

# The spine keeps its frozen height, and a need above it fails the floorplan.
set frozen_spine 200.34
set spine_need [tcl::mathfunc::max $height $spine_for_routes]
if {$spine_need > $frozen_spine} {
    error [format "the spine needs %.2f um against the frozen %.2f um" $spine_need $frozen_spine]
}
set spine_height $frozen_spine
set layout [spine_layout $spine_height]
lassign [busiest_cut $layout] crossing cut
set core_height [expr {2 * $partition_height + $spine_height}]
set die_width [snap [expr {$core_width + 2 * $edge_x}] $site_width]
set die_height [snap [expr {$core_height + 2 * $edge_y}] $row_height]

puts "FLOORPLAN partition [format %.2f $partition_width] x [format %.2f $partition_height] um"
puts "FLOORPLAN top cell area [format %.0f $top_area] um2, stem [format %.0f $stem_area] um2, west edge [format %.0f [placed_area $west_insts]] um2, east edge [format %.0f [placed_area $east_insts]] um2"
puts "FLOORPLAN stem [format %.2f $stem_width] um (area at 52% [format %.1f $stem_for_area], pins [format %.1f $stem_for_pins]), utilization [format %.1f [expr {100.0 * $stem_utilization}]]%, north channel [format %.2f $channel_width] um, south row offset [format %.2f $offset] um"
puts "FLOORPLAN spine [format %.2f $spine_height] um (area [format %.1f $spine_for_area], pins [format %.1f $spine_for_pins], routes [format %.1f $spine_for_routes]), clock strip [format %.2f $strip_width] um"
puts "FLOORPLAN busiest cut $first_crossing nets at x [format %.0f $first_cut] um, $crossing nets at x [format %.0f $cut] um once the fences are placed"
puts "FLOORPLAN die [format %.2f $die_width] x [format %.2f $die_height] um, aspect [format %.3f [expr {$die_width / $die_height}]]"

# DIE AND ROWS
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source flow/common/tracks.tcl

# PARTITION PLACEMENT
# The north row stands upright and the south row is mirrored, so that every partition's pins
# face the spine. The south row is spread by the offset on each side to open the stem.
set south_y $core_y
set spine_y [expr {$core_y + $partition_height}]
set north_y [expr {$spine_y + $spine_height}]
foreach inst $partitions x $partition_x y [list $north_y $south_y $north_y $south_y] orientation {R0 MX R0 MX} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

# Rows stay only where the top has cells: the spine, the stem and the clock strip. The row on
# each side of the spine next to the partitions stays empty, so that the spine's outer rails lie
# clear of the partitions, where the top's TopMetal1 may not go, and get their vias. Sitting on
# the partitions' edges, those rails dropped 10% of the supply in the grid analysis.
cut_rows -halo_width_x 0 -halo_width_y 1.0
set north_rows_y [dbu $north_y]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $north_rows_y} {
        odb::dbRow_destroy $row
    }
}

# PINS
suppress_message PPL 70

# Pins alternate between two layers along an edge, each at twice the layer's track pitch.
proc place_edge_pins {ports side low high layers} {
    set count [llength $ports]
    set step [expr {($high - $low) / $count}]
    set die [[ord::get_db_block] getDieArea]
    set index 0
    foreach port $ports {
        set along [expr {$low + ($index + 0.5) * $step}]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        switch $side {
            west  { set x 0.0; set y [snap $along 0.42] }
            east  { set x [um [$die xMax]]; set y [snap $along 0.42] }
            south { set x [snap $along 0.48]; set y 0.0 }
        }
        place_pin -pin_name [get_full_name $port] -layer $layer -location [list $x $y] -force_to_die_boundary -placed_status
        incr index
    }
}
place_edge_pins $west_ports west $spine_y $north_y {Metal3 Metal5}
place_edge_pins $east_ports east $spine_y $north_y {Metal3 Metal5}
place_edge_pins $south_ports south $stem_x [expr {$stem_x + $stem_width}] {Metal2 Metal4}

# The trunk enters at the southwest corner, in the middle of the clock strip.
place_pin -pin_name core_clk -layer Metal4 -location [list [snap [expr {$core_x + $strip_width / 2}] $site_width] 0.0] \
    -force_to_die_boundary -placed_status

# REGIONS
# Fences keep the configuration units in the stem, and along the spine the edge registers at
# their pins, each exchange between its pair and the trackers and register bank at the centre.
proc fence {name insts x_low y_low x_high y_high} {
    set region [odb::dbRegion_create [ord::get_db_block] $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [dbu $x_low] [dbu $y_low] [dbu $x_high] [dbu $y_high]
    set group [odb::dbGroup_create $region $name]
    foreach inst $insts {
        $group addInst $inst
    }
    puts "FLOORPLAN region $name [llength $insts] cells, x [format %.2f $x_low] to [format %.2f $x_high], y [format %.2f $y_low] to [format %.2f $y_high]"
}

fence stem $stem_insts $stem_x $south_y [expr {$stem_x + $stem_width}] $spine_y

# The trunk starts from a root buffer at the core_clk pin, which holds the clock strip's fence
# so that no logic lands in the strip. The trunk's buffers join it when the tree is built. The
# global placer can neither take an empty fence nor a placement blockage beside its fences (it
# counts a blockage's area inside every fence).
insert_buffer -net core_clk -buffer_cell sg13g2_buf_16 -buffer_name core_clk_root
set root [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {$iterm getInst}]
set root [lindex $root 0]
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] == [dbu $core_x] && [[$row getBBox] yMin] == [dbu $core_y]} {
        set first_row $row
    }
}
set root_offset [snap [expr {($strip_width - [um [[$root getMaster] getWidth]]) / 2}] $site_width]
$root setOrient [$first_row getOrient]
$root setLocation [dbu [expr {$core_x + $root_offset}]] [dbu $core_y]
$root setPlacementStatus PLACED
fence clock_strip [list $root] $core_x $south_y $west_x $spine_y

foreach entry $layout {
    lassign $entry name insts low width
    fence $name $insts $low $spine_y [expr {$low + $width}] $north_y
}

write_db $::env(OUTPUT_DB)
