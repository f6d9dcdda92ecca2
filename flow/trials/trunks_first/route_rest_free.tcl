read_db build/trunk_trial/trunks.odb
set block [ord::get_db_block]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getNonDefaultRule] eq "NULL"} { $net clearGuides }
}
read_guides build/trunk_trial/grt.guide
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -droute_end_iter 10 -output_drc build/trunk_trial/rest_free_drc.rpt -verbose 1
write_db build/trunk_trial/rest_free.odb
