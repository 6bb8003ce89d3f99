# ECO of ccd on the routed layout

source flow/modes.tcl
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

# Extract the layout and hand its parasitics to the timer, then read the constraints again on them
# Extraction alone leaves the timer on bare pins; the parasitics reach it through the SPEF.
proc extract_layout {} {
  global platform out
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/ccd.spef
  read_spef $out/ccd.spef
  read_modes
}

# Time the extracted layout, or the routes as estimated where extraction refuses it
proc time_layout {} {
  if {[catch {extract_layout} message]} {
    puts "Extraction failed ($message), timing from the routes as estimated"
    estimate_parasitics -global_routing
  }
  report_corner_slacks
}

# Read the routed layout with both modes, and time it on extracted wires
read_db $::env(ROUTE_DB)
set ::clock_tree_built 1
source flow/wires.tcl
define_modes
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set rounds $::env(ECO_ROUNDS)
puts "ECO start of round $round of $rounds: [count_markers $::env(ROUTE_DRC)] router markers"
extract_layout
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

# Balance the clock trees on the extracted wires
# The tree stage balances its branches on estimated wires. Routing made most of each tree faster than estimated, but
# not the branches behind clock gates, so that their registers came up to 20 ps after the rest: dec_clk's registers
# spread from 342 to 388 ps at SS, late arrivals, on the first ECO layouts. In the functional mode, each gate whose
# registers stand more than 5 ps from the mean of their clock's registers takes the size and flavour of gate that
# brings them closest to it. Each SRAM branch then comes back to its planned early offset, 25 ps ahead of the new
# mean: a branch more than 20 ps early gains delay buffers of about 30 ps each, any other more than 5 ps off takes
# the sizes and flavours of trunk and delay buffers that fit best, and loses delay buffers if still 20 ps late.
global_route -start_incremental
set gate_masters {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx2_ASAP7_75t_SL}
set trunk_masters {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_L
  BUFx24_ASAP7_75t_L BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
# Repeaters drive up to 60 um of feed, so the chain takes no buffer weaker than BUFx4.
set chain_masters {BUFx4_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_SL
  BUFx6f_ASAP7_75t_SL}
set sram_offset 25.0

# Return the timer's pin of a terminal
proc sta_pin {term} {
  get_pins "[get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]"
}

# Return the mean clock arrival of pins at SS in the functional mode, or an empty string where the clock reaches
# none of them
proc mean_of {pins clock} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set time [clock_arrival $pin $clock func_slow]
    if {$time ne ""} {
      set total [expr {$total + $time}]
      incr count
    }
  }
  expr {$count ? $total / $count : ""}
}

# Return the mean clock arrival of a clock's registers at SS in the functional mode
proc register_mean {clock} {
  set times [dict values [clock_sinks $clock func_slow registers]]
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Return up to 48 register clock pins behind a clock gate, spread over its branch
proc gate_sinks {inst} {
  set terms {}
  set queue [list [[$inst findITerm GCLK] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend queue [[[$term getInst] findITerm Y] getNet]
      } elseif {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
        lappend terms $term
      }
    }
  }
  set step [expr {max(1, [llength $terms] / 48)}]
  set pins {}
  for {set index 0} {$index < [llength $terms]} {incr index $step} {
    lappend pins [sta_pin [lindex $terms $index]]
  }
  return $pins
}

# Give a cell the master of a list that brings its pins' mean nearest to a target, and return {master error}
proc best_master {inst masters pins clock target} {
  set cell [get_cells [get_full_name [sta::find_instance [$inst getName]]]]
  set best [[$inst getMaster] getName]
  set best_error [expr {[mean_of $pins $clock] - $target}]
  foreach master $masters {
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    set current [[$inst getMaster] getName]
    replace_cell $cell $master
    set error [expr {[mean_of $pins $clock] - $target}]
    if {abs($error) < abs($best_error) - 1.0} {
      set best $master
      set best_error $error
    } else {
      replace_cell $cell $current
    }
  }
  if {[[$inst getMaster] getName] ne $best} {
    replace_cell $cell $best
  }
  list $best $best_error
}

