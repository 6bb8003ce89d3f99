# Register trees against the block's insertion delay

# Refresh the wires that the timer reads: placement estimates, or the extracted wires as read
proc refresh_wires {} {
  if {$::wire_source eq "placement"} {
    estimate_parasitics -placement
  }
}

# Return a point {x y} in um inside the core beside a port
proc beside_port {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 3000) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 500), [$core yMax] - 500) / double($dbu)}]
  list $x $y
}

# Return the register tree roots, one for each clock and neighbour, by their names
proc tree_roots {} {
  set roots {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(dec_clk|pkt_clk|rxa_clk|rxb_clk|cfg_clk)_u_[a-z_]+_tree[0-9]*$} [$inst getName] -> clock]} {
      dict lappend roots $clock [$inst getName]
    }
  }
  return $roots
}

# Return the name of the tree root above a register clock pin
proc branch_root {pin_name} {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[regexp {^(dec_clk|pkt_clk|rxa_clk|rxb_clk|cfg_clk)_u_[a-z_]+_tree[0-9]*$} [$driver getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the mean arrival at a corner of the registers below a tree root
proc branch_mean {root_name clock corner} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    if {[branch_root [get_full_name $pin]] eq $root_name} {
      set total [expr {$total + [clock_arrival $pin $clock func_$corner]}]
      incr count
    }
  }
  if {!$count} {
    error "no registers below $root_name"
  }
  expr {$total / $count}
}

# Return a clock's target at a corner: its block pin's arrival and the insertion behind that pin
proc tree_target {clock corner} {
  expr {[clock_arrival [get_pins u_ccd/$clock] $clock func_$corner] + [block_insertion_mid $clock $corner]}
}

# Return {SS FF} of a branch's registers against their targets
proc branch_errors {root_name clock} {
  refresh_wires
  list [expr {[branch_mean $root_name $clock slow] - [tree_target $clock slow]}] \
    [expr {[branch_mean $root_name $clock fast] - [tree_target $clock fast]}]
}

proc worse {errors} {
  tcl::mathfunc::max {*}[lmap error $errors { expr {abs($error)} }]
}

# Return the delay buffers ahead of a tree root, from the port on
proc delay_chain {root_name} {
  set block [ord::get_db_block]
  set chain {}
  set inst [$block findInst $root_name]
  while {1} {
    set driver ""
    foreach term [[[$inst findITerm A] getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "" || ![string match *_delay* [$driver getName]]} {
      return $chain
    }
    set chain [linsert $chain 0 [get_cells [$driver getName]]]
    set inst $driver
  }
}

# Add a delay buffer just ahead of a tree root
proc add_pad {root_name clock} {
  insert_buffer -load_pins [get_pins $root_name/A] -buffer_cell $::pad_cell -location [beside_port $clock] \
    -buffer_name ${clock}_delay -net_name ${clock}_delay
}

# Take a delay buffer out again: its load moves to its input net, and its output net goes with it
proc remove_pad {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  unset_dont_touch $cell
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# Delay a branch with buffers ahead of its root until its registers reach the target at SS
proc pad_branch {root_name clock} {
  set error [lindex [branch_errors $root_name $clock] 0]
  while {$error < 0} {
    set_dont_touch [add_pad $root_name $clock]
    set before $error
    set error [lindex [branch_errors $root_name $clock] 0]
    if {$error <= $before} {
      error "a delay buffer on $clock gained no delay"
    }
  }
}

# Fit a branch's delay buffers to the targets at SS and FF together, by the larger miss, and return the misses
# Each buffer in turn takes the size and flavour that fits best; then the last one goes where the branch fits better
# without it.
proc fit_branch {root_name clock} {
  set errors [branch_errors $root_name $clock]
  foreach pad [delay_chain $root_name] {
    unset_dont_touch $pad
    set best [get_property $pad ref_name]
    foreach cell $::trim_cells {
      replace_cell $pad $cell
      set trial [branch_errors $root_name $clock]
      if {[worse $trial] < [worse $errors]} {
        set best $cell
        set errors $trial
      }
    }
    replace_cell $pad $best
    set_dont_touch $pad
  }
  set chain [delay_chain $root_name]
  if {[llength $chain]} {
    set last [lindex $chain end]
    set kept [get_property $last ref_name]
    remove_pad $last
    set trial [branch_errors $root_name $clock]
    if {[worse $trial] < [worse $errors]} {
      set errors $trial
    } else {
      set pad [add_pad $root_name $clock]
      replace_cell $pad $kept
      set_dont_touch $pad
      set errors [branch_errors $root_name $clock]
    }
  }
  return $errors
}

# LVT delay buffers, as the tree's own buffers are, so that every branch slows alike from FF to SS
set pad_cell BUFx4_ASAP7_75t_L
set trim_cells {}
foreach flavour {R L} {
  foreach size {2 3 4 4f 5 6f} {
    lappend trim_cells BUFx${size}_ASAP7_75t_$flavour
  }
}
