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

# Return {late early} of a clock's rising arrival at a pin at a scene
proc pin_times {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at [get_full_name $pin] in scene $scene"
  }
  list $late $early
}

# Return a block clock pin's {late early} at SS and FF, each less the pin's arrival in the block's own run
# The block's own run drives each clock port with the constraints' driving cell and no wire; its arrivals come from the
# block's netlist, hand-off wires and constraints (scripts/top_clock_pins.tcl, block side), a file a corner.
proc pin_deviation {clock} {
  refresh_wires
  set pin [get_pins u_ccd/$clock]
  set result {}
  foreach corner {slow fast} {
    lassign [pin_times $pin $clock func_$corner] late early
    lassign [dict get $::block_pins $corner $clock] own_late own_early
    lappend result [list [expr {$late - $own_late}] [expr {$early - $own_early}]]
  }
  return $result
}

# Return the largest hold a path between two pins loses against the block's own run, at SS and FF, either way
# A path's hold loses its capture pin's late deviation less its launch pin's early one; its setup loses the other
# direction's hold figure, so the larger of the two directions covers setup too.
proc pair_loss {first second} {
  set worst ""
  foreach a $first b $second {
    lassign $a a_late a_early
    lassign $b b_late b_early
    foreach loss [list [expr {$a_late - $b_early}] [expr {$b_late - $a_early}]] {
      if {$worst eq "" || $loss > $worst} {
        set worst $loss
      }
    }
  }
  return $worst
}

# Return a pin's mean deviation {SS FF}, midway between late and early
proc mid_deviation {deviation} {
  lmap corner $deviation { expr {([lindex $corner 0] + [lindex $corner 1]) / 2} }
}

# Fit the feeds of the five pin branches to the block's own pin arrivals, at SS and FF together, and return each
# clock's {late early} deviations at SS and FF
# Every crossing between two pins loses hold and setup by how far their arrivals stand from the block's own run, the
# early/late spread that the top adds ahead of each pin included, so the feeds are fitted on the pins themselves. Each
# branch is timed with every feed cell. dec_clk and pkt_clk, whose synchronous crossing has the 10 ps functional
# window, take the pair of cells that loses least between them, the earlier pair among those within 0.1 ps of it. Each
# other pin then takes the cell whose mean deviation comes nearest the mean of those two at both corners, since its
# crossings have the 20 ps shift window. A feed whose cell changed is left to the next legalization. With sizes set
# to "kept", each feed keeps its size and may change only its threshold flavour, which has the same outline and pins,
# so that it stays in place and the extracted wires still hold: a last round fits so, since a feed that changed its
# size moved and was routed anew after its fit, and one such pin on the 1.45 GHz top came 2.5 ps off its fit.
proc fit_pin_feeds {{sizes any}} {
  set block [ord::get_db_block]
  set feeds {}
  set options {}
  foreach clock $::block_clocks {
    set feed [get_cells [pin_feed $clock]]
    dict set feeds $clock $feed
    unset_dont_touch $feed
    set kept($clock) [get_property $feed ref_name]
    set size [regsub {_ASAP7_75t_[A-Z]+$} $kept($clock) ""]
    foreach cell $::feed_cells {
      if {$sizes eq "kept" && [regsub {_ASAP7_75t_[A-Z]+$} $cell ""] ne $size} {
        continue
      }
      replace_cell $feed $cell
      dict set options $clock $cell [pin_deviation $clock]
    }
  }

  # The pair for the dec/pkt crossing
  set best ""
  set pairs {}
  dict for {dec_cell dec} [dict get $options dec_clk] {
    dict for {pkt_cell pkt} [dict get $options pkt_clk] {
      set earliness [tcl::mathop::+ {*}[mid_deviation $dec] {*}[mid_deviation $pkt]]
      lappend pairs [list [pair_loss $dec $pkt] $earliness $dec_cell $pkt_cell]
    }
  }
  set least [lindex [lsort -real -index 0 $pairs] 0 0]
  foreach pair $pairs {
    if {[lindex $pair 0] <= $least + 0.1 && ($best eq "" || [lindex $pair 1] < [lindex $best 1])} {
      set best $pair
    }
  }
  set chosen [dict create dec_clk [lindex $best 2] pkt_clk [lindex $best 3]]

  # The other pins against the pair's mean
  set target [lmap dec [mid_deviation [dict get $options dec_clk [lindex $best 2]]] \
    pkt [mid_deviation [dict get $options pkt_clk [lindex $best 3]]] { expr {($dec + $pkt) / 2} }]
  foreach clock $::block_clocks {
    if {[dict exists $chosen $clock]} {
      continue
    }
    set nearest ""
    dict for {cell deviation} [dict get $options $clock] {
      set miss [tcl::mathfunc::max {*}[lmap value [mid_deviation $deviation] aim $target { expr {abs($value - $aim)} }]]
      if {$nearest eq "" || $miss < $least_miss} {
        set nearest $cell
        set least_miss $miss
      }
    }
    dict set chosen $clock $nearest
  }

  # Give each feed its cell
  set deviations {}
  foreach clock $::block_clocks {
    set feed [dict get $feeds $clock]
    set cell [dict get $chosen $clock]
    replace_cell $feed $cell
    set_dont_touch $feed
    if {$cell ne $kept($clock)} {
      [$block findInst [get_full_name $feed]] setPlacementStatus PLACED
    }
    dict set deviations $clock [dict get $options $clock $cell]
  }
  refresh_wires
  return $deviations
}

# Print each pin branch: its feed, and its pin's late and early deviations from the block's own run at SS and FF;
# then the dec/pkt loss against the 10 ps functional window and the worst loss between any two pins
proc report_pin_branches {deviations {label "Pin branch"}} {
  dict for {clock deviation} $deviations {
    lassign $deviation slow fast
    puts [format "%s of %s: feed %s, pin late %+.2f early %+.2f ps at SS, late %+.2f early %+.2f ps at FF,\
      against the block's own run" $label $clock [get_property [get_cells [pin_feed $clock]] ref_name] {*}$slow {*}$fast]
  }
  set worst ""
  foreach first $::block_clocks {
    foreach second $::block_clocks {
      if {$first ne $second} {
        set loss [pair_loss [dict get $deviations $first] [dict get $deviations $second]]
        if {$worst eq "" || $loss > [lindex $worst 0]} {
          set worst [list $loss $first $second]
        }
      }
    }
  }
  puts [format "%s losses: dec_clk/pkt_clk %.2f ps of the 10 ps functional window; worst pair %s/%s %.2f ps of the\
    20 ps shift window" $label [pair_loss [dict get $deviations dec_clk] [dict get $deviations pkt_clk]] \
    [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
}

# Read the block's own pin arrivals in the functional mode at SS and FF
# Each file holds lines 'pin NAME LATE EARLY' in ps; anything else, or a pin left out, stops the stage.
set block_clocks {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}
set block_pins {}
foreach {corner name} {slow SS fast FF} {
  set file $::env(BLOCK_PINS_DIR)/block_func_$name.txt
  set stream [open $file]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] != 4 || [lindex $line 0] ne "pin" || ![string is double -strict [lindex $line 2]] ||
        ![string is double -strict [lindex $line 3]]} {
      error "$file: unparsed line '$line'"
    }
    dict set block_pins $corner [lindex $line 1] [lrange $line 2 3]
  }
  close $stream
  foreach clock $block_clocks {
    if {![dict exists $block_pins $corner $clock]} {
      error "$file has no arrival of $clock"
    }
  }
}

# Strong buffers that a pin driver's feed may take, each of which keeps the driver's input edge sharp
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
