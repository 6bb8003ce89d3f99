# ECO of ccd_top on the routed layout

source flow/top/corners.tcl
source flow/top/clock_report.tcl
source flow/top/balance.tcl
source flow/top/hold_report.tcl
source flow/timing_report.tcl
set out $::env(STAGE_DIR)
file mkdir $out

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

# Extract the layout and hand its parasitics to the timer
# Extraction alone leaves the timer on bare pins; the parasitics reach it through the SPEF.
proc extract_layout {} {
  global platform out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/ccd_top.spef
  read_spef $out/ccd_top.spef
}

# Read the routed layout and time its extracted wires
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
read_modes
source flow/wires.tcl
set block [ord::get_db_block]
set wire_source extracted
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
puts "ECO start: [count_markers $::env(ROUTE_DRC)] router markers"
extract_layout
report_corner_slacks
report_clock_trees

# Balance, repair and reroute on the extracted wires, in rounds
# The trees were balanced on estimates of the placement, which read the long branches to the test controller up to
# 45 ps slower at SS than their routes, extracted. Each round refits the feeds of the block pins' branches, then the
# delay buffers of every branch more than 4 ps off its targets, adding buffers to one more than 15 ps early at SS and
# taking them off one as late, pads the hold misses, routes the changes and extracts again; the second round answers
# the wires of the first one's changes. The third refits the feeds on their flavours alone, which moves no feed, so
# that the pins arrive as that fit found them.
set repair_cells {}
set rounds 3
for {set round 1} {$round <= $rounds} {incr round} {
  remove_fillers

  # Note each cell's master, place and nets
  set before {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  global_route -start_incremental

  # Refit the pin feeds on the extracted wires, before the trees that count from the pins
  report_pin_branches [fit_pin_feeds [expr {$round == $rounds ? "kept" : "any"}]] "ECO round $round, pin branch"

  # Refit the delay buffers of each branch
  dict for {clock roots} [tree_roots] {
    foreach root_name $roots {
      set errors [branch_errors $root_name $clock]
      if {[worse $errors] <= 4.0} {
        continue
      }
      if {[lindex $errors 0] < -15.0} {
        pad_branch $root_name $clock
      }
      set chain [delay_chain $root_name]
      while {[lindex [branch_errors $root_name $clock] 0] > 15.0 && [llength $chain]} {
        remove_pad [lindex $chain end]
        set chain [delay_chain $root_name]
      }
      set after [fit_branch $root_name $clock]
      puts [format "ECO round %d, root of %s: %+.1f ps at SS and %+.1f ps at FF before, %+.1f and %+.1f after, %d delay buffers" \
        $round $root_name {*}$errors {*}$after [llength [delay_chain $root_name]]]
    }
  }

  # Repair setup where the extracted wires leave less than 15 ps, then hold in both modes at both corners
  set setup [tcl::mathfunc::min {*}[lmap scene {func_slow func_fast shift_slow shift_fast} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]
  }]]
  if {$setup < 15} {
    repair_timing -setup -setup_margin 15
  }
  hold_shared_port_nets
  repair_timing -hold -hold_margin 4 -hold_missed_only

  # Legalize the new and resized cells around the others, which stay locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        $inst setPlacementStatus LOCKED
        lappend locked $name
      }
    }
  }
  detailed_placement
  foreach name $locked {
    [$block findInst $name] setPlacementStatus PLACED
  }
  fix_pin_branches

  # Take the wires off each net whose cells changed, moved or went
  set touched {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    } else {
      lappend repair_cells $name
    }
    incr changed
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  set removed 0
  dict for {name record} $before {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
      foreach net_name [lindex $record 2] {
        dict set touched $net_name 1
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO round $round cells: $changed new, resized or moved, $removed removed, wires of $destroyed nets taken off"

  # Route the changes
  global_route -end_incremental
  detailed_route -output_drc $out/drc.rpt -verbose 1
  puts "Router violations: [count_markers $out/drc.rpt]"

  # Fill the rows and connect supplies
  filler_placement $fillers
  check_placement -verbose
  global_connect

  # Save the last round's layout and final netlist before extraction, which drops the router's patches
  if {$round == $rounds} {
    write_db $out/ccd_top.odb
    write_def $out/ccd_top.def
    write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/ccd_top.v
  }

  # Time the new wires
  extract_layout
  report_corner_slacks
}

# Report the trees and the buffers that the rounds added
report_clock_trees $out/clock_trees.txt
set repair_cells [lmap name $repair_cells { expr {[$block findInst $name] ne "NULL" ? [$block findInst $name] : [continue]} }]
report_hold_buffers $repair_cells $out/eco_buffers.txt
report_clock_timing $out
check_power_grid -net VDD
check_power_grid -net VSS
puts "Antenna violations: [check_antennas]"


# Estimate the static drop from the M9 straps to the block's M7 straps and the cells
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they take the extraction rules'
# values. The block draws the power of its own sign-off run; sign-off's ir check is the judge.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.1
set block_report $::env(BLOCK_REPORT)
if {[file exists $block_report]} {
  set channel [open $block_report]
  set found [regexp {"power_mw":\s*([0-9.eE+-]+)} [read $channel] -> block_mw]
  close $channel
  if {!$found} {
    error "no power_mw in $block_report"
  }
  set_pdnsim_inst_power -inst u_ccd -power [expr {$block_mw / 1000.0}]
  foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL
  }
  puts [format "Drop estimated with the block at %.1f mW, fed on the M9 straps" $block_mw]
} else {
  puts "Drop not estimated: no sign-off report of the block at $block_report"
}
