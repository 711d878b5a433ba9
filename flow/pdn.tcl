# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps are one track wide and sit on the free tracks next to a reserved one (track index
# 3k+1 and 3k+2), so the reservation stays whole. The offset runs from the core's west edge to
# the first strap's centre.
set m7_first [expr {0.016 + 0.064 * (3 * ceil(($margin_x - 0.080) / 0.192) + 1)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 \
  -offset [expr {$m7_first - $margin_x}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRID
# The SRAM supply pins are M4 stripes across the macro, reached from the core's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
