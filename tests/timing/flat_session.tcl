foreach name {LIBERTY TOP_NETLIST PARTITION_NETLIST TOP_SPEF PARTITION_SPEF SDC} {
    if {![info exists ::env($name)]} {
        error "flat session: $name is not set"
    }
}

# VIEWS
foreach lib $::env(LIBERTY) {
    read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PARTITION_NETLIST)
link_design ratsnake_xpic

# PARTITION INSTANCES
set partitions {}
foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq "xpic_polarization"} {
        lappend partitions [get_full_name $instance]
    }
}
set partitions [lsort $partitions]
if {$partitions ne {u_polarization0 u_polarization1 u_polarization2 u_polarization3}} {
    error "flat session: expected four xpic_polarization instances u_polarization0..3, found {$partitions}"
}
puts "flat: partitions $partitions"

# PARASITICS
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
    read_spef -path $instance $::env(PARTITION_SPEF)
}

# CONSTRAINTS
# The SDC is read as after the tree, so that the port budgets count from the propagated mean
# arrival. Note that the mean is taken over the registers of all five instances here.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARTITION EXCEPTION ACROSS THE BOUNDARY
# In shift mode the top's constraints time rx_rst_n into the partitions, where the read side
# takes it through a core_clk synchronizer that test mode does not bypass. The partition's own
# shift constraints give that first stage no hold check, since it is a crossing, and flat timing
# reads only the top's constraints, so the same exception is set here on each instance.
if {[info exists ::env(MODE)] && $::env(MODE) eq "shift"} {
    foreach instance $partitions {
        set first_stages [get_pins -quiet $instance/u_buffer_read/u_rx_reset_sync/stage1*/D]
        if {[llength $first_stages] == 0} {
            error "flat session: no read-side rx reset synchronizer in $instance"
        }
        set_false_path -hold -from [get_ports rx_rst_n] -to $first_stages
    }
    puts "flat: rx_rst_n first-stage hold exception set on [llength $partitions] partitions"
}

# UNANNOTATED DRIVERS
source [file join [file dirname [info script]] annotation.tcl]
lassign [report_unannotated_drivers flat:] unannotated unannotated_clock
