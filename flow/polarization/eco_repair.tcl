# SRAM ROUTING BLOCKAGES
# The ECO's router crossed the tap SRAM on Metal4 in earlier trials and shorted to its supply,
# since the SRAM's LEF leaves gaps on Metal4 that its layout does not. While the ECO routes,
# every SRAM is blocked on Metal2 to Metal4 except a band of 3 um along its pin edge (the
# bottom edge, placed R0), and the blockages are taken out before the database is written.
proc sram_routing_boxes {} {
    set block [ord::get_db_block]
    set band [ord::microns_to_dbu 3.0]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        if {[$inst getOrient] ne "R0"} {
            error "ECO: SRAM [$inst getName] is placed [$inst getOrient], its pin edge is not the bottom"
        }
        set box [$inst getBBox]
        foreach layer {Metal2 Metal3 Metal4} {
            lappend boxes [list $layer [$box xMin] [expr {[$box yMin] + $band}] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}
proc block_sram_routing {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    foreach entry [sram_routing_boxes] {
        lassign $entry layer x0 y0 x1 y1
        odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
    }
    puts "ECO: [llength [sram_routing_boxes]] routing blockages over the SRAMs"
}
proc release_sram_routing {} {
    set block [ord::get_db_block]
    set wanted [sram_routing_boxes]
    set removed 0
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        set entry [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {$entry in $wanted} {
            odb::dbObstruction_destroy $obstruction
            incr removed
        }
    }
    if {$removed != [llength $wanted]} {
        error "ECO: $removed of [llength $wanted] SRAM routing blockages found to take out"
    }
    puts "ECO: $removed SRAM routing blockages taken out"
}
# REMAINING SLEW
# repair_design leaves a net over the slew limit where its driver has no stronger size
# (sg13g2_a22oi_1, sg13g2_xnor2_1), since it adds no buffer on a routed net, and where the
# size it chose still falls short. Each such driver takes the next stronger size of its cell
# that the library has, and where there is none a buffer goes at its output. insert_buffer
# is given the names, since it stopped with a segmentation fault while making one.
proc stronger_master {name} {
    if {![regexp {^(.*)_([0-9]+)$} $name -> base size]} {
        return ""
    }
    foreach stronger {2 4 8 16} {
        if {$stronger > $size && [[ord::get_db] findMaster ${base}_$stronger] ne "NULL"} {
            return ${base}_$stronger
        }
    }
    return ""
}

# SLEW MARGIN
# Drivers are listed from 5% under the design's slew limit, since the ECO's own route can make a
# net that it reroutes longer: in the fourth trunk attempt on the partition, the net of
# u_canceller/u_accumulate_i/_2466_ (sg13g2_a21oi_1, 320 um to its load) read 0.862 ns on the
# routed parasitics before the ECO, which repair_design (at a 10% margin) left as it was, and
# 0.921 ns after the ECO's route, against 0.9 ns. The limit is read from the level's
# constraints, and is set there again after the listing.
set ::eco_slew_margin 0.05

proc design_slew_limit {} {
    set sdc [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "constraints/xpic_polarization_func.sdc"}]
    set file [open $sdc]
    set text [read $file]
    close $file
    if {![regexp {\nset_max_transition\s+([0-9.]+)\s+\[current_design\]} $text -> limit]} {
        error "ECO: no design slew limit in $sdc"
    }
    return $limit
}

# Each driver of a net over the slew limit less the margin, with that net.
proc slew_violations {} {
    set limit [design_slew_limit]
    set_max_transition [expr {$limit * (1 - $::eco_slew_margin)}] [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set_max_transition $limit [current_design]
    set violations {}
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} {
            continue
        }
        set pin [sta::find_pin [lindex $line 0]]
        if {$pin eq "NULL"} {
            continue
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            lappend violations [list [sta::sta_to_db_inst [get_cells -of_objects $driver]] $net]
        }
    }
    return $violations
}

proc slew_drivers {} {
    set drivers [dict create]
    foreach violation [slew_violations] {
        lassign $violation inst net
        dict set drivers [$inst getName] $net
    }
    return $drivers
}