# Return the repeaters and delay buffers of an SRAM branch, from its root buffer to its trunk buffer
proc branch_chain {branch} {
  set block [ord::get_db_block]
  set chain {}
  set net [[[$block findInst sram_branch${branch}_root_buffer] findITerm Y] getNet]
  while {1} {
    set next ""
    foreach term [$net getITerms] {
      if {[$term isInputSignal] && [regexp "^sram_branch${branch}_(repeater|delay)" [[$term getInst] getName]]} {
        set next [$term getInst]
      }
    }
    if {$next eq ""} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm Y] getNet]
  }
}

# Take a buffer out of its chain: its loads join its input net, and its output net goes with it
proc remove_chain_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  unset_dont_touch [get_cells [get_full_name [sta::find_instance [$inst getName]]]]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Clock gates
set means {}
foreach clock {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk} {
  dict set means $clock [register_mean $clock]
}
set gates 0
set resized 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pins [gate_sinks $inst]
  set clock ""
  foreach name [dict keys $means] {
    if {[llength $pins] && [clock_arrival [lindex $pins 0] $name func_slow] ne ""} {
      set clock $name
      break
    }
  }
  if {$clock eq ""} {
    continue
  }
  incr gates
  set target [dict get $means $clock]
  set before_master [[$inst getMaster] getName]
  set error [expr {[mean_of $pins $clock] - $target}]
  if {abs($error) <= 5.0} {
    continue
  }
  lassign [best_master $inst $gate_masters $pins $clock $target] master after
  if {$master ne $before_master} {
    incr resized
  }
  puts [format "ECO clock gate %s of %s: %+.1f ps from the mean, %s to %s, %+.1f ps" \
    [$inst getName] $clock $error $before_master $master $after]
}
puts "ECO clock gates: $resized of $gates resized"

# Root of pkt_clk
# dec_clk's registers came up to 25 ps later after routing than the tree stage estimated, and pkt_clk's did not, so
# pkt_clk gains root buffers of about 20 ps each while its registers are more than 10 ps ahead of dec_clk's.
set pkt_error [expr {[register_mean pkt_clk] - [register_mean dec_clk]}]
set count [expr {$pkt_error < -10.0 ? max(1, int(round(-$pkt_error / 20.0))) : 0}]
for {set index 0} {$index < $count} {incr index} {
  set_dont_touch [insert_buffer -net [get_nets [[[$block findBTerm pkt_clk] getNet] getName]] \
    -buffer_cell BUFx4_ASAP7_75t_R -buffer_name pkt_clk_pad -net_name pkt_clk_pad]
}
puts [format "ECO root of pkt_clk: %+.1f ps from dec_clk's mean, %d root buffers added, now %+.1f ps" $pkt_error $count \
  [expr {[register_mean pkt_clk] - [register_mean dec_clk]}]]

