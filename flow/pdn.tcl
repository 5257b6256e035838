source flow/config.tcl

read_db $build/2_1_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, straps and rails
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $pdn(ring_width_um) -spacings $pdn(ring_spacing_um) \
  -core_offsets $pdn(ring_offset_um) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width_um) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width_um) -pitch $pdn(strap_pitch_um) \
  -offset [expr {$pdn(strap_pitch_um) / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(strap_width_um) -pitch $pdn(strap_pitch_um) \
  -offset [expr {$pdn(strap_pitch_um) / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros
# The macros' supply pins run upright on Metal4, VDD! along the pin edge and VDDARRAY! over the
# array, and the core grid never reaches them, so Metal5 straps cross the whole macro and climb
# to TopMetal1.
define_pdn_grid -name macros -macro -cells $floorplan(macro_master) \
  -halo [list $floorplan(macro_halo_um) $floorplan(macro_halo_um)] -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $pdn(macro_strap_width_um) \
  -spacing $pdn(macro_strap_spacing_um) -pitch $pdn(macro_strap_pitch_um) -offset $pdn(macro_strap_offset_um)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

global_connect

write_db $build/2_2_pdn.odb