proc buffer_driver_output {inst net} {
    lassign [$inst getLocation] x y
    set index [incr ::eco_slew_buffers]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index
}

proc repair_remaining_slew {} {
    set ::eco_slew_buffers 0
    set block [ord::get_db_block]
    set resized 0
    dict for {name net} [slew_drivers] {
        set inst [$block findInst $name]
        set master [stronger_master [[$inst getMaster] getName]]
        if {$master ne ""} {
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr resized
        } else {
            buffer_driver_output $inst $net
        }
    }
    puts "ECO: drivers still over the slew limit after repair: $resized resized, $::eco_slew_buffers buffered"
}

# SLEW DRIVERS SENT BACK
# A driver that was over the slew limit on the routed parasitics, and whose new size went back
# at legalization, gets a buffer at its output. Its net then carries placement estimates, which
# read under the limit for a route round the tap SRAM, so the drivers are taken from the list
# made on the routed parasitics before repair (record_slew_drivers).
proc record_slew_drivers {} {
    set ::eco_slew_drivers [slew_drivers]
}

proc buffer_restored_slew_drivers {} {
    set block [ord::get_db_block]
    set buffered 0
    dict for {name net} $::eco_slew_drivers {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $::eco_masters $name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output $iterm
            }
        }
        set loads {}
        foreach iterm [[$output getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads [[$iterm getInst] getName]
            }
        }
        if {[llength $loads] == 1 && [string match eco_slew_buffer_* [lindex $loads 0]]} {
            continue
        }
        buffer_driver_output $inst $net
        incr buffered
    }
    puts "ECO: $buffered slew drivers sent back at legalization buffered"
}

# SRAM READ CLOCKS (R10)
# The tree gives each SRAM read port a branch of its own and hangs the SRAM clock pin one
# buffer level above its capture registers (flow/common/clock_tree.tcl), for the SRAMs' hold
# times on address and data. On the routed partition of 1dc90c7 that level put each SRAM
# 0.203 to 0.214 ns (input buffer) and 0.140 to 0.228 ns (tap) ahead of its capture registers
# at the slow corner, against at most 0.1 ns. The tap's second branch buffer drives 4 leaves
# and the first 6, which spreads the tap's registers by 0.09 ns. Here each SRAM's own leaf
# becomes an sg13g2_buf_4 with an sg13g2_buf_8 between it and the SRAM pin, which gives back
# most of the level, and the tap's lighter branch becomes an sg13g2_buf_8. A trial on the
# routed database with its extracted parasitics read 0.041 to 0.051 ns and 0.053 to 0.086 ns
# at the slow corner, 0.019 to 0.024 ns and 0.014 to 0.051 ns at the fast corner, and
# 0.727 ns of setup left on the tap's read path. Hold on the SRAM inputs then reads 0.046 ns
# (tap) at the fast corner, under the 0.1 ns to which the hold repair below works.
set ::sram_read_clocks {
    u_input_memory/u_macro/B_CLK {}
    u_tap_memory/u_macro/A_CLK {u_tap_memory_u_macro_A_CLK_branch_1}
}

