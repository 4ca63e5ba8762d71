# Slice power grid

# Connect cells and SRAMs to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 and TopMetal1 straps
# TopMetal1 carries the slice's supply pins, which the top reaches from its TopMetal2 straps.
# Metal5 straps leave the feedthrough corridor free, because its pins and wires use Metal5 too.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# Reach the strips beside the pool SRAMs with a TopMetal1 strap each
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 20.0
# Centre each Metal5 strap between two rails
# Rails and straps both run west to east. A strap over a rail, or one wider than 1 um beside it,
# blocks that rail's via stacks up to TopMetal1 at every crossing, so each strap is 1 um wide
# and sits in the middle of a row.
set row_height 3.78
set strap_width 1.0
set strap_pitch [expr {14 * $row_height}]
set corridor_top [expr {$::env(SLICE_CORRIDOR_START) + $::env(SLICE_CORRIDOR_HEIGHT)}]
set first_strap [expr {(ceil(($corridor_top + 10.0) / $row_height) + 0.5) * $row_height - $strap_width / 2}]
set core_height [expr {[[[ord::get_db_block] getCoreArea] dy] / double([[ord::get_db] getDbuPerMicron])}]
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch \
    -offset [expr {4.5 * $row_height - $strap_width / 2}] -number_of_straps 2
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -pitch $strap_pitch -offset $first_strap \
    -number_of_straps [expr {2 * int(($core_height - $first_strap - 10.0) / $strap_pitch)}]
# Keep the rails' via stacks two cuts wide
# A stack as wide as the TopMetal1 strap took six Metal2 and six Metal4 tracks at every rail,
# so each strap's column lost more than half of its vertical routing, and global routing
# overflowed there.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Pool SRAMs, turned upright
# Their Metal4 supply pins run west to east once turned, so the core's TopMetal1 straps cross
# them and via stacks join the two.
define_pdn_grid -name pool -macro -cells {RM_IHPSG13_1P_512x64_c2_bm_bist} -voltage_domains CORE \
    -halo 2.0 -grid_over_boundary
add_pdn_connect -grid pool -layers {Metal4 TopMetal1}

# Head SRAM, in R0
# Its Metal4 supply pins run north to south, so Metal5 straps cross them.
define_pdn_grid -name head -macro -cells {RM_IHPSG13_1P_256x16_c2_bm_bist} -voltage_domains CORE \
    -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid head -layer Metal5 -width 2.2 -pitch 20.0 -offset 8.0
add_pdn_connect -grid head -layers {Metal4 Metal5}
add_pdn_connect -grid head -layers {Metal5 TopMetal1}
