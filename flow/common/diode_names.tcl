# DIODE NAMES
# repair_antennas names its diodes ANTENNA_1, ANTENNA_2 and so on, counting on from the first
# free number when it first runs in a session, and it creates the next name even where that
# name is taken: odb then returns no instance, and OpenROAD stopped with signal 11
# (dbInst::getBBox in setDiodeLoc) in a partition's ECO round whose database held ANTENNA_1 to
# ANTENNA_92 with gaps left by diodes taken out. Each session that repairs antennas numbers the
# diodes again from 1 in their order as soon as it has read the database, so that every number
# above the last is free. It must come before any detailed route: the router keeps the instance
# names that it read, and a rename between two routes stopped the second with DRT-0297.
proc compact_diode_names {} {
    set numbered {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^ANTENNA_([0-9]+)$} [$inst getName] -> number]} {
            lappend numbered [list $number $inst]
        }
    }
    set next 1
    set renamed 0
    foreach entry [lsort -integer -index 0 $numbered] {
        lassign $entry number inst
        if {$number != $next} {
            if {![$inst rename ANTENNA_$next]} {
                error "diode [$inst getName] could not be renamed ANTENNA_$next"
            }
            incr renamed
        }
        incr next
    }
    puts "Antenna: $renamed of [llength $numbered] diodes numbered again"
}
