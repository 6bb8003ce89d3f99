# Saturating counters, ECO on the 1.0 layout

source flow/corners.tcl
source flow/clock_report.tcl
source flow/timing_report.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the 1.0 layout and its constraints on extracted wires
# Port budgets count from the registers' mean clock arrival, so the constraints are read on extracted wires.
read_db $::env(RELEASE_DB)
set ::clock_tree_built 1
source flow/wires.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/release.spef
read_spef $out/release.spef
read_sdc $::env(SDC)
puts "ECO 1.0 layout: [llength [$block getInsts]] instances"
report_corner_slacks

# Return the worst setup and hold slack of each counter's D pins, and of ID bit 0
proc counter_slacks {bases} {
  set result {}
  foreach base $bases {
    set pins [lmap inst [find_bus $base] { get_pins "[get_full_name [sta::find_instance [$inst getName]]]/D" }]
    set row {}
    foreach delay {max min} {
      set worst ""
      foreach pin $pins {
        set slack [get_property $pin slack_$delay]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      lappend row $worst
    }
    dict set result $base $row
  }
  return $result
}

# Note each cell's master and place
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Route the change incrementally
global_route -start_incremental

# Counters: register base name, kind of addition, reset synchronizers, event registers
# Every register keeps its RTL name, so the counters are found by name. The next-state logic is whatever drives a
# register's D pin: it stays as it is and gains an OR with the saturation term.
set counters {
  u_regs_dec.released_q     increment {u_resets.u_dec_dec} {}
  u_regs_dec.single_q       increment {u_resets.u_dec_dec} {}
  u_regs_dec.decode_fail_q  increment {u_resets.u_dec_dec} {}
  u_regs_dec.duplicate_q    pair      {u_resets.u_dec_dec} {u_align.count_duplicate_q}
  u_regs_dec.gap_q          sum       {u_resets.u_dec_dec} {u_align.release_gap_amount_q u_align.release_q}
  u_fea.frames_count_q      increment {u_resets.u_rxa_rxa u_resets.u_rxa_dec} {}
  u_fea.short_count_q       increment {u_resets.u_rxa_rxa u_resets.u_rxa_dec} {}
  u_fea.long_count_q        increment {u_resets.u_rxa_rxa u_resets.u_rxa_dec} {}
  u_fea.overflow_count_q    increment {u_resets.u_rxa_rxa u_resets.u_rxa_dec} {}
  u_feb.frames_count_q      increment {u_resets.u_rxb_rxb u_resets.u_rxb_dec} {}
  u_feb.short_count_q       increment {u_resets.u_rxb_rxb u_resets.u_rxb_dec} {}
  u_feb.long_count_q        increment {u_resets.u_rxb_rxb u_resets.u_rxb_dec} {}
  u_feb.overflow_count_q    increment {u_resets.u_rxb_rxb u_resets.u_rxb_dec} {}
}

# Return the registers of a bus by bit, from their instance names
proc find_bus {base} {
  set bits {}
  set pattern "^[string map {. \\.} $base]\\\[(\[0-9\]+)\\\]"
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]] -> bit]} {
      dict set bits $bit $inst
    }
  }
  if {![dict size $bits]} {
    error "no register found for $base"
  }
  lmap bit [lsort -integer [dict keys $bits]] { dict get $bits $bit }
}

proc find_register {base} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string match "${base}\$*" $name] || $name eq $base} {
      return $inst
    }
  }
  error "no register found for $base"
}

# Return a register's value as a literal: its QN net, inverted
proc register_literal {inst} {
  set term [$inst findITerm QN]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    error "[$inst getName] has no QN net"
  }
  list [$term getNet] 1
}

proc center_of {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
}

set bases [concat [lmap {base kind syncs events} $counters { set base }] u_regs.local_data_q]
set slacks_before [counter_slacks $bases]

# Find the net of a synchronized reset nearest a point, through its buffers and inverters
# The literal is the domain's run level (reset_n), which the synchronizer's QN carries inverted. Buffers of the reset
# tree count, so the new logic taps the branch that already passes by the counter.
proc reset_literal {sync point} {
  set register [find_register "$sync.stage2_q"]
  set queue [list [[$register findITerm QN] getNet] 1]
  set best ""
  set best_distance 0
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set location [center_of [list [$term getInst]]]
        set distance [expr {abs([lindex $location 0] - [lindex $point 0]) + abs([lindex $location 1] - [lindex $point 1])}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $net $inverted]
          set best_distance $distance
        }
      }
    }
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set master [[[$term getInst] getMaster] getName]
      if {[regexp {^BUF} $master]} {
        lappend queue [[[$term getInst] findITerm Y] getNet] $inverted
      } elseif {[regexp {^INV} $master]} {
        lappend queue [[[$term getInst] findITerm Y] getNet] [expr {!$inverted}]
      }
    }
  }
  return $best
}

