# Routing of ccd_top

source flow/top/corners.tcl
source flow/top/clock_report.tcl
source flow/timing_report.tcl
source flow/top/hold_report.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the clock trees
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_modes
source flow/wires.tcl
set block [ord::get_db_block]

# Return the number of markers in a report of the router
proc count_markers {file} {
  set count 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach line [split [read $channel] \n] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
    }
    close $channel
  }
  return $count
}

# Note the cells that the clock trees and the placement left, to name the repair's new ones afterwards
set placed {}
foreach inst [$block getInsts] {
  dict set placed [$inst getName] 1
}

# Route globally on M2 to M7
# M8 and M9 carry the chip's grid, so no net goes above M7.
set_global_routing_layer_adjustment M2-M7 0.25
file delete $out/congestion.rpt $out/drc.rpt
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# Repair timing on the global routes in both modes at both corners
# Hold misses, at the block's pins too, are padded with buffers up to a margin of 4 ps, and ends that meet it keep
# what they have: the block's register outputs into the register controller meet hold by 7 ps at FF, and the repair
# padded each with three buffers unless told so.
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
puts "Ports held from hold repair: [join [hold_shared_port_nets] {, }]"
repair_timing -hold -hold_margin 4 -hold_missed_only
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks

# Report the repair's buffers by the ends that they serve
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]]} {
    lappend added $inst
  }
}
puts "Repair cells added on the global routes: [llength $added]"
report_hold_buffers $added $out/hold_buffers.txt

# Check antennas and overflow on the global routes
set antennas [check_antennas]
puts "Antenna violations after global route: $antennas"
set overflow [count_markers $out/congestion.rpt]
puts "Global route overflow: $overflow gcell edges"
if {$overflow > 0} {
  error "global route overflows on $overflow gcell edges, see $out/congestion.rpt"
}

# Route in detail
detailed_route -output_drc $out/drc.rpt -verbose 1
puts "Router violations: [count_markers $out/drc.rpt]"

# Fill the rows and check taps and legality
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
set taps 0
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    incr taps
  }
}
puts "Tap cells: $taps"

# Connect supplies of every new cell
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Check antennas on the detailed routes
set antennas [check_antennas]
puts "Antenna violations after detailed route: $antennas"

# Save the routed layout and the final netlist before extraction, which drops the router's patches
write_db $out/ccd_top.odb
write_def $out/ccd_top.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/ccd_top.v

# Time the extracted layout in both modes at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ccd_top.spef
read_spef $out/ccd_top.spef
report_corner_slacks
report_clock_timing $out
report_clock_trees $out/clock_trees.txt
