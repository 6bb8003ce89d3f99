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

# Return the mean latency of a list of pins at SS
proc mean_arrival {terms clock} {
  set total 0.0
  foreach term $terms {
    set pin [get_pins "[get_full_name [sta::find_instance [[$term getInst] getName]]]/[[$term getMTerm] getName]"]
    set total [expr {$total + [clock_arrival $pin $clock slow]}]
  }
  expr {$total / [llength $terms]}
}

# Make a buffer at a place, reading one net and driving another
proc add_clock_buffer {name master input output x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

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

# Return {net x y}: the root net of a clock and a place beside its pin, inside the core
proc root_net {clock} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set port [[$block findBTerm $clock] getBBox]
  list [[$block findBTerm $clock] getNet] \
    [expr {min(max([$port xMin], [$core xMin]), [$core xMax] - 2000)}] \
    [expr {min(max([$port yMin], [$core yMin]), [$core yMax] - 1000)}]
}

# Return a place beside the macros: a point inside a macro and its halo moves to the nearer side
proc clear_of_macros {x y} {
  set block [ord::get_db_block]
  set halo [expr {round(1.5 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - $halo}]
      } else {
        set x [expr {[$box xMax] + $halo}]
      }
    }
  }
  list $x $y
}

# Return the net of a clock's SRAM root: one buffer beside the clock pin that every SRAM branch of that clock taps
# Eight branch root buffers straight on dec_clk's pin net gave it an 88 ps edge at SS.
proc sram_root {clock port_net x y} {
  set block [ord::get_db_block]
  set net [$block findNet sram_root_${clock}]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block sram_root_${clock}]
    $net setSigType CLOCK
    add_clock_buffer sram_root_${clock}_buffer BUFx12f_ASAP7_75t_L $port_net $net $x $y
    lappend ::sram_chains sram_root_${clock}_buffer
  }
  return $net
}

# Drive a branch's feed from its root buffer to its trunk buffer through repeaters at most 60 um apart
# A single buffer on the whole wire gave the trunk buffer an edge of 250 ps at SS, and BUFx4 repeaters every 35 um
# brought the far columns 150 ps after the registers. The feed runs along the root's
# row, then up or down the column to the trunk buffer.
proc repeat_feed {branch root trunk} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [$root getLocation] root_x root_y
  lassign [$trunk getLocation] trunk_x trunk_y
  set length [expr {abs($trunk_x - $root_x) + abs($trunk_y - $root_y)}]
  set count [expr {int(ceil($length / (60.0 * $dbu))) - 1}]
  set input [[$root findITerm Y] getNet]
  set repeaters {}
  for {set index 1} {$index <= $count} {incr index} {
    set distance [expr {$length * $index / ($count + 1.0)}]
    set run [expr {abs($trunk_x - $root_x)}]
    if {$distance <= $run} {
      set x [expr {$root_x + ($trunk_x > $root_x ? 1 : -1) * $distance}]
      set y $root_y
    } else {
      set x $trunk_x
      set y [expr {$root_y + ($trunk_y > $root_y ? 1 : -1) * ($distance - $run)}]
    }
    lassign [clear_of_macros $x $y] x y
    set output [odb::dbNet_create $block sram_branch${branch}_repeated${index}]
    $output setSigType CLOCK
    [$trunk findITerm A] disconnect
    add_clock_buffer sram_branch${branch}_repeater${index} BUFx8_ASAP7_75t_L $input $output $x $y
    lappend repeaters sram_branch${branch}_repeater${index}
    [$trunk findITerm A] connect $output
    set input $output
  }
  return $repeaters
}

# Delay an SRAM branch with buffers just ahead of its trunk buffer until its pins come at a target
# Each delay buffer drives only the short wire to the next, so the edges stay sound.
proc lengthen_branch {branch terms clock target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set trunk [$block findInst sram_branch${branch}_trunk_buffer]
  estimate_parasitics -placement
  set mean [mean_arrival $terms $clock]
  set step 25.0
  set added 0
  while {$target - $mean > 0.6 * $step} {
    set before $mean
    set index [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] sram_branch${branch}_delay*]]
    lassign [$trunk getLocation] x y
    set input [[$trunk findITerm A] getNet]
    set output [odb::dbNet_create $block sram_branch${branch}_delayed${index}]
    $output setSigType CLOCK
    [$trunk findITerm A] disconnect
    set buffer [add_clock_buffer sram_branch${branch}_delay${index} BUFx4_ASAP7_75t_R $input $output \
      [expr {$x - ($index + 1) * $dbu}] $y]
    [$trunk findITerm A] connect $output
    lappend ::sram_chains [$buffer getName]
    incr added
    estimate_parasitics -placement
    set mean [mean_arrival $terms $clock]
    set step [expr {$mean - $before}]
    if {$step <= 0} {
      error "a delay buffer on SRAM branch $branch gained no delay"
    }
  }
  return $added
}

