# Power grid of ccd_top

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid: the block's pattern on M1 to M7, and the chip's straps on M8 and M9, whose straps are the pins
# The M7 offset puts the channels' pairs on the block's own pitch, in line with its straps at x = 5.512 um + k * 5.696
# um from its origin. M8 and M9 straps are 1.6 um wide at an 8.64 um pitch, VSS 2.16 um and VDD 6.48 um past each
# multiple of the pitch from the die's origin, so the M8 straps over the block lie wholly across its M7 straps.
set block_strap 5.512
set m7_pitch 5.696
set m7_offset [expr {fmod($block_x + $block_strap - $margin, $m7_pitch)}]
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.8
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6 -pitch 8.64 -offset [expr {2.16 - $margin}]
add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch 8.64 -offset [expr {2.16 - $margin}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break the deck's cut spacing above M6: V6 arrays stand 34 nm apart where 45 are asked, and the
# M7 to M9 arrays take the wider pitch that passed at M8 to M9.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.114
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Block grid: vias only, from the M8 straps onto the block's M7 straps at every crossing
define_pdn_grid -name block -macro -instances u_ccd -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid block -layers {M7 M8} -cut_pitch 0.114

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
