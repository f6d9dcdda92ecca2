source [file join [file dirname [info script]] flat_session.tcl]

# PARTITION CROSSINGS
# The top's SDC does not reach into the partitions, so each instance gets the Gray pointer
# bounds of the partition's own SDC here: one core_clk period (7.142 ns in both modes) with
# clock latency ignored, and no hold check across the asynchronous boundary.
proc pins_in {instance pattern} {
    set found {}
    foreach pin [get_pins -hierarchical $pattern] {
        if {[string match $instance/* [get_full_name $pin]]} {
            lappend found $pin
        }
    }
    return $found
}

foreach instance $partitions {
    set write_stage1 [pins_in $instance {*u_buffer_read/u_write_pointer_sync/stage1*/D}]
    set read_stage1 [pins_in $instance {*u_buffer_write/u_read_pointer_sync/stage1*/D}]
    if {![llength $write_stage1] || ![llength $read_stage1]} {
        error "flat timing: no Gray pointer synchronizer found in $instance"
    }
    set_max_delay -ignore_clock_latency 7.142 -from [get_clocks rx_clk] -to $write_stage1
    set_false_path -hold -from [get_clocks rx_clk] -to $write_stage1
    set_max_delay -ignore_clock_latency 7.142 -from [get_clocks core_clk] -to $read_stage1
    set_false_path -hold -from [get_clocks core_clk] -to $read_stage1
    puts "flat: $instance crossings [llength $write_stage1] write and [llength $read_stage1] read pointer bits"
}

# FIGURES
set report [open $::env(REPORT) w]
puts $report "flat timing of ratsnake_xpic with [llength $partitions] xpic_polarization instances"
puts $report "sdc $::env(SDC)"
puts $report "top $::env(TOP_NETLIST) $::env(TOP_SPEF)"
puts $report "partition $::env(PARTITION_NETLIST) $::env(PARTITION_SPEF)"
puts $report "unannotated_drivers $unannotated"
puts $report "unannotated_clock_drivers $unannotated_clock"
foreach {side name} {max setup min hold} {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    set count [sta::endpoint_violation_count $side]
    # An analysis with no path returns an infinite slack.
    if {$worst > 1.0} {
        puts $report "${name}_worst_slack_ns none"
    } else {
        puts $report [format "%s_worst_slack_ns %.3f" $name [expr {$worst * 1e9}]]
    }
    puts $report [format "%s_tns_ns %.3f" $name [expr {$total * 1e9}]]
    puts $report "${name}_violations $count"
}

# BOUNDARY PATHS
# Paths through a partition pin are the ones that neither level's own timing sees with both
# ends on its real clock tree.
set boundary [get_pins -of_objects [get_cells $partitions]]
foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends]} {
        # One path comes back for each path group, the asynchronous group among them.
        set slacks [lmap path $ends {get_property $path slack}]
        puts $report [format "%s_boundary_worst_slack_ns %.3f" $name [tcl::mathfunc::min {*}$slacks]]
    } else {
        puts $report "${name}_boundary_worst_slack_ns none"
    }
}
close $report

# CONSTRAINT COVERAGE
sta::redirect_file_append_begin $::env(REPORT)
puts "\nCONSTRAINT COVERAGE"
check_setup -verbose
sta::redirect_file_end

# WORST PATHS
sta::redirect_file_append_begin $::env(REPORT)
foreach {side name} {max SETUP min HOLD} {
    puts "\n$name ENDPOINTS"
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3
    puts "\n$name WORST PATHS"
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
    puts "\n$name WORST BOUNDARY PATH"
    report_checks -path_delay $side -through $boundary -fields {slew cap fanout} -digits 3
}
sta::redirect_file_end
puts "flat: report $::env(REPORT)"
