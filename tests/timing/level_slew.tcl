# SLEW AND CAPACITANCE OF ONE LEVEL
# One level alone (the partition, or the top over the partitions' timing views), with its own
# constraints of one mode, at one corner, on its routed parasitics: every pin and port over its
# transition limit, the constraints' clock-path limit included, and every driver over its
# capacitance limit. level_slew.py judges the output.
foreach name {LIBERTY NETLIST SPEF SDC DESIGN} {
    if {![info exists ::env($name)]} {
        error "level slew: $name is not set"
    }
}
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
# CLOCK-PATH LIMITS
# OpenSTA's check holds every pin to the design's limit, clock pins too (on the bad input its
# report gives the clock buffer's input the 0.9 ns design limit). The constraints'
# set_max_transition -clock_path values are therefore taken as the SDC sets them, clock by
# clock, and the clock network is checked against them below.
set ::level_clock_limits [dict create]
rename set_max_transition level_set_max_transition
proc set_max_transition {args} {
    if {"-clock_path" in $args} {
        set values [lsearch -all -inline -not -regexp $args {^-}]
        if {[llength $values] != 2} {
            error "level slew: cannot read set_max_transition $args"
        }
        lassign $values limit clocks
        foreach clock $clocks {
            dict set ::level_clock_limits [get_name $clock] $limit
        }
    }
    uplevel 1 [list level_set_max_transition {*}$args]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

source [file join [file dirname [info script]] annotation.tcl]
report_unannotated_drivers level:

# Each check of OpenSTA is printed between markers, so that the judge can tell an empty list
# from a report that was never written.
foreach check {max_slew max_capacitance} {
    sta::redirect_string_begin
    report_check_types -$check -violators
    set text [sta::redirect_string_end]
    puts "level: begin $check"
    puts $text
    puts "level: end $check"
}

# CLOCK NETWORK
# From each clock's source through wires and combinational arcs (buffers, inverters, clock
# gates) to the clock pins of registers and SRAMs: every pin on the way, the source port
# included, with its worse edge's slew and the tightest limit of the clocks that reach it.
set pin_limits [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $::level_clock_limits $name]} {
        puts "level: clock_without_limit $name"
        continue
    }
    set limit [dict get $::level_clock_limits $name]
    set queue {}
    foreach source [get_property $clock sources] {
        lappend queue [lindex [$source vertices] end]
    }
    set seen [dict create]
    while {[llength $queue]} {
        set vertex [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set pin [$vertex pin]
        set pin_name [get_full_name $pin]
        if {[dict exists $seen $pin_name]} {
            continue
        }
        dict set seen $pin_name 1
        if {![dict exists $pin_limits $pin_name] || [lindex [dict get $pin_limits $pin_name] 1] > $limit} {
            dict set pin_limits $pin_name [list $pin $limit]
        }
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] in {wire combinational}} {
                lappend queue [$edge to]
            }
        }
        $edges finish
    }
    puts "level: clock $name limit $limit pins [dict size $seen]"
}
set over 0
set worst_name ""
set worst_slew -1.0
set worst_limit 0.0
dict for {pin_name entry} $pin_limits {
    lassign $entry pin limit
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew - $limit > $worst_slew - $worst_limit || $worst_name eq ""} {
        lassign [list $pin_name $slew $limit] worst_name worst_slew worst_limit
    }
    if {$slew > $limit} {
        puts [format "level: clock_pin_over %s %.4f %.4f" $pin_name $slew $limit]
        incr over
    }
}
puts [format "level: clock_worst %s %.4f %.4f" $worst_name $worst_slew $worst_limit]
puts "level: clock_pins [dict size $pin_limits] over $over"
