source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/dont_use.tcl
source flow/common/routing.tcl
read_sdc constraints/xpic_polarization_func.sdc

# PORT BUFFERS
# Every port drives or is driven by one buffer beside its pin, so the top sees the same load
# and drive on all copies of the partition.
buffer_ports -inputs -outputs

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# ELECTRICAL REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(OUTPUT)
