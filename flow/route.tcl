# Routing of ccd

source flow/corners.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the clock trees
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/wires.tcl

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

# Route globally on M2 to M7
# M8 and M9 belong to the modem top's grid, so no net goes above M7. M6 is the only horizontal layer over the SRAM
# columns, and its straps already take their share of it, so it keeps its full capacity. M3 gets more of its tracks
# for the channels where two SRAM columns face each other with their pins.
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M6 0.0
set_global_routing_layer_adjustment M3 0.15
# M2 stayed one track over its adjusted capacity in one gcell, where lane flops crowd the check memories' south corner,
# with free tracks left there at 0.25 and 0.2. M2 carries a twelfth of the global routes, so it keeps more tracks.
set_global_routing_layer_adjustment M2 0.15
file delete $out/congestion.rpt $out/drc.rpt
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose

# Repair timing on the global routes
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 3
# Hold is repaired to the limit on the global routes; the ECO pads what the extracted wires still miss.
repair_timing -hold -hold_margin 0
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks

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
# Each threshold flavour has fillers of its own, so a gap takes the implant of its neighbours.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
set block [ord::get_db_block]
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

# Save the routed layout and the final netlist
write_db $out/ccd.odb
write_def $out/ccd.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/ccd.v

# Time the extracted layout at both corners
# Extraction refuses a layout with shorts; timing then falls back on the routes as estimated. Extraction alone
# leaves the timer on bare pins, so the parasitics reach it through the SPEF.
if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
  puts "Extraction failed ($message), timing from the routes as estimated"
  estimate_parasitics -global_routing
} else {
  write_spef $out/ccd.spef
  foreach scene {slow fast} {
    read_spef -corner $scene $out/ccd.spef
  }
}
report_corner_slacks
report_clock_timing $out
report_clock_trees $out/clock_trees.txt
