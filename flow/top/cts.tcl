# VIEWS
source flow/common/views.tcl
foreach corner $::env(CORNERS) {
    read_liberty -corner $corner [regsub {_slow\.lib$} $::env(PARTITION_LIB) _$corner.lib]
}
read_db $::env(INPUT_DB)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/top/wire_values.tcl
source flow/common/clock_tree.tcl
source flow/top/fences.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

set block [ord::get_db_block]
proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

# A buffer of the trunk, placed at a point and put in the fence that holds it, or else the
# nearest one, so that legalization keeps it there.
proc trunk_buffer {name input x y {cell sg13g2_buf_16}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set inst [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    set nearest {}
    foreach region [$block getRegions] {
        foreach box [$region getBoundaries] {
            set dx [expr {max([$box xMin] - [dbu $x], 0, [dbu $x] - [$box xMax])}]
            set dy [expr {max([$box yMin] - [dbu $y], 0, [dbu $y] - [$box yMax])}]
            set gap [expr {hypot($dx, $dy)}]
            if {$nearest eq "" || $gap < [lindex $nearest 0]} {
                set nearest [list $gap $region]
            }
        }
    }
    [lindex [[lindex $nearest 1] getGroups] 0] addInst $inst
    return $output
}

# Buffers every step along a straight run from one point to another; returns the last net.
proc trunk_run {prefix input x0 y0 x1 y1 step} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set count [expr {max(1, int(ceil($length / $step)))}]
    set net $input
    for {set index 1} {$index <= $count} {incr index} {
        set x [expr {$x0 + ($x1 - $x0) * $index / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $index / $count}]
        set net [trunk_buffer ${prefix}_$index $net $x $y]
    }
    return $net
}

# ROOT BUFFER
# The floorplan's root buffer only held the clock strip's fence through placement. The trunk
# below starts from the core_clk pin itself.
set root [$block findInst core_clk_root]
if {$root eq "NULL"} {
    set root [lindex [lmap iterm [[[$block findBTerm core_clk] getNet] getITerms] {$iterm getInst}] 0]
}
set clock_net [[$root findITerm A] getNet]
set root_output [[$root findITerm X] getNet]
foreach iterm [$root_output getITerms] {
    if {[$iterm getInst] ne $root} {
        $iterm disconnect
        $iterm connect $clock_net
    }
}
odb::dbInst_destroy $root
odb::dbNet_destroy $root_output

# PARTITION CLOCK PINS
# The partitions come off the net, so that the tree builder balances only the top's own
# registers and gates. The partitions get the H below.
set partition_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] isBlock]} {
        lappend partition_pins $iterm
    }
}
foreach iterm $partition_pins {
    $iterm disconnect
}
puts "CTS partition clock pins off the tree: [llength $partition_pins]"

