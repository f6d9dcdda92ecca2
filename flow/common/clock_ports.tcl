# CLOCK PORT BUFFERS
# The tree builder puts its root buffer at the middle of the sinks, so a clock port drives a
# long wire to it. A buffer beside the pin takes every load of the port's net, so the port
# drives one input a few microns away and the buffer drives the wire. It returns the buffer's
# output net; legalization and routing are the caller's. A port that has its buffer already, as
# in the top's second ECO round, is left as it is.
proc buffer_clock_port {port master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set input [$bterm getNet]
    set loads [$input getITerms]
    set name clock_port_${port}
    set existing [$block findInst $name]
    if {$existing ne "NULL"} {
        puts "Clock port $port: $name is in place already"
        return [[$existing findITerm X] getNet]
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach load $loads {
        $load disconnect
        $load connect $output
    }
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    # At the pin, just inside the core; legalization takes it to the nearest free site.
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
    set y [expr {max([$pin yMin], [$core yMin])}]
    set y [expr {min($y, [$core yMax] - $height)}]
    set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    puts "Clock port $port: buffer $name ($master) at [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for [llength $loads] loads"
    return $output
}

