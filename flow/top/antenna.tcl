# ANTENNA DIODES AFTER THE TOP'S ECO
# The common round (eco_antenna_round) lets repair_antennas place its diodes, and the repair
# legalizes them inside the command, before they belong to a fence. At the top the gates stand
# in fences that only their members may enter, so that legalization found no site for them: the
# build of 1dc90c7 stopped with DPL-0036 on 5 diodes in the first round and 7 in the second, and
# left 6 nets over the ratio on Metal4 (worst 318.27 against 200 at hold3673/A).
#
# Here each gate pin that check_antennas reports over the ratio gets one sg13g2_antennanp
# (2.0154 um2 of diffusion, which raises the cumulative limit from 200 to over 3,200), made
# by odb. move_diodes_to_gates puts it beside its gate pin and joins it to the fence that holds
# it, every other cell is locked around detailed_placement, and a diode still over 20 um from its
# gate is taken out again. The nets that gained a diode are routed again whole: incremental
# global route, then the detailed router.

# The violating gate pins of a check_antennas report, each as {net instance pin}, with names as
# the report writes them: with a backslash before each bracket, which the database holds for
# some names (those of the synthesized netlist) and not for others (hold3674).
proc antenna_violations {report} {
    set violations {}
    set net ""
    set pin ""
    set fp [open $report r]
    foreach line [split [read $fp] "\n"] {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set net $name
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
            set pin $name
        } elseif {[string match *VIOLATED* $line]} {
            if {$net eq "" || $pin eq ""} {
                close $fp
                error "antenna report $report: a violation outside a net's pin: $line"
            }
            set entry [list $net [file dirname $pin] [file tail $pin]]
            if {$entry ni $violations} {
                lappend violations $entry
            }
        }
    }
    close $fp
    return $violations
}

# An object by the report's name, or by that name without its backslashes.
proc find_by_report_name {block kind name} {
    set object [$block find$kind $name]
    if {$object eq "NULL"} {
        set object [$block find$kind [string map {\\ {}} $name]]
    }
    return $object
}

proc top_antenna_round {reports} {
    set block [ord::get_db_block]
    set count [check_antennas -report_file $reports/eco_antenna_round1.rpt]
    if {$count == 0} {
        puts "Antenna: no net over the ratio after the ECO"
        return
    }
    set violations [antenna_violations $reports/eco_antenna_round1.rpt]
    if {[llength $violations] == 0} {
        error "check_antennas counted $count nets, and its report names no violating pin"
    }

    remove_fillers
    snapshot_masters
    set ::eco_nets [net_signatures]
    set ::eco_trunks {}
    global_route -start_incremental

    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set ::eco_antenna_diodes 0
    set made 0
    foreach entry $violations {
        lassign $entry net_name inst_name pin_name
        set net [find_by_report_name $block Net $net_name]
        set inst [find_by_report_name $block Inst $inst_name]
        if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            error "antenna report names $inst_name/$pin_name on $net_name, which the database lacks"
        }
        # Names go on from those of an earlier round, which the database already holds.
        while {[$block findInst eco_antenna_[incr ::eco_antenna_diodes]] ne "NULL"} {}
        set diode [odb::dbInst_create $block $master eco_antenna_$::eco_antenna_diodes]
        $diode setLocation {*}[$inst getLocation]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        incr made
        puts "Antenna: diode [$diode getName] for $inst_name/$pin_name on $net_name"
    }
    puts "Antenna: $made diodes for $count nets over the ratio"
    move_diodes_to_gates 0.0

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::eco_masters [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    remove_far_diodes 20.0

    global_route_changed_nets $reports
    detail_route_changed_nets $reports
}
