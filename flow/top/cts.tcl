# Clock trees of ccd_top

source flow/top/corners.tcl
source flow/top/clock_report.tcl
source flow/top/balance.tcl
source flow/timing_report.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the placement
read_db $::env(PLACE_DB)
read_modes
source flow/wires.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_ccd]
set clocks {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}

# Return the lower left corner {x y} in um of a cell that stands at a block clock pin, just past the row cut, with its
# output under a pin on the south edge
proc at_block_pin {name master} {
  global macro dbu halo
  set box [[$macro findITerm $name] getBBox]
  set edge [$macro getBBox]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$edge xMin]} {
    return [list [expr {[$edge xMin] / double($dbu) - $halo - $width}] [expr {$y - $height / 2}]]
  } elseif {[$box xMax] == [$edge xMax]} {
    return [list [expr {[$edge xMax] / double($dbu) + $halo}] [expr {$y - $height / 2}]]
  }
  set output [[$master findMTerm Y] getBBox]
  list [expr {$x - ([$output xMin] + [$output xMax]) / 2.0 / $dbu}] [expr {[$edge yMin] / double($dbu) - $halo - $height}]
}

# Drive each block clock pin by the cell that the block's constraints assume, right at the pin
# The block was signed off with each clock port driven by BUFx4_ASAP7_75t_R and no wire (set_driving_cell), so in its
# own run each pin arrives by the load behind it, dec_clk's 6 to 8 ps after the others at SS, and its crossings in the
# shift mode were timed with those offsets. Each pin therefore gets that cell in the first free sites past the 2.16 um
# row cut, where the legalizer leaves it 2.3 to 2.7 um of wire. A strong buffer beside the port feeds it, so that its
# input edge is sharp and alike at all five pins, and the feeds are fitted so that each pin arrives as in the block's
# own run (flow/top/balance.tcl, fit_pin_feeds).
# With one BUFx12f beside the pin for every clock instead, the pins came within 7 ps of each other whatever their
# loads, and the 1.6 GHz grade's shift hold from dec_clk into rxb_clk failed inside the block by 2.9 ps.
set halo 2.16
set pin_cell BUFx4_ASAP7_75t_R
set feed_cell BUFx12f_ASAP7_75t_SL
foreach clock $clocks {
  set driver [insert_buffer -load_pins [get_pins u_ccd/$clock] -buffer_cell $pin_cell \
    -location [at_block_pin $clock [[ord::get_db] findMaster $pin_cell]] -buffer_name ${clock}_block -net_name ${clock}_block]
  insert_buffer -load_pins [get_pins [get_full_name $driver]/A] -buffer_cell $feed_cell -location [beside_port $clock] \
    -buffer_name ${clock}_block_feed -net_name ${clock}_block_feed
}

# Root each clock's register tree in a buffer beside its port, one tree for each neighbour that the clock reaches
# A clock's registers in the test controller stand in the south channel, up to 300 um from those of the neighbour
# that shares its clock; in one tree the builder left them up to 38 ps after the rest. Each neighbour's registers get
# a tree of their own, and each tree is then delayed to the same target.
set tree_cell BUFx12f_ASAP7_75t_L
set tree_nets {}
foreach clock $clocks {
  set groups {}
  foreach term [[[$block findBTerm $clock] getNet] getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && ![string match ${clock}_block* [$inst getName]]} {
      regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit
      dict lappend groups $unit [get_pins "[get_full_name [sta::find_instance [$inst getName]]]/[[$term getMTerm] getName]"]
    }
  }
  dict for {unit sinks} $groups {
    set root [insert_buffer -load_pins $sinks -buffer_cell $tree_cell -location [beside_port $clock] \
      -buffer_name ${clock}_${unit}_tree -net_name ${clock}_${unit}_tree]
    lappend tree_nets [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/Y]]]
  }
}
detailed_placement

# Report the wire that each pin driver leaves its pin
foreach clock $clocks {
  set inst [$block findInst [pin_driver $clock]]
  set output [[$inst findITerm Y] getBBox]
  set pin [[$macro findITerm $clock] getBBox]
  set distance [expr {(abs([$output xCenter] - [$pin xCenter]) + abs([$output yCenter] - [$pin yCenter])) / double($dbu)}]
  puts [format "Pin driver of %s: %s at (%.3f, %.3f) um, output %.3f um from the pin" $clock [$inst getName] \
    {*}[lmap value [$inst getLocation] { expr {$value / double($dbu)} }] $distance]
}

