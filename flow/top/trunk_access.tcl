# STORED ACCESS POINTS
# The sessions that route the trunks again after other nets clear the pin access points stored
# in the database first. On the top with the four-level exchange saturation, the session after
# the route stage (12 trunks without a wire) finished routing and then stopped with a
# segmentation fault in the router's write-back of access points (dbITerm::setAccessPoint),
# twice in the same place. With the stored points cleared, it routed the same trunks with no
# violation and wrote its database.
set stale_access_points 0
foreach access_point [[ord::get_db_block] getAccessPoints] {
    odb::dbAccessPoint_destroy $access_point
    incr stale_access_points
}
puts "Trunks: $stale_access_points stored access points cleared"
