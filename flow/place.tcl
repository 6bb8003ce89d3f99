# Placement of ccd

source flow/libraries.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the floorplan
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source flow/wires.tcl

# Place globally
# Scan enable waits for its own tree after stitching, so placement may not buffer it.
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -routability_driven -density 0.70

# Stitch the scan chains by place
unset_dont_touch [get_nets scan_en]
source flow/scan_stitch.tcl

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
estimate_parasitics -placement
repair_design

# Repair setup
repair_timing -setup

# Legalize
detailed_placement
check_placement -verbose

# Report timing at SS
estimate_parasitics -placement
source flow/timing_report.tcl
report_clock_timing $out

# Report the regions
source flow/regions.tcl
report_regions [ord::get_db_block]

# Save the placement
write_db $out/ccd.odb
write_def $out/ccd.def
write_verilog $out/ccd.v
