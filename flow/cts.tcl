# Clock trees of ccd

source flow/corners.tcl
source flow/clock_report.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the placement
read_db $::env(PLACE_DB)
read_sdc $::env(SDC)
source flow/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own; they join the register trees afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set term [$inst findITerm $name]
    set clock [lindex [[$term getNet] getBTerms] 0]
    lappend sram_pins [list $term [$clock getName]]
    $term disconnect
  }
}
puts "SRAM clock pins taken off: [llength $sram_pins]"

# Build one tree for each clock pin
clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -max_skew 40
report_cts -out_file $out/cts.rpt
set ::clock_tree_built 1
estimate_parasitics -placement

# Return {net depth driver} of every buffered net of a clock's tree that no clock gate stands behind
proc tree_nets {port} {
  set block [ord::get_db_block]
  set found {}
  set queue [list [list [[$block findBTerm $port] getNet] 0 ""]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net depth driver
    lappend found $item
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend queue [list $output [expr {$depth + 1}] [$inst getName]/Y]
      }
    }
  }
  return $found
}

# Return {net arrival x y distance} of the candidate feeds for a pin at x y: each tree net with a load within reach, by
# that load's place and arrival
proc feeds {clock x y reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set found {}
  foreach item [tree_nets $clock] {
    lassign $item net depth driver
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      lassign [$term getAvgXY] ok load_x load_y
      set distance [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]
      if {$distance > $reach} {
        continue
      }
      set pin [get_pins "[get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]"]
      set time [clock_arrival $pin $clock slow]
      if {$time ne ""} {
        lappend found [list $net $time $load_x $load_y $distance]
      }
    }
  }
  return $found
}

# Return the feed whose arrival, with the buffer's delay, comes nearest to a target, with a price on distance
proc best_feed {candidates target delay} {
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net time load_x load_y distance
    set cost [expr {abs($time + $delay - $target) + 0.3 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  return $best
}

# Drive each SRAM clock pin by a buffer of its own, which stands beside a load of a register tree net of its clock
# An SRAM clock pin loads 25 fF, which would slow a whole branch of the tree. The buffer is fed where the net passes,
# so that its input adds no long wire, and the net is chosen so that the pin comes at the planned early offset: the
# SRAM inputs need 50 ps of hold at every corner, so their clock is aimed 40 ps ahead of the mean of the registers.
set sram_offset 40.0
set sram_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set buffer_delay 30.0
set means {}
set sram_feeds {}
foreach pin $sram_pins {
  lassign $pin term clock
  if {![dict exists $means $clock]} {
    dict set means $clock [mean_clock_arrival $clock slow]
  }
  set target [expr {[dict get $means $clock] - $sram_offset}]
  lassign [$term getAvgXY] ok x y
  set candidates {}
  foreach reach {20 40 80} {
    set candidates [feeds $clock $x $y $reach]
    if {[llength $candidates] >= 4} {
      break
    }
  }
  set feed [best_feed $candidates $target $buffer_delay]
  if {$feed eq ""} {
    error "no tree net of $clock passes near [[$term getInst] getName]/[[$term getMTerm] getName]"
  }
  lassign $feed net time load_x load_y distance

  set name "[string map {\\ "" . _ [ _ ] _} [[$term getInst] getName]]_[[$term getMTerm] getName]"
  set buffer [odb::dbInst_create $block $sram_buffer ${name}_buffer]
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $term connect $output
  $buffer setLocation $load_x $load_y
  $buffer setPlacementStatus PLACED
  lappend sram_feeds [list $buffer $term $clock $target $candidates $time]
}
estimate_parasitics -placement

# Feed again each buffer that missed its target by over 10 ps, with the delay that it showed
foreach item $sram_feeds {
  lassign $item buffer term clock target candidates time
  set arrival [clock_arrival [get_pins "[get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]"] $clock slow]
  if {abs($arrival - $target) <= 10} {
    continue
  }
  lassign [best_feed $candidates $target [expr {$arrival - $time}]] net time load_x load_y
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  $buffer setLocation $load_x $load_y
}
estimate_parasitics -placement
foreach item $sram_feeds {
  lassign $item buffer term clock target
  set arrival [clock_arrival [get_pins "[get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]"] $clock slow]
  puts [format "SRAM %s/%s from %s at %.1f ps, target %.1f ps" [[$term getInst] getName] [[$term getMTerm] getName] \
    [[[$buffer findITerm A] getNet] getName] $arrival $target]
}

# Delay the smaller trees at their roots to the insertion delay of dec_clk
# Every tree ends at one target so that shift-mode hold between domains needs few buffers.
set target [mean_clock_arrival dec_clk slow]
set pad_cell BUFx4_ASAP7_75t_R
set pad_count 0
foreach clock {pkt_clk rxa_clk rxb_clk cfg_clk} {
  set root [[$block findBTerm $clock] getNet]
  set mean [mean_clock_arrival $clock slow]
  set step 0.0
  while {$target - $mean > 0.6 * max($step, 10.0)} {
    set before $mean
    set buffer [insert_buffer -net [get_nets [$root getName]] -buffer_cell $pad_cell \
      -buffer_name ${clock}_pad -net_name ${clock}_pad]
    set_dont_touch $buffer
    incr pad_count
    estimate_parasitics -placement
    set mean [mean_clock_arrival $clock slow]
    set step [expr {$mean - $before}]
    if {$step <= 0} {
      error "a root buffer on $clock gained no delay"
    }
  }
  puts [format "Root of %s: mean %.1f ps against %.1f ps of dec_clk" $clock $mean $target]
}
puts "Root delay buffers: $pad_count"

# Time the propagated clocks
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_trees $out/clock_trees_built.txt
report_corner_slacks

# Repair slew and load, then setup and hold at both corners
# Hold aims 5 ps past the limit so that routing and extraction keep it met.
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 5

# Legalize
detailed_placement
check_placement -verbose

# Report timing and the trees
estimate_parasitics -placement
report_corner_slacks
source flow/timing_report.tcl
report_clock_timing $out
report_clock_trees $out/clock_trees.txt

# Save the trees
write_db $out/ccd.odb
write_def $out/ccd.def
