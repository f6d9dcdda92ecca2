source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/routing.tcl
read_sdc constraints/xpic_polarization_$::env(MODE).sdc
estimate_parasitics -placement

set report $::env(OUTPUT)
set digits 3

# SUMMARY
set summary [open $report w]
puts $summary "mode $::env(MODE), corner $corner, placed, ideal clocks"
puts $summary [format "setup_worst_slack_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
puts $summary [format "setup_tns_ns %.3f" [expr {[sta::total_negative_slack_cmd max] * 1e9}]]
puts $summary [format "hold_worst_slack_ns %.3f" [expr {[sta::worst_slack_cmd min] * 1e9}]]
close $summary

# CONSTRAINT COVERAGE
# Every endpoint must be constrained, so the stage fails otherwise.
set clean [check_setup -verbose >> $report]
if {!$clean} {
    error "check_setup found unconstrained or unclocked paths, see $report"
}

# WORST PATHS
report_checks -path_delay max -group_path_count 20 -format end -digits $digits >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits $digits >> $report

# PARTNER LOOP
# The partner_in register loads from the partner_in ports, and the combiner register drives
# the partner_out ports. The tap-0 product lies between them.
set partner_in_registers [get_fanout -from [get_ports partner_in_*] -endpoints_only -only_cells -flat]
set combiner_registers [get_fanin -to [get_ports {partner_out_i[*] partner_out_q[*]}] -startpoints_only -only_cells -flat]
report_checks -path_delay max -from $partner_in_registers -group_path_count 3 -format end -digits $digits >> $report
report_checks -path_delay max -from $partner_in_registers -fields {slew cap fanout} -digits $digits >> $report
report_checks -path_delay max -to $combiner_registers -group_path_count 3 -format end -digits $digits >> $report
report_checks -path_delay max -to $combiner_registers -fields {slew cap fanout} -digits $digits >> $report

# SRAM READ PATHS
foreach sram [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
    report_checks -path_delay max -from $sram -endpoint_path_count 1 -group_path_count 200 \
        -format end -digits $digits >> $report
    report_checks -path_delay max -from $sram -fields {slew cap fanout} -digits $digits >> $report
}

# ELECTRICAL CHECKS
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area >> $report