# Give the SRAMs of each clock and column a branch of their own: a buffer beside each SRAM clock pin, a trunk buffer
# at their centre, and a delay chain from a buffer beside the clock pin that brings them to the planned early offset
# An SRAM clock pin loads 25 fF, so it has a buffer of its own. The SRAM inputs need 50 ps of hold at every corner, so
# their clock is aimed 25 ps ahead of the mean of the registers, which keeps it within the skew window.
set sram_offset 25.0
set sram_chains {}
set register_means {}
set branches {}
set groups {}
foreach pin [lsort -command {apply {{a b} {
    lassign [[lindex $a 0] getAvgXY] ok ax
    lassign [[lindex $b 0] getAvgXY] ok bx
    expr {$ax - $bx}
  }}} $sram_pins] {
  lassign $pin term clock
  if {![dict exists $register_means $clock]} {
    dict set register_means $clock [mean_clock_arrival $clock slow]
  }
  lassign [$term getAvgXY] ok x
  set key $clock
  if {[dict exists $groups $clock]} {
    set last [lindex [dict get $groups $clock] end]
    lassign [[lindex $last end] getAvgXY] ok last_x
    if {$x - $last_x > 12 * $dbu} {
      dict lappend groups $clock [list $term]
    } else {
      dict set groups $clock [lreplace [dict get $groups $clock] end end [concat $last [list $term]]]
    }
  } else {
    dict set groups $clock [list [list $term]]
  }
}
set branch 0
dict for {clock column_list} $groups {
  foreach terms $column_list {
    set trunk [odb::dbNet_create $block sram_branch${branch}_trunk]
    set feed [odb::dbNet_create $block sram_branch${branch}_feed]
    foreach net [list $trunk $feed] {
      $net setSigType CLOCK
    }

    # One buffer beside each pin, outside the macro edge that holds it
    set sum_x 0
    set sum_y 0
    foreach term $terms {
      set macro [$term getInst]
      set box [$macro getBBox]
      lassign [$term getAvgXY] ok x y
      if {$x - [$box xMin] < [$box xMax] - $x} {
        set x [expr {[$box xMin] - round(2.3 * $dbu)}]
      } else {
        set x [expr {[$box xMax] + round(1.5 * $dbu)}]
      }
      set name "[string map {\\ "" . _ [ _ ] _} [$macro getName]]_[[$term getMTerm] getName]"
      set output [odb::dbNet_create $block ${name}_clock]
      $output setSigType CLOCK
      add_clock_buffer ${name}_buffer BUFx8_ASAP7_75t_L $trunk $output $x $y
      $term connect $output
      incr sum_x $x
      incr sum_y $y
    }

    # Trunk buffer at their centre, fed through the chain from the nearest early net of the tree
    set count [llength $terms]
    set centre_x [expr {$sum_x / $count}]
    set centre_y [expr {$sum_y / $count}]
    set target [expr {[dict get $register_means $clock] - $sram_offset}]
    lassign [root_net $clock] port_net source_x source_y
    set source [sram_root $clock $port_net $source_x $source_y]
    set trunk_buffer [add_clock_buffer sram_branch${branch}_trunk_buffer BUFx12f_ASAP7_75t_L $feed $trunk $centre_x $centre_y]
    set root_buffer [add_clock_buffer sram_branch${branch}_root_buffer BUFx12f_ASAP7_75t_L $source $feed $source_x $source_y]
    lappend sram_chains {*}[repeat_feed $branch $root_buffer $trunk_buffer]

    # Lengthen the chain until the SRAMs come at the offset
    set links [lengthen_branch $branch $terms $clock $target]
    puts [format "SRAM branch %d of %s: %d pins from %s, %d repeaters, %d delay buffers, mean %.1f ps against a target of %.1f ps" \
      $branch $clock $count [$source getName] [llength [lsearch -all -glob [lmap inst [$block getInsts] { $inst getName }] \
      sram_branch${branch}_repeater*]] $links [mean_arrival $terms $clock] $target]
    dict set branches $branch [list $clock $terms]
    incr branch
  }
}

# Delay the smaller trees at their roots to the insertion delay of dec_clk
# Every tree ends at one target so that shift-mode hold between domains needs few buffers.
set target [mean_clock_arrival dec_clk slow]
set pad_cell BUFx4_ASAP7_75t_R
set pad_count 0
set pads {}
foreach clock {pkt_clk rxa_clk rxb_clk cfg_clk} {
  set root [[$block findBTerm $clock] getNet]
  set mean [mean_clock_arrival $clock slow]
  set step 0.0
  while {$target - $mean > 0.6 * max($step, 10.0)} {
    set before $mean
    lappend pads [insert_buffer -net [get_nets [$root getName]] -buffer_cell $pad_cell \
      -buffer_name ${clock}_pad -net_name ${clock}_pad]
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
foreach buffer $pads {
  set_dont_touch $buffer
}
puts "Root delay buffers: $pad_count"

# Lengthen the chains again where the branches and root buffers moved the registers' mean
dict for {branch item} $branches {
  lassign $item clock terms
  set target [expr {[mean_clock_arrival $clock slow] - $sram_offset}]
  set links [lengthen_branch $branch $terms $clock $target]
  if {$links} {
    puts [format "SRAM branch %d of %s: %d more delay buffers, mean %.1f ps against a target of %.1f ps" \
      $branch $clock $links [mean_arrival $terms $clock] $target]
  }
}

foreach buffer $sram_chains {
  set_dont_touch [get_cells $buffer]
}

# Time the propagated clocks
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_trees $out/clock_trees_built.txt
report_corner_slacks

# Repair slew and load, then setup at both corners
# Hold waits for the routes: on the placement's estimates it padded three times the area that the routed layout needs.
repair_design
repair_timing -setup -setup_margin 5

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