# Hold the pin branches and the tree roots where they stand
foreach inst [$block getInsts] {
  if {[regexp {^(dec|pkt|rxa|rxb|cfg)_clk_(block|block_feed|u_[a-z_]+_tree)[0-9]*$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the register trees below their roots
# The skew limit takes in the builder's reserve for legalizing and routing, some 24 ps on these trees, so 40 ps leaves
# the trees about 16 ps of their own; at 20 ps the reserve alone took the limit.
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 40
report_cts -out_file $out/cts.rpt

# Repeat the long wire from each register tree's root to its tree
# Each root stands beside its port, and the tree builder puts the tree's first buffer amid the registers, so the roots
# of the test controller's trees drive wires along one or two channels, up to 260 um from rxa_clk's port on the west
# edge to the first buffer among the test controller's registers in the south channel. Driven by the root alone, a
# wire that long brings its edge to that buffer well over the constraints' 90 ps on clock paths. A root's wire longer
# than repeat_span therefore gets repeaters of the root's own cell, spaced evenly along its channels: along the port's
# side of the block to the loads' level, then along the loads' channel.
set repeat_span 100.0

# Return the point {x y} in um at a distance along the path from a point through a corner to another point
proc along_path {from corner to distance} {
  lassign $from x0 y0
  lassign $corner x1 y1
  lassign $to x2 y2
  set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$distance <= $first} {
    set share [expr {$first > 0 ? $distance / $first : 0.0}]
    return [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
  }
  set second [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  set share [expr {($distance - $first) / $second}]
  list [expr {$x1 + ($x2 - $x1) * $share}] [expr {$y1 + ($y2 - $y1) * $share}]
}

# Repeat one root's output wire if it is longer than repeat_span, and return the repeaters' count
proc repeat_root_wire {root_name} {
  global block dbu macro repeat_span tree_cell halo
  set root [$block findInst $root_name]
  set output [$root findITerm Y]
  set box [$output getBBox]
  set from [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
  set loads {}
  set x 0.0
  set y 0.0
  foreach term [[$output getNet] getITerms] {
    if {[$term isInputSignal]} {
      set box [$term getBBox]
      set x [expr {$x + [$box xCenter] / double($dbu)}]
      set y [expr {$y + [$box yCenter] / double($dbu)}]
      lappend loads [get_pins "[get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]"]
    }
  }
  if {![llength $loads]} {
    error "the root $root_name drives nothing"
  }
  set to [list [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]]
  set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
  set segments [expr {int(ceil($length / $repeat_span))}]
  if {$segments < 2} {
    return 0
  }

  # The corner of the two legs that stands off the block, with its row cut
  set edge [$macro getBBox]
  set corner [list [lindex $from 0] [lindex $to 1]]
  lassign $corner cx cy
  if {$cx > [$edge xMin] / double($dbu) - $halo && $cx < [$edge xMax] / double($dbu) + $halo &&
      $cy > [$edge yMin] / double($dbu) - $halo && $cy < [$edge yMax] / double($dbu) + $halo} {
    set corner [list [lindex $to 0] [lindex $from 1]]
  }

  # Insert the repeaters from the loads back to the root, each driving the one after it
  set master [[ord::get_db] findMaster $tree_cell]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  for {set index [expr {$segments - 1}]} {$index >= 1} {incr index -1} {
    lassign [along_path $from $corner $to [expr {$length * $index / $segments}]] px py
    set repeater [insert_buffer -load_pins $loads -buffer_cell $tree_cell \
      -location [list [expr {$px - $width / 2}] [expr {$py - $height / 2}]] -buffer_name ${root_name}_repeat \
      -net_name ${root_name}_repeat]
    set loads [get_pins [get_full_name $repeater]/A]
  }
  puts [format "Root of %s: %.1f um to its loads, %d repeaters" $root_name $length [expr {$segments - 1}]]
  return [expr {$segments - 1}]
}

set repeat_count 0
dict for {clock roots} [tree_roots] {
  foreach root_name $roots {
    incr repeat_count [repeat_root_wire $root_name]
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[regexp {^(dec|pkt|rxa|rxb|cfg)_clk_u_[a-z_]+_tree[0-9]*_repeat[0-9]*$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "Root repeaters: $repeat_count"

foreach clock $clocks {
  set_dont_touch [get_cells [list [pin_driver $clock] [pin_feed $clock]]]
}
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Fit the pin feeds on the placement's wires, so that the trees aim at the pins' arrivals
set wire_source placement
report_pin_branches [fit_pin_feeds] "Pin branch before the trees' delays"

# Delay each register tree at its root until its registers come at the block's internal registers
# The target is the block pin's arrival plus the insertion delay that the block's timing model gives behind that pin,
# midway between its shortest and longest clock tree path. Each delay buffer stands beside the port and drives only
# the next one, so the edges stay sharp. LVT delay buffers are added until the registers reach the target at SS, and
# then fitted to SS and FF together: with one kind of buffer the long branches came up to 14 ps off at FF.
dict for {clock roots} [tree_roots] {
  foreach root_name $roots {
    pad_branch $root_name $clock
  }
}
detailed_placement
set pad_count 0
dict for {clock roots} [tree_roots] {
  foreach root_name $roots {
    set errors [fit_branch $root_name $clock]
    incr pad_count [llength [delay_chain $root_name]]
    puts [format "Root of %s: %d delay buffers, registers %+.1f ps from the target at SS, %+.1f ps at FF" $root_name \
      [llength [delay_chain $root_name]] {*}$errors]
  }
}
detailed_placement
puts "Root delay buffers: $pad_count"

# Fit the pin feeds again, now that the trees' delay buffers load the same ports
report_pin_branches [fit_pin_feeds]
detailed_placement
fix_pin_branches

# Time the propagated clocks
estimate_parasitics -placement
report_clock_trees $out/clock_trees_built.txt
report_corner_slacks

# Repair slew and load, then setup in both modes at both corners
# Hold waits for the global routes, as in the block's flow.
repair_design
repair_timing -setup -setup_margin 5

# Legalize
detailed_placement
check_placement -verbose

# Report timing and the trees
estimate_parasitics -placement
report_corner_slacks
report_clock_timing $out
report_clock_trees $out/clock_trees.txt

# Save the trees
write_db $out/ccd_top.odb
write_def $out/ccd_top.def
