# Power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# Standard cell grid, with M7 straps as the block's supply pins
define_pdn_grid -name core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
# Offsets of 4.5 to 5.1 um gave the lowest drop at the row ends beside the SRAMs, and each routed without overflow.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 4.8
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# This pitch and offset put an M7 pair over every SRAM column and keep each pair 1.2 um off the columns' pin edges,
# where the pins' wires climb. At 10.8 um some columns had no pair, and their current ran along M6 to the next one.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 5.696 -offset 4.432
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the rules ask for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM grid, M5 straps across the macros' M4 rails
# The grid takes no halo. With one, the grids of abutting columns overlapped, and each SRAM lost its straps along the
# shared edge and the vias to its outermost rails. Straps 0.216 um wide take twice the V5 cuts at each M6 crossing.
define_pdn_grid -name sram -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.16 -offset 0.9
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS
