# Placement of ccd_top

source flow/top/libraries.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the floorplan
read_db $::env(FLOORPLAN_DB)
read_sdc $::env(SDC)
source flow/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place globally, each neighbour inside its fence
global_placement -timing_driven -routability_driven -density 0.60

# Buffer the ports and repair slew, capacitance and fanout
# buffer_ports leaves out inputs under case analysis, so the scan enable gets its buffer by hand.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -net [get_nets scan_en] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name scan_en_port -net_name scan_en_port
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

# Report where each neighbour's cells stand against its fence
foreach group [$block getGroups] {
  set box [lindex [[$group getRegion] getBoundaries] 0]
  set outside 0
  foreach inst [$group getInsts] {
    lassign [$inst getLocation] x y
    if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
      incr outside
    }
  }
  puts [format "Fence %-8s %d cells, %d outside" [$group getName] [llength [$group getInsts]] $outside]
}

# Save the placement
write_db $out/ccd_top.odb
write_def $out/ccd_top.def
write_verilog $out/ccd_top.v