# Bring pkt_clk's registers to dec_clk's mean by the sizes and flavours of its root buffers
# Each root buffer drives only the next one or the tree's root buffer, so a small one keeps a sound edge.
set pkt_pins [lmap pin [dict keys [clock_sinks pkt_clk func_slow registers]] { get_pins $pin }]
set dec_mean [register_mean dec_clk]
set pad_masters {BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set pkt_pads [lmap inst [$block getInsts] { expr {[string match pkt_clk_pad* [$inst getName]] ? $inst : [continue]} }]
set after [expr {[mean_of $pkt_pins pkt_clk] - $dec_mean}]
set masters {}
foreach inst $pkt_pads {
  if {abs($after) <= 3.0} {
    break
  }
  set cell [get_cells [get_full_name [sta::find_instance [$inst getName]]]]
  unset_dont_touch $cell
  lassign [best_master $inst $pad_masters $pkt_pins pkt_clk $dec_mean] master after
  set_dont_touch $cell
  lappend masters $master
}
puts [format "ECO root buffers of pkt_clk: %s, %+.1f ps from dec_clk's mean" [join $masters {, }] $after]

# SRAM branches
set means {}
set trunks [lmap net [$block getNets] {
  expr {[regexp {^sram_branch[0-9]+_trunk$} [$net getName]] ? [$net getName] : [continue]}
}]
foreach trunk_name $trunks {
  regexp {^sram_branch([0-9]+)_trunk$} $trunk_name -> branch
  set pins {}
  foreach term [[$block findNet $trunk_name] getITerms] {
    if {[$term isInputSignal]} {
      foreach load [[[[$term getInst] findITerm Y] getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
          lappend pins [sta_pin $load]
        }
      }
    }
  }
  set branch_clock ""
  foreach clock {dec_clk pkt_clk rxa_clk rxb_clk} {
    if {[llength $pins] && [clock_arrival [lindex $pins 0] $clock func_slow] ne ""} {
      set branch_clock $clock
    }
  }
  if {$branch_clock eq ""} {
    continue
  }
  if {![dict exists $means $branch_clock]} {
    dict set means $branch_clock [register_mean $branch_clock]
  }
  set target [expr {[dict get $means $branch_clock] - $sram_offset}]
  set error [expr {[mean_of $pins $branch_clock] - $target}]
  set chain [branch_chain $branch]
  set trunk_buffer [$block findInst sram_branch${branch}_trunk_buffer]
  set count [expr {max(1, int(round(abs($error) / 30.0)))}]
  if {$error < -20} {
    set feed [[[$trunk_buffer findITerm A] getNet] getName]
    set driver [lindex [concat [$block findInst sram_branch${branch}_root_buffer] $chain] end]
    set driver_cell [get_cells [get_full_name [sta::find_instance [$driver getName]]]]
    unset_dont_touch $driver_cell
    set added {}
    for {set index 0} {$index < $count} {incr index} {
      lappend added [insert_buffer -net [get_nets $feed] -buffer_cell BUFx4_ASAP7_75t_R \
        -buffer_name sram_branch${branch}_delay -net_name sram_branch${branch}_delay]
    }
    foreach cell $added {
      set_dont_touch $cell
    }
    if {$driver ne [$block findInst sram_branch${branch}_root_buffer]} {
      set_dont_touch $driver_cell
    }
    puts [format "ECO SRAM branch %s of %s: %.1f ps early, %d delay buffers added" $branch $branch_clock [expr {-$error}] $count]
  } elseif {abs($error) > 5.0} {
    set before_master [[$trunk_buffer getMaster] getName]
    lassign [best_master $trunk_buffer $trunk_masters $pins $branch_clock $target] master after
    set masters [list $master]
    foreach inst $chain {
      if {abs($after) > 5.0} {
        set cell [get_cells [get_full_name [sta::find_instance [$inst getName]]]]
        unset_dont_touch $cell
        lassign [best_master $inst $chain_masters $pins $branch_clock $target] master after
        set_dont_touch $cell
        lappend masters $master
      }
    }
    puts [format "ECO SRAM branch %s of %s: %+.1f ps from the offset, trunk and delay buffers now %s, %+.1f ps" \
      $branch $branch_clock $error [join $masters {, }] $after]
    set delays [lmap inst $chain { expr {[string match *_delay* [$inst getName]] ? $inst : [continue]} }]
    if {$after > 20 && [llength $delays]} {
      set count [expr {min(max(1, int(round($after / 30.0))), [llength $delays])}]
      foreach inst [lrange $delays 0 [expr {$count - 1}]] {
        remove_chain_buffer $inst
      }
      puts [format "ECO SRAM branch %s of %s: %.1f ps late, %d delay buffers taken out" $branch $branch_clock $after $count]
    }
  }
}

# Repair slew on the scan enable tree
# Both modes hold scan_en constant, and the timer then carries no slew down its tree, which sign-off still checks
# against the slow corner's limit. The case is lifted for the repair and set again after it.
foreach mode {shift func} {
  set_mode $mode
  unset_case_analysis [get_ports scan_en]
}
repair_design -slew_margin 10
foreach {mode value} {shift 1 func 0} {
  set_mode $mode
  set_case_analysis $value [get_ports scan_en]
}

# Margins of the repairs
# Every end keeps 15 ps of setup, which covers the gap between this stage's extraction and sign-off's: sign-off read
# setup 5.5 ps worse than this stage on a trial layout, and the flow's extraction read one path of revision 1.2's
# layout 3.4 ps slower than sign-off's. Register ends aim 8 ps past the hold limit, for the rerouting that follows and
# for sign-off, which read shift crossings up to 3.7 ps worse at FF. SRAM inputs aim 5 ps more, a tenth of their
# 50 ps hold time, which their typical-only view gives at every corner and no derate scales.
set setup_margin 15.0
set hold_target 8.0
set sram_target 13.0
set port_target $hold_target
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}

