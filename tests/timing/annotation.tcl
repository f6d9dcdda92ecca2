# UNANNOTATED DRIVERS
# A driver with loads but no parasitics would be timed as an ideal wire. Only the placement
# estimate leaves clock nets out, so a clock driver is counted apart. Each driver is printed
# under the given prefix, then the two counts, which are also returned as a list.
proc report_unannotated_drivers {prefix} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set unannotated 0
    set unannotated_clock 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set port [get_ports -quiet $name]
            if {$port eq ""} {
                error "$prefix unannotated driver $name is neither a pin nor a port"
            }
            set pin [sta::get_port_pin $port]
        }
        set loads 0
        set edges [[lindex [$pin vertices] end] out_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] eq "wire"} {
                incr loads
            }
        }
        $edges finish
        if {!$loads} {
            continue
        }
        if {[sta::is_clock $pin]} {
            incr unannotated_clock
            puts "$prefix unannotated clock driver $name"
        } else {
            incr unannotated
            puts "$prefix unannotated driver $name"
        }
    }
    puts "$prefix unannotated_drivers $unannotated"
    puts "$prefix unannotated_clock_drivers $unannotated_clock"
    return [list $unannotated $unannotated_clock]
}