# TRUNK
# From the core_clk pin north through the clock strip to the spine's centre line, then east
# along it to the middle between the partition pairs, where the H and the top's own tree start.
set strip [lindex [[$block findRegion clock_strip] getBoundaries] 0]
set strip_x [expr {[um [expr {([$strip xMin] + [$strip xMax]) / 2}]] - 4.0}]
set pin_points {}
foreach iterm $partition_pins {
    set box [$iterm getBBox]
    lappend pin_points [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set pin_ys [lmap point $pin_points {lindex $point 2}]
set spine_centre [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set pin_xs [lsort -real [lmap point $pin_points {lindex $point 1}]]
set west_pair [expr {([lindex $pin_xs 0] + [lindex $pin_xs 1]) / 2}]
set east_pair [expr {([lindex $pin_xs 2] + [lindex $pin_xs 3]) / 2}]
set h_centre [expr {($west_pair + $east_pair) / 2}]
set trunk_step 300.0

set net [trunk_run core_clk_strip $clock_net $strip_x [um [$strip yMin]] $strip_x $spine_centre $trunk_step]
set net [trunk_run core_clk_spine $net $strip_x $spine_centre $h_centre $spine_centre $trunk_step]
set h_root $net

# H TO THE PARTITIONS
# Each arm ends between the two pins of its pair, whose buffer drives both.
set west_net [trunk_run core_clk_h_west $h_root $h_centre $spine_centre $west_pair $spine_centre $trunk_step]
set east_net [trunk_run core_clk_h_east $h_root $h_centre $spine_centre $east_pair $spine_centre $trunk_step]
foreach point $pin_points {
    lassign $point iterm x y
    $iterm connect [expr {$x < $h_centre ? $west_net : $east_net}]
}

# TOP REGISTER TREE
# The top's registers and gates hang from a buffer at the H centre. The tree builder works only
# below it (and on rx_clk), so that the trunk is not buffered again.
set top_root [trunk_buffer core_clk_top $h_root $h_centre [expr {$spine_centre - 5.0}]]
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] getName] ne "core_clk_strip_1"} {
        $iterm disconnect
        $iterm connect $top_root
    }
}
set tree_nets [list [$top_root getName] rx_clk]
foreach inst [$block getInsts] {
    if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
keep_in_fences
detailed_placement

# CLOCK TREE
# IHP's fanout limit of 8 holds on clock pins too: leaves take at most 7 registers.
clock_tree_synthesis -clk_nets [join $tree_nets] -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 150 -apply_ndr none
mark_clock_nets {core_clk rx_clk}

# CLOCK FANOUT
# IHP's fanout limit of 8 holds on clock nets too. In the second route the tree builder gave the
# root buffer of one gated branch (the register bank's table clock) 16 loads. Such a net gets
# one more level: its loads, in order along x, go in groups of up to 7 to new buffers placed at
# each group's centre.
proc split_clock_fanout {limit} {
    set block [ord::get_db_block]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] ok x y
                lappend loads [list $iterm [um $x] [um $y]]
            }
        }
        if {[llength $loads] <= $limit} continue
        set loads [lsort -real -index 1 $loads]
        set groups [expr {int(ceil([llength $loads] / 7.0))}]
        set size [expr {int(ceil([llength $loads] / double($groups)))}]
        puts "CTS fanout: [$net getName] drives [llength $loads], split into $groups groups"
        for {set group 0} {$group < $groups} {incr group} {
            set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
            if {$members eq ""} continue
            set xs [lmap member $members {lindex $member 1}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            set ys [lmap member $members {lindex $member 2}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
            set name [string map {\\ {} / _ . _ [ _ ] _} [$net getName]]_fanout_$group
            set output [trunk_buffer $name $net $x $y sg13g2_buf_8]
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
        }
        incr split
    }
    return $split
}
puts "CTS fanout: [split_clock_fanout 8] clock nets split"

# FAR CLOCK SINKS
# The tree builder's clusters can hold sinks far from their buffer. In the last build one leaf of
# rx_clk had its sg13g2_buf_16 about 1,050 um from its four lost-count registers, which broke the
# clock transition limit at the typical corner (155.9 ps against 150 ps). Registers and gates
# over 400 um from the buffer of their leaf get a buffer of their own at their centre.
#
# The far sinks of a leaf go in groups, each within the limit of its first member, and each
# group gets its own buffer. In the build of 953e78c the four far gates of one leaf shared one
# buffer: the configuration decoder's CRC and capture gates in the stem and two output-edge gates
# at the west edge, about 1,450 um apart. The buffer stood at their centre, about 1,230 um from the
# CRC gate, whose registers were then the latest sinks of the flat tree and set its skew (0.871
# ns against 0.7 ns at the slow corner).
#
# A far group of core_clk hangs instead on a chain of its own from the top tree's root, with as
# many buffers as the leaf's path below the root has and one more, where that way is at least
# 200 um shorter than the way through the leaf. A group that the builder clustered into a distant
# leaf then no longer arrives after every other sink.
proc far_sink_groups {far limit} {
    set groups {}
    foreach member $far {
        lassign $member iterm x y
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            lassign [lindex [lindex $groups $index] 0] - x0 y0
            if {abs($x - $x0) + abs($y - $y0) <= $limit} {
                lset groups $index [concat [lindex $groups $index] [list $member]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend groups [list $member]
        }
    }
    return $groups
}

proc root_depth {net root_net} {
    set depth 0
    while {$net ne $root_net} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] || $depth > 20} {
            return -1
        }
        incr depth
        set net [[$driver findITerm A] getNet]
    }
    return $depth
}

