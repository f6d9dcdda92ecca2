# PROBE: DOES THE ROUTER READ HELD TRUNKS?
# One router round on the partition's trunk database (the output of the first trunk session)
# with every trunk held as in flow/common/trunks.tcl; HOLD_TYPE GROUND also types the held
# nets as ground. The report's violations that name a held trunk show that the router reads
# the held shapes. Run from the repository's root:
#   HOLD_TYPE=SIGNAL DB=build/polarization/5_2_trunks.odb OUT=build/trunk_probe \
#   openroad -exit -no_init -threads 7 flow/trials/trunks_first/probe_held.tcl
read_db $::env(DB)
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/common/trunks.tcl
file mkdir $::env(OUT)
set held [hold_trunks]
set names {}
foreach {net wire} [lindex $held 0] {
    lappend names [$net getName]
    if {$::env(HOLD_TYPE) ne "SIGNAL"} {
        $net setSigType $::env(HOLD_TYPE)
    }
}
set f [open $::env(OUT)/names_$::env(HOLD_TYPE).txt w]
puts $f [join $names \n]
close $f
detailed_route -droute_end_iter 1 -output_drc $::env(OUT)/drc_$::env(HOLD_TYPE).rpt -verbose 1