# Latest arrival of the rising clock at a pin, in ns, from the clock's own paths.
proc clock_arrival {pin} {
    set best ""
    set paths [[lindex [[get_pins $pin] vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*clock prop*" [$path tag]]} {
            set time [expr {[$path arrival] * 1e9}]
            if {$best eq "" || $time > $best} {
                set best $time
            }
        }
    }
    $paths finish
    if {$best eq ""} {
        error "ECO: no clock arrival at $pin"
    }
    return $best
}

# Offsets of an SRAM read port's capture registers behind its clock pin, in ns, in rising
# order, slowest corner loaded first.
proc sram_read_offsets {pin} {
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    regexp {^(.*)/([AB])_CLK$} $pin -> sram port
    set sram_time [clock_arrival $pin]
    set offsets {}
    foreach register [sram_port_registers [$block findInst $sram] $port] {
        lappend offsets [expr {[clock_arrival [$register getName]/CLK] - $sram_time}]
    }
    if {![llength $offsets]} {
        error "ECO: no capture register found for $pin"
    }
    return [lsort -real $offsets]
}

proc report_sram_read_offsets {label} {
    foreach {pin branches} $::sram_read_clocks {
        set offsets [sram_read_offsets $pin]
        puts [format "ECO %s: %s %d capture registers %.3f to %.3f ns behind the SRAM" \
            $label $pin [llength $offsets] [lindex $offsets 0] [lindex $offsets end]]
    }
}

# SRAM READ CLOCK LEAF AND STAGE
# The fixed cells above give back a fixed share of the level, which differs from build to build:
# the partition of 6eae644 read 0.079 to 0.109 ns (input buffer) and 0.087 to 0.153 ns (tap)
# after them, outside the window. Once the tree's last edit is in, each SRAM's own leaf, the
# stage between it and the SRAM pin, and an optional third buffer between the two take the
# masters below that set the capture registers best inside the window: with none of them
# outside 0 to 0.1 ns behind the SRAM if any choice does that, and then the one best inside
# 0.01 to 0.085 ns. The stage and the SRAM pin keep at most 0.19 ns of slew (the tree's limit
# of 150 ps at the typical corner). The steps are uneven: on the partition of 6eae644 an
# sg13g2_dlygate4sd1_1 leaf moved the SRAM by 0.12 ns, a weaker stage by 0.01 to 0.03 ns, and a
# weaker leaf sometimes made the SRAM earlier, since its input loads the net above it less; the
# tap's registers spread over 0.066 ns, so only the third buffer's step put them all in the
# window. The cells stand beside the leaf and drive only each other.
set ::sram_leaf_masters {sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1 sg13g2_dlygate4sd1_1}
set ::sram_extra_masters {sg13g2_buf_4 sg13g2_buf_1}
set ::sram_stage_masters {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_1}

# A new cell joins the fence whose region it stands in, as the tree repeaters do
# (flow/polarization/eco.tcl): left out of the pin channel's group, the input buffer's third
# buffer was legalized 148 um away, out of the channel, and its net went 395 um round.
proc join_fence_at {inst} {
    lassign [$inst getLocation] x y
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                set group [lindex [$region getGroups] 0]
                if {[$inst getGroup] eq "NULL"} {
                    $group addInst $inst
                    puts "ECO: [$inst getName] joins [$group getName]"
                }
            }
        }
    }
}

# The stage's input on the leaf's net, or behind the third buffer.
proc sram_clock_extra {leaf_net extra extra_net stage on} {
    set stage_input [$stage findITerm A]
    set extra_input [$extra findITerm A]
    set extra_output [$extra findITerm X]
    $stage_input disconnect
    $extra_input disconnect
    $extra_output disconnect
    if {$on} {
        $extra_input connect $leaf_net
        $extra_output connect $extra_net
        $stage_input connect $extra_net
    } else {
        $stage_input connect $leaf_net
    }
}

