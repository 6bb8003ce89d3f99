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

# Return the name of the cell that drives an input of an instance
proc input_driver {inst_name input} {
  set net [[[[ord::get_db_block] findInst $inst_name] findITerm $input] getNet]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [[$term getInst] getName]
    }
  }
  error "nothing drives $inst_name/$input"
}

# Return a block clock pin's driver, and the strong buffer that feeds that driver
proc pin_driver {clock} {
  input_driver u_ccd $clock
}

proc pin_feed {clock} {
  input_driver [pin_driver $clock] A
}

# Hold the pin drivers and their feeds where the legalizer left them
proc fix_pin_branches {} {
  set block [ord::get_db_block]
  foreach clock $::block_clocks {
    foreach name [list [pin_driver $clock] [pin_feed $clock]] {
      [$block findInst $name] setPlacementStatus FIRM
    }
  }
}

# Return {SS FF} of a clock's arrival at a pin driver's output
proc driver_arrival {clock driver} {
  refresh_wires
  set pin [get_pins $driver/Y]
  list [clock_arrival $pin $clock func_slow] [clock_arrival $pin $clock func_fast]
}

proc feed_miss {arrival target} {
  worse [lmap value $arrival aim $target { expr {$value - $aim} }]
}

# Return the cell of a branch's options that comes nearest a target, and its miss
proc nearest_option {options target} {
  set best ""
  dict for {cell arrival} $options {
    set miss [feed_miss $arrival $target]
    if {$best eq "" || $miss < $least} {
      set best $cell
      set least $miss
    }
  }
  list $best $least
}

# Return a branch's target, moved by the grade's aim for that clock's pin, {SS FF} in ps ahead of the others
proc aimed {clock target} {
  if {![dict exists $::pin_aims $clock]} {
    return $target
  }
  lmap value $target offset [dict get $::pin_aims $clock] { expr {$value + $offset} }
}

# Fit the feeds of the five pin branches so that each driver's edge leaves at the same time, at SS and FF together,
# and return each clock's {SS FF} arrival at its driver's output without the pin
# The block pins are taken off their drivers while the feeds are fitted, so that the fit sees the branches alone and
# leaves the differences between the pins to the loads behind them. Each branch is timed with every feed cell; the
# common target is then the earliest point, among those times and a 0.1 ps grid around the best of them, that leaves
# the largest miss of any branch within 0.2 ps of the least, since every picosecond ahead of the pins is derated
# apart between early and late. A feed whose cell changed is left to the next legalization.
proc fit_pin_feeds {} {
  set block [ord::get_db_block]
  set macro [$block findInst u_ccd]
  set branches {}
  foreach clock $::block_clocks {
    set term [$macro findITerm $clock]
    dict set branches $clock [list [pin_driver $clock] [get_cells [pin_feed $clock]] [$term getNet]]
    $term disconnect
  }

  # Time every branch with every feed cell
  set options {}
  dict for {clock branch} $branches {
    lassign $branch driver feed
    unset_dont_touch $feed
    set kept($clock) [get_property $feed ref_name]
    foreach cell $::feed_cells {
      replace_cell $feed $cell
      dict set options $clock $cell [driver_arrival $clock $driver]
    }
  }

  # Find the target that the branches meet best
  set candidates {}
  dict for {clock cells} $options {
    lappend candidates {*}[dict values $cells]
  }
  set best_target ""
  foreach round {coarse fine} {
    set scores {}
    foreach target $candidates {
      lappend scores [list [tcl::mathfunc::max {*}[lmap clock [dict keys $options] {
        lindex [nearest_option [dict get $options $clock] [aimed $clock $target]] 1
      }]] {*}$target]
    }
    set least [lindex [lsort -real -index 0 $scores] 0 0]
    foreach score $scores {
      lassign $score worst slow fast
      if {$worst <= $least + 0.2 && ($best_target eq "" || $slow + $fast < [tcl::mathop::+ {*}$best_target])} {
        set best_target [list $slow $fast]
      }
    }
    lassign $best_target slow fast
    set candidates {}
    for {set step -10} {$step <= 10} {incr step} {
      for {set other -10} {$other <= 10} {incr other} {
        lappend candidates [list [expr {$slow + $step * 0.1}] [expr {$fast + $other * 0.1}]]
      }
    }
  }

  # Give each feed its nearest cell and put the pins back
  set arrivals {}
  dict for {clock branch} $branches {
    lassign $branch driver feed net
    set cell [lindex [nearest_option [dict get $options $clock] [aimed $clock $best_target]] 0]
    replace_cell $feed $cell
    set_dont_touch $feed
    if {$cell ne $kept($clock)} {
      [$block findInst [get_full_name $feed]] setPlacementStatus PLACED
    }
    dict set arrivals $clock [dict get $options $clock $cell]
    [$macro findITerm $clock] connect $net
  }
  refresh_wires
  return $arrivals
}

# Print each pin branch: its feed, its driver's output without the pin against the mean of all five, and the pin's
# arrival
proc report_pin_branches {arrivals {label "Pin branch"}} {
  set means [lmap corner {0 1} {
    expr {[tcl::mathop::+ {*}[lmap arrival [dict values $arrivals] { lindex $arrival $corner }]] / [dict size $arrivals]}
  }]
  dict for {clock arrival} $arrivals {
    set pin [get_pins u_ccd/$clock]
    puts [format "%s of %s: feed %s, driver output %.1f ps at SS (%+.2f from the mean), %.1f ps at FF (%+.2f),\
      pin %.1f and %.1f ps" $label $clock [get_property [get_cells [pin_feed $clock]] ref_name] \
      [lindex $arrival 0] [expr {[lindex $arrival 0] - [lindex $means 0]}] \
      [lindex $arrival 1] [expr {[lindex $arrival 1] - [lindex $means 1]}] \
      [clock_arrival $pin $clock func_slow] [clock_arrival $pin $clock func_fast]]
  }
}

# Read the top's own settings, the pins' aims among them
set pin_aims {}
source $::env(TOP_SETTINGS)

# Strong buffers that a pin driver's feed may take, each of which keeps the driver's input edge sharp
set block_clocks {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}
set feed_cells {}
foreach flavour {SL L R} {
  foreach size {8 10 12 12f 16f 24} {
    lappend feed_cells BUFx${size}_ASAP7_75t_$flavour
  }
}

# LVT delay buffers, as the tree's own buffers are, so that every branch slows alike from FF to SS
set pad_cell BUFx4_ASAP7_75t_L
set trim_cells {}
foreach flavour {R L} {
  foreach size {2 3 4 4f 5 6f} {
    lappend trim_cells BUFx${size}_ASAP7_75t_$flavour
  }
}
