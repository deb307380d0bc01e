add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine rails and straps as in the tile, M7 straps across the tiles' M6 pins,
# and M8 and M9 straps of the widest kind at the closest pitch their spacing
# allows, since most of the drop lies in spreading current from the bumps
# through them and from the tiles' middles into them; the M9 straps are the
# cluster's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) -spacing $::env(M7_STRAP_SPACING) \
  -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 10
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 7.2 -offset 10
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 needs 45 nm between cuts and V8 wider spacing than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# tiles: their M6 straps are their supply pins
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mxu_tile -halo {0 0 0 0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# staging SRAMs: M4 rails joined by the M5 straps above
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}
