# Clock tree report of ccd

source scripts/timing_setup.tcl
set out $::env(REPORT_DIR)
file mkdir $out
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT)] ? $::env(INSERTION_LIMIT) : 380.0}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT)] ? $::env(SKEW_LIMIT) : 60.0}]

# Take the clock-path transition limit from the constraints of every mode
set limits {}
dict for {mode sdc} $modes {
  set channel [open $sdc]
  set found [regexp -line {^\s*set_max_transition\s+([\d.]+)\s+-clock_path} [read $channel] -> value]
  close $channel
  if {!$found} {
    puts "FAIL  input: $sdc sets no clock-path transition limit"
    exit 1
  }
  lappend limits $value
}
if {[llength [lsort -unique -real $limits]] != 1} {
  puts "FAIL  input: the modes set different clock-path transition limits ($limits)"
  exit 1
}
set slew_limit [lindex $limits 0]
set domains {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk}

# Refuse a layout without clock trees
foreach port $domains {
  set cells [tree_cells $block $port]
  if {$cells < 2} {
    puts "FAIL  input: $port has no clock tree ($cells buffers)"
    exit 1
  }
  puts "tree of $port: $cells buffers and inverters"
}

# Clock pins of registers and SRAMs; clock gates belong to the tree
set sinks {}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    foreach pin {rclk wclk} {
      lappend sinks "[$inst getName]/$pin"
      dict set macro_pins "[$inst getName]/$pin" 1
    }
  } elseif {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
    lappend sinks "[$inst getName]/CLK"
  }
}
puts "clock sinks: [llength $sinks], [dict size $macro_pins] of them SRAM clock pins"

# Read each sink's late rising arrival in one scene
proc sink_arrivals {scene sinks} {
  sta::redirect_string_begin
  foreach sink $sinks {
    sta::report_line "sink $sink"
    report_arrival -scene $scene [get_pins $sink]
  }
  set text [sta::redirect_string_end]
  set arrivals {}
  set sink ""
  foreach line [split $text \n] {
    if {[regexp {^sink (\S+)$} $line -> sink]} {
      continue
    }
    if {[regexp {^\((\S+) \^\) r\s+(-?[\d.]+):(-?[\d.]+)} $line -> clock early late]} {
      dict lappend arrivals $sink [list $clock $late]
    } elseif {[string trim $line] ne "" && ![regexp {^\(\S+ v\)} $line]} {
      error "unparsed arrival line: $line"
    }
  }
  return $arrivals
}

# Tell each sink's domain by its clock in the functional mode
set domain_of {}
dict for {sink values} [sink_arrivals func_ss $sinks] {
  set clocks [lsort -unique [lmap value $values { lindex $value 0 }]]
  if {[llength $clocks] != 1 || [lsearch $domains $clocks] < 0} {
    error "$sink is reached by clocks {$clocks}"
  }
  dict set domain_of $sink $clocks
}
set unclocked [lmap sink $sinks { expr {[dict exists $domain_of $sink] ? [continue] : $sink} }]
if {[llength $unclocked]} {
  puts "FAIL  input: [llength $unclocked] clock pins have no clock, such as [lindex $unclocked 0]"
  exit 1
}

# Insertion delay and skew of each domain, and of dec_clk with pkt_clk, in every scene
set report [open $out/clock_report.txt w]
puts $report "Clock trees of $database"
puts $report "late rising arrival at register and SRAM clock pins, derates as the constraints set them, in ps\n"
set misses 0
set lines {}
foreach scene $scenes {
  set arrivals [sink_arrivals $scene $sinks]
  set groups {}
  dict for {sink values} $arrivals {
    set late [tcl::mathfunc::max {*}[lmap value $values { lindex $value 1 }]]
    set domain [dict get $domain_of $sink]
    dict lappend groups $domain [list $sink $late]
    if {$domain in {dec_clk pkt_clk}} {
      dict lappend groups dec_clk+pkt_clk [list $sink $late]
    }
  }
  foreach group [concat $domains dec_clk+pkt_clk] {
    if {![dict exists $groups $group]} {
      puts "FAIL  input: no arrivals of $group in $scene"
      exit 1
    }
    set members [lsort -real -index 1 [dict get $groups $group]]
    lassign [lindex $members 0] early_sink earliest
    lassign [lindex $members end] late_sink latest
    set skew [expr {$latest - $earliest}]
    set macros [lmap member $members { expr {[dict exists $macro_pins [lindex $member 0]] ? [lindex $member 1] : [continue]} }]
    set registers [lmap member $members { expr {[dict exists $macro_pins [lindex $member 0]] ? [continue] : [lindex $member 1]} }]
    set macro_range [expr {[llength $macros] ? [format "%.1f to %.1f" [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]] : "none"}]
    set insertion_ok [expr {$latest <= $insertion_limit}]
    set skew_ok [expr {$skew <= $skew_limit}]
    if {!$insertion_ok || !$skew_ok} {
      incr misses
    }
    set line [format "%s  %-8s %-15s %6d pins  insertion %6.1f %s  skew %6.1f %s  registers %.1f to %.1f, SRAM pins %s" \
      [expr {$insertion_ok && $skew_ok ? "PASS" : "FAIL"}] $scene $group [llength $members] \
      $latest [expr {$insertion_ok ? "  " : "!!"}] $skew [expr {$skew_ok ? "  " : "!!"}] \
      [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] $macro_range]
    puts $line
    puts $report $line
    puts $report "      earliest $early_sink, latest $late_sink"
  }
}
close $report