proc split_far_clock_sinks {limit} {
    set block [ord::get_db_block]
    set root [$block findInst core_clk_top]
    set root_net [[$root findITerm X] getNet]
    lassign [$root getLocation] root_x root_y
    set root_x [um $root_x]
    set root_y [um $root_y]
    set split 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} continue
        set driver ""
        set far {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} continue
        lassign [$driver getAvgXY] ok driver_x driver_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]]} continue
            lassign [$iterm getAvgXY] ok x y
            if {[um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $limit} {
                lappend far [list $iterm [um $x] [um $y]]
            }
        }
        if {$far eq ""} continue
        set depth [root_depth $net $root_net]
        set driver_x [um $driver_x]
        set driver_y [um $driver_y]
        set groups [far_sink_groups $far $limit]
        set index 0
        foreach group $groups {
            set xs [lmap member $group {lindex $member 1}]
            set ys [lmap member $group {lindex $member 2}]
            set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
            set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
            # The first group keeps the name that a single far buffer had.
            set name [string map {\\ {} / _ . _ [ _ ] _} [$net getName]]_far[expr {$index == 0 ? "" : "_$index"}]
            set input $net
            set distance [expr {abs($x - $root_x) + abs($y - $root_y)}]
            set through_leaf [expr {abs($driver_x - $root_x) + abs($driver_y - $root_y) + abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$depth > 0 && $distance < $through_leaf - 200.0} {
                set stages [expr {max($depth, int(ceil($distance / 300.0)) - 1)}]
                set input $root_net
                for {set stage 1} {$stage <= $stages} {incr stage} {
                    set share [expr {double($stage) / ($stages + 1)}]
                    set input [trunk_buffer ${name}_chain_$stage $input \
                                   [expr {$root_x + ($x - $root_x) * $share}] [expr {$root_y + ($y - $root_y) * $share}]]
                }
                puts "CTS far sinks: $name fed from the root through $stages buffers, its leaf $depth deep"
            }
            set output [trunk_buffer $name $input $x $y sg13g2_buf_8]
            foreach member $group {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $output
            }
            puts "CTS far sinks: [llength $group] of [$net getName] moved to $name"
            incr index
        }
        incr split
    }
    return $split
}
puts "CTS far sinks: [split_far_clock_sinks 400.0] clock nets given a buffer at their far sinks"
apply_trunk_rule

# FENCE MEMBERSHIP
# Tree buffers join no group. Each joins the fence it stands in, the clock strip's included, or
# the nearest one when it landed off the rows, as the repair buffers did at placement.
join_fences
detailed_placement

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE TO THE PARTITIONS
# The top's registers must see the clock when the partitions' registers do: at the partition
# pin plus the latency that the partition's timing view gives. Buffers go in series above the
# top's own tree, one at a time, while its mean arrival is short of that by more than half a
# buffer's delay.
proc view_latency {path} {
    set text [read [open $path]]
    regexp -indices {pin *\( *"?core_clk"? *\)} $text start
    set start [lindex $start 0]
    set at [string first "max_clock_tree_path" $text $start]
    regexp {values\("([0-9.]+)"\)} [string range $text $at [expr {$at + 300}]] -> latency
    return $latency
}
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set partition_latency [view_latency $::env(PARTITION_LIB)]
set partition_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == xpic_polarization"] -filter "name == core_clk"]
set top_clock_pins {}
foreach pin [get_pins -of_objects [all_registers -cells] -filter "direction == input"] {
    if {[get_property $pin is_clock] && [get_property [get_cells -of_objects $pin] ref_name] ne "xpic_polarization"} {
        lappend top_clock_pins $pin
    }
}
set target [expr {[tcl::mathfunc::max {*}[lmap pin $partition_clock_pins {get_property $pin arrival_max_rise}]] + $partition_latency}]
set delay_cells 0
set step 0.0
while {1} {
    set top_mean [mean_arrival $top_clock_pins]
    puts [format "CTS balance: partition registers %.3f ns, top registers %.3f ns, %d delay buffers" $target $top_mean $delay_cells]
    if {$delay_cells > 0} {
        set step [expr {$top_mean - $last_mean}]
    }
    if {$target - $top_mean < max(0.05, $step / 2) || $delay_cells >= 24} {
        break
    }
    set last_mean $top_mean
    set driver [$block findInst core_clk_top]
    set output [[$driver findITerm X] getNet]
    lassign [$driver getLocation] x y
    set delayed [trunk_buffer core_clk_delay_$delay_cells $output [um $x] [expr {[um $y] - 4.0}]]
    set delay_inst [$block findInst core_clk_delay_$delay_cells]
    foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [$iterm getInst] ne $delay_inst} {
            $iterm disconnect
            $iterm connect $delayed
        }
    }
    incr delay_cells
    keep_in_fences
    detailed_placement
    estimate_parasitics -placement
}
# USEFUL SKEW AT THE EXCHANGE
# The exchange's rescale registers take the partitions' partner_out pins, which come out of
# each partition's tree, and their saturation logic drives the partner_in pins. Their gates'
# clock is delayed, one buffer at a time, while the worst path into them misses setup and the
# worst path out of them has at least 0.8 ns more slack. The two sides move apart after the
# tree: in the build of f196686 the worst path into the registers went from -0.391 ns here to
# +0.16 ns at sign-off, and the worst path out of them from -0.210 to -0.467 ns, so the margin
# of 0.8 ns leaves them about even once routed.
# More skew does not pay: aimed at 0.6 ns, 14 buffers made hold repair put three delay cells on
# the paths from partner_out_mode, and global route read -1.37 ns on them against -0.88 ns with
# 11 buffers.
set rescale_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1" *u_rescale/u_sample_gate/u_cell]
set rescale_registers [get_cells -hierarchical {*u_rescale/rounded_* *u_rescale/lost_*}]
set rescale_data [get_pins -of_objects $rescale_registers -filter "lib_pin_name == D"]
set skew_buffers 0
while {$skew_buffers < 12} {
    set slack [get_property [lindex [find_timing_paths -path_delay max -to $rescale_data] 0] slack]
    set slack_out [get_property [lindex [find_timing_paths -path_delay max -from $rescale_registers] 0] slack]
    puts [format "CTS exchange: worst setup into the rescale registers %.3f ns, out of them %.3f ns, %d buffers on each gate's clock" \
        $slack $slack_out $skew_buffers]
    if {$slack >= 0.05 || $slack_out - $slack < 0.8} {
        break
    }
    foreach gate $rescale_gates {
        set clock_pin [[sta::sta_to_db_inst $gate] findITerm CLK]
        set input [$clock_pin getNet]
        lassign [[$clock_pin getInst] getLocation] x y
        set name [string map {/ _ . _ [ _ ] _} [get_full_name $gate]]_skew_$skew_buffers
        set delayed [trunk_buffer $name $input [um $x] [expr {[um $y] + 4.0}]]
        $clock_pin disconnect
        $clock_pin connect $delayed
    }
    incr skew_buffers
    keep_in_fences
    detailed_placement
    estimate_parasitics -placement
}

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Electrical repair first: in the second route 215 pins broke the slew limit after routing,
# most of them clock-gate enables on the reset's nets (one nand2_2 drove 649 fF).
repair_design -slew_margin 20 -cap_margin 20

