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

# Return a point {x y} in um a distance off the block edge that holds one of its pins, level with the pin
proc beside_block_pin {name distance} {
  global macro dbu
  set box [[$macro findITerm $name] getBBox]
  set edge [$macro getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [$edge xMin]} {
    return [list [expr {$x - $distance}] $y]
  } elseif {[$box xMax] == [$edge xMax]} {
    return [list [expr {$x + $distance}] $y]
  }
  list $x [expr {$y - $distance}]
}

# Drive each block clock pin from its port through one buffer beside the pin
# The tree builder roots each tree at the middle of its sinks, which put dec_clk's and pkt_clk's roots near the scan
# registers in the south channel and pkt_clk's block pin 24 ps after dec_clk's at SS. The pins' branches are therefore
# laid by hand, alike for every clock: the port, on the die edge level with the pin, feeds one buffer 3.24 um off the
# block edge, which drives the pin alone.
set pin_cell BUFx12f_ASAP7_75t_L
foreach clock $clocks {
  insert_buffer -load_pins [get_pins u_ccd/$clock] -buffer_cell $pin_cell -location [beside_block_pin $clock 3.24] \
    -buffer_name ${clock}_block -net_name ${clock}_block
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
foreach inst [$block getInsts] {
  if {[regexp {^(dec|pkt|rxa|rxb|cfg)_clk_(block|u_[a-z_]+_tree)[0-9]*$} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Build the register trees below their roots
# The skew limit takes in the builder's reserve for legalizing and routing, some 24 ps on these trees, so 40 ps leaves
# the trees about 16 ps of their own; at 20 ps the reserve alone took the limit.
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L} -max_skew 40
report_cts -out_file $out/cts.rpt
foreach inst [$block getInsts] {
  if {[regexp {^(dec|pkt|rxa|rxb|cfg)_clk_block[0-9]*$} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# Delay each register tree at its root until its registers come at the block's internal registers
# The target is the block pin's arrival plus the insertion delay that the block's timing model gives behind that pin,
# midway between its shortest and longest clock tree path. Each delay buffer stands beside the port and drives only
# the next one, so the edges stay sharp. LVT delay buffers are added until the registers reach the target at SS, and
# then fitted to SS and FF together: with one kind of buffer the long branches came up to 14 ps off at FF.
set wire_source placement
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