# Collect every pin of each clock tree: the cells' inputs and outputs, and the register and SRAM clock pins
set tree_pins {}
foreach port $domains {
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      set inst [$term getInst]
      set name "[$inst getName]/[[$term getMTerm] getName]"
      if {[$term isOutputSignal]} {
        dict set tree_pins $name $port
        continue
      }
      if {![$term isInputSignal] || [dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      dict set tree_pins $name $port
      if {[regexp {^(BUF|INV|HB|ICG|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
}
puts "clock tree pins: [dict size $tree_pins]"

# Read the worst late slew of every tree pin in one scene, in the order of the pins
# The timer prints names with its own escapes, so lines are matched to pins by their order.
proc pin_slews {scene pins} {
  sta::redirect_string_begin
  foreach pin $pins {
    report_slews -scenes $scene -digits 2 [get_pins $pin]
  }
  set text [sta::redirect_string_end]
  set values {}
  foreach line [split $text \n] {
    if {[regexp {^\S+ \^ -?[\d.]+:(-?[\d.]+) v -?[\d.]+:(-?[\d.]+)$} $line -> rise fall]} {
      lappend values [expr {max($rise, $fall)}]
    } elseif {[string trim $line] ne ""} {
      error "unparsed slew line: $line"
    }
  }
  if {[llength $values] != [llength $pins]} {
    error "slews of [llength $values] of [llength $pins] tree pins in $scene"
  }
  set slews {}
  foreach pin $pins value $values {
    dict set slews $pin $value
  }
  return $slews
}

# Slew at every tree pin, in every scene, against the clock-path transition limit
set slew_report [open $out/clock_slew.txt w]
puts $slew_report "Clock tree slew of $database: every pin of each tree, worst late edge, at most $slew_limit ps\n"
set slew_misses 0
foreach scene $scenes {
  set slews [pin_slews $scene [dict keys $tree_pins]]
  set worst {}
  set over 0
  dict for {pin slew} $slews {
    set clock [dict get $tree_pins $pin]
    if {![dict exists $worst $clock] || $slew > [lindex [dict get $worst $clock] 1]} {
      dict set worst $clock [list $pin $slew]
    }
    if {$slew > $slew_limit} {
      incr over
      puts $slew_report [format "over  %-8s %-8s %7.1f ps  %s" $scene $clock $slew $pin]
    }
  }
  incr slew_misses $over
  set bands {}
  dict for {pin slew} $slews {
    dict incr bands [expr {min(int(ceil($slew / 20.0)) * 20, 120)}]
  }
  puts $slew_report "$scene pins by slew band (upper edge in ps, 120 for all above 100):\
    [lmap band [lsort -integer [dict keys $bands]] { format "%d:%d" $band [dict get $bands $band] }]"
  foreach clock $domains {
    lassign [dict get $worst $clock] pin slew
    set line [format "%s  %-8s %-8s worst slew %6.1f ps at %s" [expr {$slew > $slew_limit ? "FAIL" : "PASS"}] \
      $scene $clock $slew $pin]
    puts $line
    puts $slew_report $line
  }
}
close $slew_report
puts "report: $out/clock_slew.txt"
puts [format "%s  clock slew: %d tree pins over %.0f ps in %d scenes" [expr {$slew_misses ? "FAIL" : "PASS"}] \
  $slew_misses $slew_limit [llength $scenes]]

set summary [open $out/summary.txt w]
puts $summary "Clock trees of $database: insertion at most $insertion_limit ps, skew at most $skew_limit ps"
puts $summary "[expr {[llength $scenes] * 6 - $misses}] of [expr {[llength $scenes] * 6}] domain and scene rows pass"
puts $summary "$slew_misses tree pins over $slew_limit ps of slew in [llength $scenes] scenes"
close $summary
puts "report: $out/clock_report.txt"
puts [format "%s  clock trees: %d of %d rows over %.0f ps of insertion or %.0f ps of skew" \
  [expr {$misses ? "FAIL" : "PASS"}] $misses [expr {[llength $scenes] * 6}] $insertion_limit $skew_limit]
if {$misses || $slew_misses} {
  exit 1
}
