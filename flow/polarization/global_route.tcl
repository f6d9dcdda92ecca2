source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
source flow/polarization/channel_buffers.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5

# SRAM ROUTING BLOCKAGES
# The SRAMs' supply pins run upright on Metal4 over their whole height, with free tracks
# between them that the global router counts. The first route sent the pin channel's nets
# down across the tap SRAM there, and the detailed router left 259 Metal4 shorts against those
# pins. Metal2 to Metal4 are closed over both SRAMs, so the channel's nets leave at its two
# ends. The lowest micron stays open for access to the pins on the lower edge.
set pin_access [ord::microns_to_dbu 1.0]
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    foreach layer {Metal2 Metal3 Metal4} {
        odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [expr {[$box yMin] + $pin_access}] [$box xMax] [$box yMax]
    }
}

# The last overflows sit at the tap SRAM's south-east corner, where the pin channel's nets and
# two clock branches turn around the SRAM, so Metal3 to Metal5 keep more of their tracks here
# than the common setting gives them. The partner-corrected update step added its shift level
# beside that corner, and Metal4 then overflowed there too.
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.05

set ::clock_tree_built 1
read_sdc constraints/xpic_polarization_func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_propagated_clock [all_clocks]

# The nets over the slew or capacitance limit on their global routes are repaired in this
# stage (flow/common/global_route.tcl). On the release build most of the 252 slow slew pins
# were nets taken round the tap SRAM's ends, which placement had seen as straight lines.
set ::repair_violating_nets join_channel_buffers
set reports $::env(REPORTS)
source flow/common/global_route.tcl

write_db $::env(OUTPUT)
