read_db build/trunk_trial/trunks_held.odb
set block [ord::get_db_block]
read_guides build/trunk_trial/grt.guide
# TRUNKS HELD
# The router crashed writing its result (signal 11 in updateDbAccessPoints) while the held
# trunks' pins kept the access points of the first pass, so those are cleared.
set held {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net clearGuides
        foreach iterm [$net getITerms] { $iterm clearPrefAccessPoints }
        set wire [$net getWire]
        $wire detach
        lappend held $net $wire
    }
}
puts "trunks held as obstructions, wires detached: [expr {[llength $held] / 2}]"
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
detailed_route -droute_end_iter 10 -output_drc build/trunk_trial/rest_held_drc.rpt -verbose 1
foreach {net wire} $held {
    $wire attach $net
}
write_db build/trunk_trial/rest_held.odb
