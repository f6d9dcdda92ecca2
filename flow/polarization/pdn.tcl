source flow/common/views.tcl
read_db $::env(INPUT)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on Metal1 join the vertical TopMetal1 straps, which are the partition's supply pins.
# The top joins them from its TopMetal2 straps. Most of the drop lies along the rails between
# two straps, so the straps stand 50.4 um apart, and the pattern is centered so that the
# cells at both ends of a row are as near a strap as the rest.
set core_width [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] dx]]
set strap_width 2.2
set strap_spacing 2.0
set strap_pitch 50.4
set strap_offset [expr {fmod($core_width - 2 * $strap_width - $strap_spacing, $strap_pitch) / 2}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# Each SRAM has its supply pins upright on Metal4: VDD! near its pin edge, VDDARRAY! over the
# array and VSS! along its whole height. Metal5 straps every 16 um cross them all and join
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
    -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

write_db $::env(OUTPUT)
