source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/routing.tcl

# GLOBAL ROUTE
# Only to measure congestion at placement. The routed guides are not kept.
global_route -allow_congestion -verbose -congestion_report_file $::env(OUTPUT).markers.rpt