proc tune_sram_read_clocks {} {
    set block [ord::get_db_block]
    foreach {pin branches} $::sram_read_clocks {
        set stage [$block findInst eco_sram_clock_[string map {/ _} $pin]]
        if {$stage eq "NULL"} {
            error "ECO: no SRAM clock stage for $pin"
        }
        set leaf_net [[$stage findITerm A] getNet]
        set leaf [$leaf_net getFirstOutput]
        if {$leaf eq "NULL"} {
            error "ECO: no leaf drives the SRAM clock stage of $pin"
        }
        set leaf [$leaf getInst]
        set name [$stage getName]_extra
        set extra [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
        set extra_net [odb::dbNet_create $block ${name}_net]
        $extra_net setSigType CLOCK
        [$extra findITerm VDD] connect [$block findNet VDD]
        [$extra findITerm VSS] connect [$block findNet VSS]
        lassign [$leaf getLocation] x y
        $extra setLocation $x $y
        $extra setPlacementStatus PLACED
        join_fence_at $extra
        join_fence_at $stage
        set stage_pin [$stage getName]/A
        set best ""
        set best_key 1e9
        foreach on {0 1} {
            sram_clock_extra $leaf_net $extra $extra_net $stage $on
            foreach leaf_master $::sram_leaf_masters {
                $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
                foreach extra_master [expr {$on ? $::sram_extra_masters : {none}}] {
                    if {$on} {
                        $extra swapMaster [[ord::get_db] findMaster $extra_master]
                    }
                    foreach stage_master $::sram_stage_masters {
                        $stage swapMaster [[ord::get_db] findMaster $stage_master]
                        set offsets [sram_read_offsets $pin]
                        set early [lindex $offsets 0]
                        set late [lindex $offsets end]
                        set slew [expr {max([get_property [get_pins $stage_pin] slew_max], [get_property [get_pins $pin] slew_max])}]
                        set outside [expr {max(0.0 - $early, $late - 0.1)}]
                        set key [expr {$outside > 0 ? 1.0 + $outside : max(0.01 - $early, $late - 0.085)}]
                        puts [format "ECO SRAM leaf: %s, %s and %s on %s, capture registers %.3f to %.3f ns behind the SRAM, slew %.3f ns" \
                            $leaf_master $extra_master $stage_master $pin $early $late $slew]
                        if {$slew <= 0.19 && $key < $best_key} {
                            set best [list $on $leaf_master $extra_master $stage_master]
                            set best_key $key
                        }
                    }
                }
            }
        }
        if {$best eq ""} {
            error "ECO: no leaf and stage keep the SRAM clock of $pin within its slew"
        }
        lassign $best on leaf_master extra_master stage_master
        sram_clock_extra $leaf_net $extra $extra_net $stage $on
        $leaf swapMaster [[ord::get_db] findMaster $leaf_master]
        $stage swapMaster [[ord::get_db] findMaster $stage_master]
        if {$on} {
            $extra swapMaster [[ord::get_db] findMaster $extra_master]
        } else {
            odb::dbInst_destroy $extra
            odb::dbNet_destroy $extra_net
        }
        puts "ECO: ahead of $pin the leaf [$leaf getName] is an $leaf_master, the third buffer $extra_master, the stage $stage_master"
    }
}

proc balance_sram_read_clocks {} {
    set block [ord::get_db_block]
    foreach {pin branches} $::sram_read_clocks {
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: no SRAM clock pin $pin"
        }
        set leaf [[[$iterm getNet] getFirstOutput] getInst]
        if {![string match *_leaf_sram [$leaf getName]]} {
            error "ECO: $pin is driven by [$leaf getName], not by its own SRAM leaf"
        }
        $leaf swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        lassign [$leaf getLocation] x y
        set name eco_sram_clock_[string map {/ _} $pin]
        # Made in the database itself: insert_buffer stops with EST-0104 once the routed
        # parasitics are read.
        set stage [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] $name]
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        set upper [$iterm getNet]
        $iterm disconnect
        [$stage findITerm A] connect $upper
        [$stage findITerm X] connect $net
        $iterm connect $net
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        foreach branch $branches {
            set inst [$block findInst $branch]
            if {$inst eq "NULL"} {
                error "ECO: no branch buffer $branch"
            }
            $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
        }
        puts "ECO: $pin now behind [[[$net getFirstOutput] getInst] getName] on [$net getName]; [llength $branches] branch buffers resized"
    }
}

# TRUNK RULE
# A trunk to which the route's antenna rounds added a diode counts as a leaf for
# apply_trunk_rule, since a diode is no tree cell. Every net that had the rule when the ECO
# started gets it back, so that its wire is held and not routed again. Without this,
# core_clk of the partition lost its rule with three diodes on it, and the ECO's route left
# its port pin open.
proc keep_trunk_rule {} {
    set block [ord::get_db_block]
    set kept 0
    foreach name $::eco_trunks {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getNonDefaultRule] eq "NULL"} {
            assign_ndr -ndr clock_trunk -net $name
            incr kept
        }
    }
    puts "ECO: $kept trunks with a diode keep the double rule"
}