# Added cells and nets are named after the counter that they serve
set added {}
set added_nets {}

proc new_net {name} {
  global added_nets
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "net $name exists"
  }
  $net setSigType SIGNAL
  lappend added_nets $name
  return $net
}

proc new_cell {master name inputs} {
  global added
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create $block $cell $name]
  if {$inst eq "NULL"} {
    error "instance $name exists"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set output [new_net "${name}_y"]
  [$inst findITerm Y] connect $output
  lappend added $inst
  return $output
}

# Build the AND of literals (net, inverted) from kit cells, and return its net
# Inverted literals meet in NOR gates and true ones in AND gates, four at most to a gate.
proc and_of {prefix literals} {
  set terms {}
  set inverted {}
  foreach literal $literals {
    lassign $literal net flag
    if {$flag} {
      lappend inverted $net
    } else {
      lappend terms $net
    }
  }
  set index 0
  while {[llength $inverted]} {
    set group [lrange $inverted 0 3]
    set inverted [lrange $inverted 4 end]
    set count [llength $group]
    if {$count == 1} {
      lappend terms [new_cell INVx1_ASAP7_75t_R ${prefix}_n$index [list A [lindex $group 0]]]
    } else {
      set pins [lrange {A B C D} 0 [expr {$count - 1}]]
      set master [dict get {2 NOR2x1_ASAP7_75t_R 3 NOR3x1_ASAP7_75t_R 4 NOR4xp75_ASAP7_75t_R} $count]
      lappend terms [new_cell $master ${prefix}_n$index [concat {*}[lmap pin $pins net $group { list $pin $net }]]]
    }
    incr index
  }
  set level 0
  while {[llength $terms] > 1} {
    set next {}
    while {[llength $terms]} {
      set group [lrange $terms 0 3]
      set terms [lrange $terms 4 end]
      set count [llength $group]
      if {$count == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set pins [lrange {A B C D} 0 [expr {$count - 1}]]
      set master [dict get {2 AND2x2_ASAP7_75t_R 3 AND3x1_ASAP7_75t_R 4 AND4x1_ASAP7_75t_R} $count]
      lappend next [new_cell $master ${prefix}_a${level}_[llength $next] \
        [concat {*}[lmap pin $pins net $group { list $pin $net }]]]
    }
    set terms $next
    incr level
  }
  lindex $terms 0
}

# Return the carry out of a 16-bit addition of two registers, by carry look-ahead
# Generate and propagate come from the QN nets, so both are single inverting gates. Each QN is tapped through a buffer,
# because the count's QN nets start the adder's own critical path.
proc carry_of {prefix count_bits addend_bits} {
  set groups {}
  set bit 0
  foreach count $count_bits addend $addend_bits {
    set count_net [new_cell BUFx2_ASAP7_75t_R ${prefix}_tap$bit [list A [[$count findITerm QN] getNet]]]
    set addend_net [new_cell BUFx2_ASAP7_75t_R ${prefix}_addend$bit [list A [[$addend findITerm QN] getNet]]]
    set generate [new_cell NOR2x1_ASAP7_75t_R ${prefix}_g$bit [list A $count_net B $addend_net]]
    set propagate [new_cell NAND2xp5_ASAP7_75t_R ${prefix}_p$bit [list A $count_net B $addend_net]]
    lappend groups [list $generate $propagate]
    incr bit
  }
  set level 0
  while {[llength $groups] > 1} {
    set next {}
    foreach {low high} $groups {
      lassign $low low_generate low_propagate
      lassign $high high_generate high_propagate
      set index [llength $next]
      set generate [new_cell AO21x1_ASAP7_75t_R ${prefix}_g${level}_$index \
        [list A1 $high_propagate A2 $low_generate B $high_generate]]
      set propagate ""
      if {[llength $groups] > 2} {
        set propagate [new_cell AND2x2_ASAP7_75t_R ${prefix}_p${level}_$index [list A $high_propagate B $low_propagate]]
      }
      lappend next [list $generate $propagate]
    }
    set groups $next
    incr level
  }
  lindex $groups 0 0
}

# Put the OR of the old next state and the saturation term at each D pin
proc saturate_bits {prefix registers term {master OR2x2_ASAP7_75t_R}} {
  set drive [new_cell BUFx4_ASAP7_75t_R ${prefix}_drive [list A $term]]
  foreach register $registers {
    regexp {\[([0-9]+)\\?\]} [$register getName] -> bit
    set d [$register findITerm D]
    set old [$d getNet]
    $d disconnect
    set next [new_cell $master ${prefix}_or$bit [list A $old B $drive]]
    $d connect $next
  }
}

# Build the saturation term of each counter
foreach {base kind syncs events} $counters {
  set registers [find_bus $base]
  if {[llength $registers] != 16} {
    error "$base has [llength $registers] registers, not 16"
  }
  set prefix "eco_sat_[string map {. _} $base]"
  set point [center_of $registers]
  set resets [lmap sync $syncs { reset_literal $sync $point }]
  set literals $resets
  switch $kind {
    increment {
      foreach register $registers {
        lappend literals [register_literal $register]
      }
    }
    pair {
      set events [find_bus [lindex $events 0]]
      set low [[[lindex $registers 0] findITerm QN] getNet]
      set first [[[lindex $events 0] findITerm QN] getNet]
      set second [[[lindex $events 1] findITerm QN] getNet]
      lappend literals [list [new_cell OAI21xp5_ASAP7_75t_R ${prefix}_low [list A1 $first A2 $second B $low]] 0]
      foreach register [lrange $registers 1 end] {
        lappend literals [register_literal $register]
      }
    }
    sum {
      set addend [find_bus [lindex $events 0]]
      set pulse [find_register [lindex $events 1]]
      lappend literals [list [carry_of ${prefix}_carry $registers $addend] 0] [register_literal $pulse]
    }
  }
  set master [expr {$kind eq "sum" ? "OR2x2_ASAP7_75t_SL" : "OR2x2_ASAP7_75t_R"}]
  saturate_bits $prefix $registers [and_of $prefix $literals] $master
  puts [format "ECO counter %s: %s, resets %s" $base $kind \
    [join [lmap sync $syncs literal $resets { format "%s at %s" $sync [[lindex $literal 0] getName] }] {, }]]
}

# Read the new revision in ID
# ID and STATUS are loaded into local_data_q when a cfg access starts. Bit 8 is set by ID alone and bit 4 by nothing
# in 1.0, so bit 4's next state is its hold term, and bit 8's gate adds the load of an ID read. Revision 1.1 sets
# bit 0, so bit 0 gains that load term: bit 8's next state without its hold term.
set id_bit [lindex [find_bus u_regs.local_data_q] 0]
set hold_bit [lindex [find_bus u_regs.local_data_q] 4]
set id_source [lindex [find_bus u_regs.local_data_q] 8]
set hold_enable ""
foreach term [[[$hold_bit findITerm D] getNet] getITerms] {
  if {![$term isOutputSignal]} {
    continue
  }
  foreach input [[$term getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
      continue
    }
    set from_own 0
    foreach driver [[$input getNet] getITerms] {
      if {[$driver isOutputSignal]} {
        foreach source [[$driver getInst] getITerms] {
          if {[$source isInputSignal] && [$source getNet] eq [[$hold_bit findITerm QN] getNet]} {
            set from_own 1
          }
        }
      }
    }
    if {!$from_own} {
      set hold_enable [$input getNet]
    }
  }
}
if {$hold_enable eq ""} {
  error "no hold enable found on [$hold_bit getName]"
}
set id_load [and_of eco_id_load [list [list [[$id_source findITerm D] getNet] 0] [list $hold_enable 1]]]
set d [$id_bit findITerm D]
set old [$d getNet]
$d disconnect
$d connect [new_cell OR2x2_ASAP7_75t_R eco_id_or0 [list A $old B $id_load]]
puts "ECO ID: bit 0 of [$id_bit getName] takes the ID load, hold enable [$hold_enable getName]"
puts "ECO cells added: [llength $added], nets added: [llength $added_nets]"

# Free sites are those under fill, in runs along each row
set fill_masters {}
foreach vt {R L SL} {
  lappend fill_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$row getOrient] [lindex [$row getOrigin] 0] [[$row getSite] getWidth] [$box yMax]]
}
set fill_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    set box [$inst getBBox]
    dict lappend fill_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
