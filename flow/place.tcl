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

# Report the threshold flavours
set flavours {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr flavours $flavour
  }
}
set counted [tcl::mathop::+ {*}[dict values $flavours]]
puts [format "Flavours: RVT %.1f%%, LVT %.1f%%, SLVT %.1f%% of %d cells" \
  [expr {100.0 * [dict get $flavours R] / $counted}] [expr {100.0 * [dict get $flavours L] / $counted}] \
  [expr {100.0 * [dict get $flavours SL] / $counted}] $counted]

# Report the regions
source flow/regions.tcl
report_regions [ord::get_db_block]
report_unit_regions [ord::get_db_block]

# Save the placement
write_db $out/ccd.odb
write_def $out/ccd.def
write_verilog $out/ccd.v
