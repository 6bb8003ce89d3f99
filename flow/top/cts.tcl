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
