# TECHNOLOGY, CELLS AND SRAMS
if {[info exists ::env(READ_LEF)] && $::env(READ_LEF)} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(SRAM_LEFS) {
        read_lef $lef
    }
}

# TIMING CORNER
# One corner a session, so that no view mixes corners.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
foreach lib $::env(LIBERTY_$corner) {
    read_liberty $lib
}
