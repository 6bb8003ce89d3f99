# Scan chains by placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# Chains of each clock domain, in the order of the scan ports
set chain_domains {
  dec_clk {0 1 2 3 4 5 6 7 8 9 10 11}
  pkt_clk {12}
  rxa_clk {13}
  rxb_clk {14}
  cfg_clk {15}
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set next [$cell findITerm CLK]
    if {$next eq "NULL"} {
      set next [$cell findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Return the centre of an instance in database units
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Make a buffer at a place, reading one net and driving another
proc add_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Sort scan flops into their clock domains
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $chain_domains $root]} {
    error "scan flop [$inst getName] has no clock from a clock port ($root)"
  }
  dict lappend flops $root $inst
}

# Cut each domain into strips from west to east, one a chain; each chain runs north through the west half of its
# strip and back south through the east half, so that both ends lie near the scan pins on the south edge
set band [expr {int(2.7 * $dbu)}]
proc snake {members direction} {
  upvar band band
  set keyed [lmap member $members {
    lassign $member inst x y
    set row [expr {$direction * ($y / $band)}]
    list $inst $row [expr {$row % 2 ? -$x : $x}]
  }]
  lmap member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] { lindex $member 0 }
}
set chains {}
dict for {domain numbers} $chain_domains {
  if {![dict exists $flops $domain]} {
    error "no scan flops in $domain"
  }
  set members [lsort -integer -index 1 [lmap inst [dict get $flops $domain] { list $inst {*}[centre $inst] }]]
  set count [llength $numbers]
  set size [expr {int(ceil([llength $members] / double($count)))}]
  foreach number $numbers {
    set strip [lrange $members 0 [expr {$size - 1}]]
    set members [lrange $members $size end]
    set half [expr {[llength $strip] / 2}]
    set west [snake [lrange $strip 0 [expr {$half - 1}]] 1]
    set east [snake [lrange $strip $half end] -1]
    dict set chains $number [list $domain [concat $west $east]]
  }
}

# Stitch each chain: port buffer, SI behind QN, buffer to the scan output
dict for {number chain} $chains {
  lassign $chain domain members
  set first [lindex $members 0]
  set last [lindex $members end]

  set in_port [$block findBTerm "scan_in\[$number\]"]
  set in_net [$in_port getNet]
  set head [odb::dbNet_create $block "scan_chain${number}_head"]
  lassign [centre $first] x y
  add_buffer "scan_in_buffer${number}" $buffer_master $in_net $head $x $y
  [$first findITerm SI] connect $head

  set previous $first
  foreach inst [lrange $members 1 end] {
    set output [[$previous findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "[$previous getName]_scan"]
      [$previous findITerm QN] connect $output
    }
    [$inst findITerm SI] connect $output
    set previous $inst
  }

  # Drop the tie cell of the RTL's constant scan output
  set out_port [$block findBTerm "scan_out\[$number\]"]
  set out_net [$out_port getNet]
  foreach term [$out_net getITerms] {
    if {[$term isOutputSignal]} {
      set tie [$term getInst]
      $term disconnect
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
  }
  set tail [[$last findITerm QN] getNet]
  if {$tail eq "NULL"} {
    set tail [odb::dbNet_create $block "[$last getName]_scan"]
    [$last findITerm QN] connect $tail
  }
  lassign [centre $last] x y
  add_buffer "scan_out_buffer${number}" $buffer_master $tail $out_net $x $y
  puts [format "Scan chain %2d: %-8s %5d flops" $number $domain [llength $members]]
}

# Build the scan enable tree: split the loads by place into groups of at most 48, one buffer each
proc split_loads {loads limit} {
  set groups [expr {int(ceil([llength $loads] / double($limit)))}]
  if {$groups <= 1} {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $loads]
  set cut [expr {int(round([llength $sorted] * double($groups / 2) / $groups))}]
  concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_loads [lrange $sorted $cut end] $limit]
}

# Gather the scan enable loads behind any buffers that placement put in, and drop those buffers
proc enable_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} {
      continue
    }
    set inst [$term getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      lappend loads {*}[enable_loads $output]
      $term disconnect
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    } else {
      lappend loads $term
    }
  }
  return $loads
}

set enable_net [[$block findBTerm scan_en] getNet]
set loads {}
foreach term [enable_loads $enable_net] {
  $term connect $enable_net
  set box [[$term getInst] getBBox]
  lappend loads [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set level 0
set buffers 0
while {[llength $loads] > 48} {
  set next {}
  foreach group [split_loads $loads 48] {
    set net [odb::dbNet_create $block "scan_en_tree${level}_$buffers"]
    set x [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / [llength $group]}]
    foreach load $group {
      set term [lindex $load 0]
      $term disconnect
      $term connect $net
    }
    set buffer [add_buffer "scan_en_buffer${level}_$buffers" $buffer_master $enable_net $net $x $y]
    lappend next [list [$buffer findITerm A] $x $y]
    incr buffers
  }
  set loads $next
  incr level
}
puts "Scan enable tree: $buffers buffers in $level levels"
