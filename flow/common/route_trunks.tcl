# CLOCK TRUNKS ALONE
# The first pass of flow/common/trunks.tcl, in a session of its own: every clock trunk without
# a wire is routed on Metal4 and Metal5 while the nets without wires wait. A level's own wire
# values are sourced where it has them (LEVEL_TCL).
source flow/common/views.tcl
read_db $::env(INPUT)
source flow/common/routing.tcl
foreach script [expr {[info exists ::env(LEVEL_TCL)] ? $::env(LEVEL_TCL) : {}}] {
    source $script
}
source flow/common/trunks.tcl
route_unrouted_trunks $::env(REPORTS) $::env(TAG)
write_db $::env(OUTPUT)
