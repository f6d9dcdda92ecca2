# The slew passes of the ECO name their buffers from 1 in every round, so those of the first
# round are renamed before the second.
read_db $::env(INPUT_DB)
set renamed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^eco_slew_buffer_([0-9]+)$} [$inst getName] -> index]} {
        $inst rename eco_first_slew_buffer_$index
        [[$inst findITerm X] getNet] rename eco_first_slew_net_$index
        incr renamed
    }
}
puts "ECO: $renamed slew buffers of the first round renamed"
write_db $::env(OUTPUT_DB)
