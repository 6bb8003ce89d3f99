# ECO of ccd on the routed layout

source flow/corners.tcl
source flow/clock_report.tcl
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
  write_spef $out/ccd.spef
  read_spef $out/ccd.spef
}

# Time the extracted layout, or the routes as estimated where extraction refuses it
proc time_layout {} {
  if {[catch {extract_layout} message]} {
    puts "Extraction failed ($message), timing from the routes as estimated"
    estimate_parasitics -global_routing
  }
  report_corner_slacks
}

# Read the routed layout, and the constraints once it is extracted
# Port budgets count from the registers' mean clock arrival, so the constraints are read on extracted wires, as
# sign-off reads them.
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
source flow/wires.tcl
set block [ord::get_db_block]
puts "ECO start: [count_markers $::env(ROUTE_DRC)] router markers"
extract_layout
read_sdc $::env(SDC)
report_corner_slacks

# Note each cell's master, place and nets
remove_fillers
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

# Bring each SRAM branch of the clock trees to its planned early offset on the extracted wires
# The tree stage set the branches' delay chains on estimated wires, which take their long feeds for slower than
# routing makes them. In the functional mode each branch gains or loses chain buffers, about 30 ps each at SS, until
# its SRAM clock pins come 25 ps ahead of the registers' mean again.
global_route -start_incremental
if {[string match *_func.sdc $::env(SDC)]} {
  set means {}
  set trunks [lmap net [$block getNets] {
    expr {[regexp {^sram_branch[0-9]+_trunk$} [$net getName]] ? [$net getName] : [continue]}
  }]
  foreach trunk_name $trunks {
    regexp {^sram_branch([0-9]+)_trunk$} $trunk_name -> branch
    set trunk [$block findNet $trunk_name]
    set times {}
    set branch_clock ""
    foreach term [$trunk getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set output [[[$term getInst] findITerm Y] getNet]
      foreach load [$output getITerms] {
        if {![[[$load getInst] getMaster] isBlock]} {
          continue
        }
        set pin [get_pins "[get_full_name [sta::find_instance [[$load getInst] getName]]]/[[$load getMTerm] getName]"]
        foreach clock {dec_clk pkt_clk rxa_clk rxb_clk} {
          set time [clock_arrival $pin $clock slow]
          if {$time ne ""} {
            lappend times $time
            set branch_clock $clock
          }
        }
      }
    }
    if {![llength $times]} {
      continue
    }
    if {![dict exists $means $branch_clock]} {
      dict set means $branch_clock [mean_clock_arrival $branch_clock slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set error [expr {$mean - ([dict get $means $branch_clock] - 25.0)}]
    set chain [lsort [lmap inst [$block getInsts] {
      expr {[string match sram_branch${branch}_delay* [$inst getName]] ? [$inst getName] : [continue]}
    }]]
    set count [expr {int(round(abs($error) / 30.0))}]
    if {$error < -15 && $count > 0 && [llength [get_nets -quiet sram_branch${branch}_feed]]} {
      foreach name $chain {
        unset_dont_touch [get_cells $name]
      }
      for {set index 0} {$index < $count} {incr index} {
        lappend chain [get_full_name [insert_buffer -net [get_nets sram_branch${branch}_feed] \
          -buffer_cell BUFx4_ASAP7_75t_R -buffer_name sram_branch${branch}_delay -net_name sram_branch${branch}_delay]]
      }
      foreach name $chain {
        set_dont_touch [get_cells $name]
      }
      puts [format "ECO SRAM branch %s of %s: %.1f ps early, %d delay buffers added" $branch $branch_clock [expr {-$error}] $count]
    } elseif {$error > 15 && $count > 0 && [llength $chain]} {
      set gone [lrange $chain 0 [expr {min($count, [llength $chain]) - 1}]]
      foreach name $gone {
        unset_dont_touch [get_cells $name]
      }
      remove_buffers {*}$gone
      puts [format "ECO SRAM branch %s of %s: %.1f ps late, %d delay buffers removed" $branch $branch_clock $error [llength $gone]]
    }
  }
}

# Repair slew on the scan enable tree
# Both modes hold scan_en constant, and the timer then carries no slew down its tree, which sign-off still checks
# against the slow corner's limit. The case is lifted for the repair and set again after it.
set scan_value [expr {[string match *_shift.sdc $::env(SDC)] ? 1 : 0}]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10
set_case_analysis $scan_value [get_ports scan_en]

# Find the hold misses on the extracted wires; an output port's miss is padded at the input of its buffer
# Ends aim 10 ps past the limit, and SRAM inputs 20 ps. Sign-off times the SRAMs' typical view at each corner and
# found them about 10 ps worse than the flow does.
set hold_target 10.0
set sram_target 20.0
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max $sram_target -group_path_count 100000 -endpoint_path_count 1] {
  set name [get_full_name [$path pin]]
  if {[llength [get_ports -quiet $name]]} {
    set driver ""
    foreach term [[[$block findBTerm $name] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      puts "ECO: no buffer drives $name"
      continue
    }
    set name "[get_full_name [sta::find_instance [$driver getName]]]/A"
  }
  set target $hold_target
  if {[string match fakeregfile* [get_property [get_cells -of_objects [get_pins $name]] ref_name]]} {
    set target $sram_target
  }
  set short [expr {$target - [sta::time_sta_ui [$path slack]]}]
  if {$short > 0 && (![dict exists $ends $name] || $short > [dict get $ends $name])} {
    dict set ends $name $short
  }
}

# Repair setup only where the extracted wires miss it
# The repair times its own estimates of the wires, so it runs only when needed, before hold is padded.
set setup [tcl::mathfunc::min [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
  [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] max]]]
if {$setup < 0} {
  repair_timing -setup -setup_margin 2
}

# Pad each hold miss with delay buffers at its end
# A buffer of the smallest size delays an end by at least 8 ps at FF.
set pads 0
dict for {name short} $ends {
  set count [expr {int(ceil($short / 8.0))}]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins $name] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_pad -net_name hold_pad
    incr pads
  }
}
puts "ECO hold pads: $pads buffers at [dict size $ends] ends"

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
puts "ECO cells: $changed new, resized or moved, $removed removed, wires of $destroyed nets taken off"

# Route the changes
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
puts "Router violations: [count_markers $out/drc.rpt]"

# Fill the rows and connect supplies
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

# Save the layout and the final netlist
write_db $out/ccd.odb
write_def $out/ccd.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $out/ccd.v

# Time the result at both corners
time_layout
report_clock_timing $out
report_clock_trees $out/clock_trees.txt
