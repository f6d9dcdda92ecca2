source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/common/clock_tree.tcl
source flow/polarization/channel_buffers.tcl

# Every clock net stays on Metal4 and Metal5; the trunks take the double rule below.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

set ::clock_tree_built 0
read_sdc constraints/xpic_polarization_func.sdc
# Repair sees the scan paths too: the controls are free for the rest of the flow.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement

# CLOCK TREE
# IHP's Liberty allows a fanout of 8 on every pin, the clock's too: leaves hold at most 7
# registers, and the root is buffered every 200 um, which keeps the insertion within the
# partition's 2.0 ns share. The tree takes sg13g2_buf_8 throughout: with sg13g2_buf_16 at the
# root and on the list, the builder took it for all 761 buffers, 34,519 um2 or 2.8 points of
# the partition's utilization, which then ended over the floorplan's 57%.
set sram_pins [disconnect_sram_clocks]
clock_tree_synthesis -root_buf sg13g2_buf_8 -buf_list {sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 7 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -apply_ndr none
reconnect_sram_clocks $sram_pins
mark_clock_nets {core_clk rx_clk}
apply_trunk_rule
set_propagated_clock [all_clocks]
join_channel_buffers
detailed_placement

# TIMING AFTER THE TREE
# The SDC is read again once the tree exists, so that the port budgets count from the tree's
# mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/xpic_polarization_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR
# Slew and capacitance first, with the margins used at placement, since the first route read
# the reset tree's buffers at up to 1.7 ns of slew. Then setup, with sizing and the moves that
# proved safe at placement, and hold with a margin at the fast corner.
repair_design -slew_margin 20 -cap_margin 20

# PARTNER AND TRACKER OUTPUTS
# The top's exchange and trackers continue these outputs on long paths of their own, so each
# is driven as fast as the partition can, beyond its half-period budget: every buffer from the
# launching register to the port becomes an sg13g2_buf_4, and the register an sg13g2_sdfrbpq_2.
# On the first build with the new combiner, repair left sg13g2_buf_1 on these paths and
# partner_out_i[6] reached its pin 0.70 ns later than on the closure build.
set output_cells 0
foreach port [[ord::get_db_block] getBTerms] {
    if {![regexp {^(partner_out_|tracker_head_|tracker_ready)} [$port getName]]} {
        continue
    }
    set net [$port getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[regexp {^sg13g2_buf_[12]$} $master]} {
            replace_cell [get_cells [$driver getName]] sg13g2_buf_4
            incr output_cells
        } elseif {$master eq "sg13g2_sdfrbpq_1"} {
            replace_cell [get_cells [$driver getName]] sg13g2_sdfrbpq_2
            incr output_cells
        }
        if {![string match sg13g2_buf_* $master]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }
}
puts "CTS $output_cells cells on the partner and tracker outputs sized up"

repair_timing -setup -skip_last_gasp -setup_margin 0.05 -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -hold_margin 0.05
join_channel_buffers
detailed_placement
check_placement
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

write_db $::env(OUTPUT)
