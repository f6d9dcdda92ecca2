# VIEWS
source flow/common/views.tcl
read_db $::env(INPUT_DB)

# SCAN FLOPS
# Every flop of the top becomes its scan twin here, ahead of the grid, since scan_replace
# crashes on IHP once the grid exists. The scan pins stay open until the chains are stitched
# after placement.
scan_replace

write_db $::env(OUTPUT_DB)
