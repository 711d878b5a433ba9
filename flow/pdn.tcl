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

# M6 and M8 straps of one net lie on the same centre, half a pitch from the other net, so
# that the V7 and V6 arrays stack. M7 is one track wide (12.5 ohm/um) and must not carry
# current between them. The 1.1 um gap on M8 is the wide-metal spacing of 1.0 um plus margin.
# The offset keeps the lowest M8 strap 0.1 um inside the core, so the M7 straps run past it.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 2.412 -pitch 5.4 -offset 0.9
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 0.9

# M7 straps are one track wide and sit on the free tracks next to a reserved one (track index
# 3k+1 and 3k+2), so the reservation stays whole. The offset runs from the core's west edge to
# the first strap's centre.
set m7_first [expr {0.016 + 0.064 * (3 * ceil(($margin_x - 0.080) / 0.192) + 1)}]
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 5.376 \
  -offset [expr {$m7_first - $margin_x}]

# The 10.8 um pitch puts a strap of each net within 7.1 um of both core edges.
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 1.0

# Cut pitches keep the V6 and V8 arrays at the deck's spacing.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# A fakeregfile draws about 12 mA through 44 M4 stripes a net, each fed at its middle. M5 at
# 2.16 um a net over every SRAM keeps the M4 runs short. The core's M6, M7 and M8 straps pass
# over the macros. M7 straps of a macro grid of their own ended inside M8 straps, where the
# V7 arrays broke the deck's two-sided M7 enclosure.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Trimming cuts each strap back to its last via, which leaves V7 and V8 arrays at strap ends
# without the deck's enclosure, so the straps keep their full length.
pdngen -skip_trim
