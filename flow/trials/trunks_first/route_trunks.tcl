read_db build/polarization/5_1_grt.odb
set block [ord::get_db_block]
set trunks 0
set marked 0
foreach net [$block getNets] {
    if {[$net isSpecial]} { continue }
    if {[$net getNonDefaultRule] ne "NULL"} { incr trunks; continue }
    $net setSpecial
    $net clearGuides
    incr marked
}
puts "trunks $trunks, held $marked"
set_routing_layers -signal Metal4-Metal5 -clock Metal4-Metal5
detailed_route -droute_end_iter 10 \
    -output_drc build/trunk_trial/trunks_drc.rpt -verbose 1
foreach net [$block getNets] {
    if {[$net isSpecial] && [$net getSigType] ne "POWER" && [$net getSigType] ne "GROUND"} { $net clearSpecial }
}
write_db build/trunk_trial/trunks.odb