# WEAK BUFFERS
# Each sg13g2_buf_1 or sg13g2_buf_2 of the top whose output slew at the slow corner, on the
# placement estimate, is over 0.3 ns becomes an sg13g2_buf_4 before setup and hold repair. The
# closure build's config decoder paths (5 of its failing endpoints, -0.293 ns at
# u_register_bank/step_table[10]) ran from word_select_q[6] through four sg13g2_buf_1 in a row,
# each driving 80 to 135 fF at up to 0.85 ns of slew after routing, 3.3 ns in all. Setup repair
# here did not size them, and the ECO sent most of its sizes back, since legalization would
# have moved them.
set weak_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[get_property [get_pins [$inst getName]/X] slew_max] > 0.3} {
        replace_cell [get_cells [$inst getName]] sg13g2_buf_4
        incr weak_buffers
    }
}
puts "CTS $weak_buffers weak buffers sized to sg13g2_buf_4"

repair_timing -setup -skip_last_gasp -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.05

# CORE RESET REMOVAL IN SHIFT MODE
# In shift mode core_rst_n is timed from the registers' mean clock arrival, and the top's own
# synchronizer stands 0.33 ns later on the tree, so removal missed by 0.086 ns at the fast
# corner. The flow's constraints leave the reset untimed and hold repair skips removal checks,
# so a delay cell goes ahead of the synchronizer's two reset pins. Recovery in shift mode has
# over 18 ns to spare.
set reset_pins {}
foreach stage {stage1 stage2} {
    lappend reset_pins [[$block findInst "u_core_reset/${stage}\$_DFF_PN0_"] findITerm RESET_B]
}
set reset_net [[lindex $reset_pins 0] getNet]
lassign [[lindex $reset_pins 0] getAvgXY] ok reset_x reset_y
set delayed_reset [trunk_buffer core_reset_removal_delay $reset_net [um $reset_x] [expr {[um $reset_y] + 4.0}] \
                       sg13g2_dlygate4sd3_1]
$delayed_reset setSigType SIGNAL
foreach iterm $reset_pins {
    $iterm disconnect
    $iterm connect $delayed_reset
}
join_fences
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(OUTPUT_DB)
