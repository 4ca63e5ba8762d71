# Top power grid

# Connect cells and slices to the two supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, TopMetal1 and TopMetal2 straps
# TopMetal2 carries the chip's straps and the top's supply pins. TopMetal1 feeds the rails of the
# strips and bands, and stops at the slices, whose own TopMetal1 grid takes over.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 20.0
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -pitch 60.0 -offset 15.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Slices: their TopMetal1 straps meet the TopMetal2 straps that cross them
define_pdn_grid -name slice -macro -cells {aa_slice} -voltage_domains CORE -halo 2.0 -grid_over_boundary
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}
