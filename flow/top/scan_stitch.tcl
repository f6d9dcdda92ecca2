# VIEWS
source flow/common/views.tcl
read_db $::env(INPUT_DB)

set block [ord::get_db_block]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# CLOCK DOMAINS
# A flop's domain is the clock port that its clock pin leads back to, through buffers,
# inverters and clock gates.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            error "no driver on clock net [$net getName]"
        }
        set inst [$driver getInst]
        set input [expr {[string match sg13g2_slgcp* [[$inst getMaster] getName]] ? "CLK" : "A"}]
        set net [[$inst findITerm $input] getNet]
    }
}

set flops {core_clk {} rx_clk {}}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    dict lappend flops [clock_port [$inst findITerm CLK]] $inst
}

# ORDER
# Each chain runs as a U that starts and ends at the scan pins on the east edge: west along the
# upper half of the die and back east along the lower half, in columns that turn at their
# ends. A synchronizer's first stage is always followed by its second stage, so no chain ends
# on it and it feeds nothing else in shift.
set column_width 20.0
set die [$block getDieArea]
set middle [expr {([um [$die yMin]] + [um [$die yMax]]) / 2}]

proc location_order {insts column_width middle} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set x [um $x]
        set y [um $y]
        set upper [expr {$y >= $middle}]
        set column [expr {int(floor($x / $column_width))}]
        if {$upper} {
            set major [expr {100000 - $column}]
        } else {
            set major [expr {200000 + $column}]
        }
        set minor [expr {($column % 2 == 0) == $upper ? $y : -$y}]
        lappend keyed [list $major $minor $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc chain_order {insts column_width middle} {
    set ordered [location_order $insts $column_width $middle]
    set follower {}
    foreach inst $ordered {
        if {![regexp {stage1} [$inst getName]]} continue
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
                dict set follower [$inst getName] [$iterm getInst]
            }
        }
    }
    set placed {}
    set chain {}
    foreach inst $ordered {
        if {[dict exists $placed [$inst getName]]} continue
        lappend chain $inst
        dict set placed [$inst getName] 1
        if {[dict exists $follower [$inst getName]]} {
            set next [dict get $follower [$inst getName]]
            if {![dict exists $placed [$next getName]]} {
                lappend chain $next
                dict set placed [$next getName] 1
            }
        }
    }
    return $chain
}

# STITCHING
set scan_enable [[$block findBTerm scan_en] getNet]
foreach {index clock} {8 core_clk 9 rx_clk} {
    set chain [chain_order [dict get $flops $clock] $column_width $middle]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    foreach inst $chain {
        [$inst findITerm SCE] connect $scan_enable
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "scan_chain${index}_[$inst getId]"]
        }
        set previous [$q getNet]
    }
    set out [$block findBTerm "scan_out\[$index\]"]
    set tie [$out getNet]
    $out disconnect
    $out connect $previous
    if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
        set cell [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $tie
    }
    puts "SCAN chain $index on $clock: [llength $chain] flops, from [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

write_db $::env(OUTPUT_DB)