# Repair setup where the extracted wires leave less than the margin
# The repair times its own estimates of the wires, so it runs only when needed, before hold is repaired.
if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
  repair_timing -setup -setup_margin $setup_margin
}

# Repair hold in both modes at both corners at once
# The shift mode carries the 20 ps window between clock pins and the functional mode the dec/pkt window. The repair
# keeps every scene's setup slack above the margin, so that no hold buffer of one mode takes the other's setup, and
# makes no cell of the routed layout smaller. Options of the router's own, if any, come with the tools' settings.
set cells_before [llength [$block getInsts]]
set tool_options [expr {[info exists ::env(REPAIR_HOLD_ARGS)] ? $::env(REPAIR_HOLD_ARGS) : ""}]
repair_timing -hold -hold_margin $hold_target -setup_margin $setup_margin -skip_size_down -skip_gate_cloning \
  -skip_pin_swap {*}$tool_options
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
puts "ECO hold repair: $hold_buffers buffers, targets of $hold_target ps hold and $setup_margin ps setup"

# Pad SRAM inputs and output ports up to their own targets, one delay buffer at a time
# An output port's pad goes at the input of its buffer. A pad that leaves the end less than the setup margin in any
# scene is taken back.
set ends {}
foreach path [find_timing_paths -path_delay min -slack_max [expr {max($sram_target, $port_target)}] \
    -group_path_count 100000 -endpoint_path_count 1] {
  set end [get_full_name [$path pin]]
  set slack [sta::time_sta_ui [$path slack]]
  if {[llength [get_ports -quiet $end]]} {
    set driver ""
    foreach term [[[$block findBTerm $end] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      puts "ECO: no buffer drives $end"
      continue
    }
    set short [expr {$port_target - $slack}]
    set pad_pin "[get_full_name [sta::find_instance [$driver getName]]]/A"
  } elseif {[string match fakeregfile* [get_property [get_cells -of_objects [get_pins $end]] ref_name]]} {
    set short [expr {$sram_target - $slack}]
    set pad_pin $end
  } else {
    continue
  }
  if {$short > 0 && (![dict exists $ends $end] || $short > [lindex [dict get $ends $end] 0])} {
    dict set ends $end [list $short $pad_pin]
  }
}
set pads 0
set held 0
dict for {end record} $ends {
  lassign $record short pad_pin
  set target [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
  # A buffer of the smallest size delays an end by at least 8 ps at FF
  for {set index 0} {$index < int(ceil($short / 8.0))} {incr index} {
    set pad [insert_buffer -load_pins [get_pins $pad_pin] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name hold_pad \
      -net_name hold_pad]
    set setup [find_timing_paths -path_delay max -to $target -group_path_count 1]
    if {[llength $setup] && [sta::time_sta_ui [[lindex $setup 0] slack]] < $setup_margin} {
      remove_chain_buffer [$block findInst [get_full_name $pad]]
      incr held
      break
    }
    incr pads
  }
}
puts "ECO hold pads: $pads buffers at [dict size $ends] SRAM and port ends, $held ends held back by setup"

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

# Time the result in both modes at both corners, after the last round
# An earlier round's result is timed at the start of the next, on the same extraction.
if {$round == $rounds} {
  time_layout
  report_clock_timing $out
  report_clock_trees $out/clock_trees.txt {func_slow func_fast}
}
