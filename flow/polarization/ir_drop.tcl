source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/routing.tcl
read_sdc constraints/xpic_polarization_func.sdc
estimate_parasitics -placement

# STATIC IR DROP
# An estimate before the workload's activity is known: every input toggles in one cycle of
# five, and the supply pins on TopMetal1 feed the grid along their whole length.
set_power_activity -input -activity 0.2
report_power
analyze_power_grid -net VDD -voltage_file $::env(OUTPUT).VDD.csv
analyze_power_grid -net VSS -voltage_file $::env(OUTPUT).VSS.csv
