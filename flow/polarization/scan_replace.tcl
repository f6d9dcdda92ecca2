source flow/common/views.tcl
read_db $::env(INPUT)

# SCAN FLOPS
# Replacement runs before the power grid is built, because scan_replace crashes on IHP once
# the grid exists.
scan_replace

# The scan enable reaches every scan flop now, so that placement and repair see its net.
# The chains' data inputs are stitched by location after placement.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL" || [$enable getNet] ne "NULL" || ![[$inst getMaster] isSequential]} {
        continue
    }
    $enable connect $scan_enable
    incr scan_flops
}
puts "Scan flops: $scan_flops"

write_db $::env(OUTPUT)