set runs {}
dict for {y cells} $fill_cells {
  set merged {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {[llength $merged] && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1]
    }
  }
  dict set runs $y $merged
}

# Place each cell in the free run nearest the cells that it connects to, then take the fill from under it
# Cells are placed in the order of their creation, so each one sees its placed inputs. Nothing else moves.
proc target_of {inst} {
  set others {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && [$cell getPlacementStatus] ne "NONE"} {
        lappend others $cell
      }
    }
  }
  center_of $others
}

proc place_cell {inst} {
  global runs rows
  lassign [target_of $inst] target_x target_y
  set width [[$inst getMaster] getWidth]
  set best ""
  foreach y [dict keys $runs] {
    set dy [expr {abs($y - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      continue
    }
    lassign [dict get $rows $y] orient origin site
    set index 0
    foreach run [dict get $runs $y] {
      lassign $run x0 x1
      if {$x1 - $x0 >= $width} {
        set x [expr {min(max($target_x - $width / 2, $x0), $x1 - $width)}]
        set x [expr {$origin + (($x - $origin + $site / 2) / $site) * $site}]
        if {$x < $x0} {
          incr x $site
        }
        if {$x + $width > $x1} {
          incr x -$site
        }
        if {$x >= $x0 && $x + $width <= $x1} {
          set cost [expr {abs($x + $width / 2 - $target_x) + $dy}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $y $index $x]
          }
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost y index x
  lassign [dict get $rows $y] orient
  lassign [lindex [dict get $runs $y] $index] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1]
  }
  dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  list $x [expr {$x + $width}] $y
}

set placed {}
set distance 0
foreach inst $added {
  lassign [target_of $inst] target_x target_y
  lappend placed [place_cell $inst]
  lassign [center_of [list $inst]] x y
  set distance [expr {max($distance, abs($x - $target_x) + abs($y - $target_y))}]
}
set removed_fill 0
foreach spot $placed {
  lassign $spot x0 x1 y
  set kept {}
  foreach cell [dict get $fill_cells $y] {
    lassign $cell fill_x0 fill_x1 fill
    if {$fill_x1 > $x0 && $fill_x0 < $x1} {
      odb::dbInst_destroy $fill
      incr removed_fill
    } else {
      lappend kept $cell
    }
  }
  dict set fill_cells $y $kept
}
puts [format "ECO placement: %d cells in free sites, at most %.1f um from their target, %d fill cells taken out" \
  [llength $added] [expr {double($distance) / [$block getDbUnitsPerMicron]}] $removed_fill]
check_placement -verbose

# Take the wires off every net whose pins changed, and route those and the new nets
set touched {}
foreach inst $added {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "ECO nets: [llength $added_nets] new, wires of $rerouted nets taken off"
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -verbose 1
set markers 0
if {[file exists $out/drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type:} [read [open $out/drc.rpt]]]]
}
puts "Router violations: $markers"

# Fill the sites left between new cells
filler_placement -prefix ECO_FILLER_ $fill_masters
check_placement -verbose
global_connect


# Time the routed change on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/ccd.spef
read_spef $out/ccd.spef
report_corner_slacks

# Repair setup through the new cells where the extracted wires leave less than 15 ps
# Each new cell on a failing path takes the next faster threshold flavour, whose layout and pins are those of the
# slower one, so nothing moves and no wire changes. The margin is that of the 1.0 layout's own ECO.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 15.0}]
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swaps 0
foreach round {1 2 3} {
  set changed 0
  foreach path [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [[$path path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || $inst ni $added || ![$pin is_driver]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set next [string map $faster $master]
      if {$next ne $master} {
        replace_cell [get_cells -of_objects $pin] $next
        incr changed
      }
    }
  }
  incr swaps $changed
  if {!$changed} {
    break
  }
}
puts "ECO repair: $swaps threshold swaps on paths under $setup_margin ps"
foreach scene {slow fast} {
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] min]]
  puts [format "ECO repair: scene %s setup %.1f ps, hold %.1f ps" $scene $setup $hold]
}
set slacks_after [counter_slacks $bases]
puts "ECO slack at the counters' D pins, worst of both corners, in ps: setup before, after, hold before, after"
foreach base $bases {
  lassign [dict get $slacks_before $base] setup_before hold_before
  lassign [dict get $slacks_after $base] setup_after hold_after
  puts [format "ECO slack %-26s %8.1f %8.1f %8.1f %8.1f" $base $setup_before $setup_after $hold_before $hold_after]
}

# Report the worst setup and hold paths through the new cells at each corner
set eco_cells [get_cells eco_*]
with_output_to_variable paths {
  foreach corner {slow fast} {
    report_checks -through $eco_cells -path_delay max -corner $corner -fields {fanout cap slew} -digits 1
    report_checks -through $eco_cells -path_delay min -corner $corner -fields {fanout cap slew} -digits 1
  }
}
set channel [open $out/eco_paths.rpt w]
puts $channel $paths
close $channel
foreach corner {slow fast} {
  foreach delay {max min} {
    set path [lindex [lsort -real -command {apply {{a b} { expr {[$a slack] < [$b slack] ? -1 : 1} }}} \
      [find_timing_paths -through $eco_cells -path_delay $delay -corner $corner]] 0]
    puts [format "ECO path %s %s: %.1f ps, %s to %s" $corner [expr {$delay eq "max" ? "setup" : "hold"}] \
      [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  }
}

# Save the layout and its netlist
write_db $out/ccd.odb
write_def $out/ccd.def
write_verilog -remove_cells [concat $fill_masters TAPCELL_ASAP7_75t_R] $out/ccd.v
