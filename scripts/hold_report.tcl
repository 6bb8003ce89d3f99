# Hold buffer report of ccd

source scripts/timing_setup.tcl
set out $::env(REPORT_DIR)
file mkdir $out
set pattern [expr {[info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$}}]
set limit [expr {[info exists ::env(HOLD_AREA_LIMIT)] ? $::env(HOLD_AREA_LIMIT) : 0.07}]
set classes {ports {ports} scan {scan shift} fe_write {front-end write ports} sram {SRAM inputs}
             dec_pkt {dec/pkt 2:1} shift_cross {shift-mode crossings} domain {within one domain} untimed {on no timed path}}
set dbu [$block getDbUnitsPerMicron]

# Refuse a layout without clock trees, where hold repair has not run
foreach port {dec_clk pkt_clk rxa_clk rxb_clk cfg_clk} {
  if {[tree_cells $block $port] < 2} {
    puts "FAIL  input: $port has no clock tree, so the layout has had no hold repair"
    exit 1
  }
}

# Sum the cell area and find the hold buffers by the repair's names
set cell_area 0.0
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp $pattern [$inst getName]]} {
    dict set buffers [$inst getName] $area
  }
}
if {![dict size $buffers]} {
  puts "FAIL  input: no cell is named as hold repair names its buffers ($pattern)"
  exit 1
}
puts [format "hold buffers: %d, %.1f um2 of %.1f um2 of cells" [dict size $buffers] \
  [tcl::mathop::+ {*}[dict values $buffers]] $cell_area]

# Return the output pin and the driving hold buffer of a buffer
proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return $term
    }
  }
  error "[$inst getName] has no output"
}
proc input_driver {inst} {
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
          return [[$other getInst] getName]
        }
      }
    }
  }
  return ""
}

# Gather the buffers into chains, each under the first buffer after logic
set head_of {}
dict for {name area} $buffers {
  set head $name
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [input_driver [$block findInst $head]]
    if {![dict exists $buffers $driver]} {
      break
    }
    set head $driver
  }
  dict set head_of $name $head
  dict lappend chains $head $name
}
puts "buffer chains: [dict size $chains]"

# Return the clock pin of a register or macro pin
proc clock_term {inst pin} {
  if {[[$inst getMaster] isBlock]} {
    return [$inst findITerm [expr {[string match w* $pin] ? "wclk" : "rclk"}]]
  }
  return [$inst findITerm CLK]
}

# Sort a path into its class by its ends and their clock ports
proc path_class {start end} {
  global block
  if {[regexp {^[^/]+$} $start] || [regexp {^[^/]+$} $end]} {
    return ports
  }
  regexp {^(.*)/([^/]+)$} $end -> end_name end_pin
  regexp {^(.*)/([^/]+)$} $start -> start_name start_pin
  set end_inst [$block findInst $end_name]
  set start_inst [$block findInst $start_name]
  if {$end_pin eq "SI"} {
    return scan
  }
  if {[[$end_inst getMaster] isBlock]} {
    if {[regexp {^u_fe[ab]\.} $end_name] && [string match w* $end_pin]} {
      return fe_write
    }
    return sram
  }
  set start_root [clock_root [clock_term $start_inst $start_pin]]
  set end_root [clock_root [clock_term $end_inst $end_pin]]
  if {$start_root eq $end_root} {
    return domain
  }
  if {[lsort [list $start_root $end_root]] eq {dec_clk pkt_clk}} {
    return dec_pkt
  }
  return shift_cross
}

# Time the worst hold path through each chain in every scene
set report [open $out/hold_report.txt w]
puts $report "Hold buffers of $database"
puts $report "name pattern $pattern, slack in ps, unbuffered = slack less the chain's delay on the path\n"
set rows {}
dict for {head members} $chains {
  set output [get_pins "$head/[[[output_term [$block findInst $head]] getMTerm] getName]"]
  set worst ""
  set slacks {}
  foreach scene $scenes {
    set ends [find_timing_paths -through $output -path_delay min -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    set points [get_property $path_end points]
    # Estimate the slack without the chain as the slack less the chain's delay on the path
    # The driver's lighter load without the chain is left out, so the estimate is a little pessimistic.
    set first ""
    set last ""
    foreach point $points {
      set pin [get_full_name [get_property $point pin]]
      if {[regexp {^(.*)/[^/]+$} $pin -> inst_name] && [dict exists $head_of $inst_name] \
          && [dict get $head_of $inst_name] eq $head} {
        if {$first eq ""} {
          set first [get_property $point arrival]
        }
        set last [get_property $point arrival]
      }
    }
    set delay [expr {$first eq "" ? 0.0 : $last - $first}]
    dict set slacks $scene [list $slack [expr {$slack - $delay}]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] $scene]
    }
  }
  set area [tcl::mathop::+ {*}[lmap member $members { dict get $buffers $member }]]
  if {$worst eq ""} {
    set class untimed
    set start ""
    set end ""
  } else {
    lassign $worst - start end
    set class [path_class $start $end]
  }
  lappend rows [list $head [llength $members] $area $class $start $end $slacks]
  puts $report [format "%-12s %2d buffers %6.3f um2  %-22s %s -> %s" $head [llength $members] $area \
    [dict get $classes $class] $start $end]
  foreach scene $scenes {
    if {[dict exists $slacks $scene]} {
      lassign [dict get $slacks $scene] slack unbuffered
      puts $report [format "    %-9s slack %8.1f  unbuffered %8.1f" $scene $slack $unbuffered]
    }
  }
}
close $report

# Total by class, and by class and corner for the chains that would miss there without their buffers
set summary [open $out/summary.txt w]
proc say {text} {
  global summary
  puts $text
  puts $summary $text
}
say "Hold buffers of $database"
say [format "%-24s %7s %9s %8s" class buffers um2 "% cells"]
set total 0.0
foreach {class label} $classes {
  set count 0
  set area 0.0
  foreach row $rows {
    if {[lindex $row 3] eq $class} {
      incr count [lindex $row 1]
      set area [expr {$area + [lindex $row 2]}]
    }
  }
  set total [expr {$total + $area}]
  say [format "%-24s %7d %9.2f %7.2f%%" $label $count $area [expr {100 * $area / $cell_area}]]
}
say ""
say "Buffer area (and worst hold slack) of the chains that miss hold without their buffers, by mode and corner"
foreach mode {func shift} {
  set heading [format "%-24s" "class, $mode"]
  foreach {corner name} $corners {
    append heading [format " %20s" $name]
  }
  say $heading
  foreach {class label} $classes {
    set line [format "%-24s" $label]
    foreach {corner name} $corners {
      set area 0.0
      set worst ""
      foreach row $rows {
        if {[lindex $row 3] ne $class} {
          continue
        }
        set needed 0
        dict for {scene values} [lindex $row 6] {
          if {$scene eq "${mode}_$corner"} {
            lassign $values slack unbuffered
            if {$unbuffered < 0} {
              set needed 1
            }
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
        }
        if {$needed} {
          set area [expr {$area + [lindex $row 2]}]
        }
      }
      append line [format " %9.2f um2 %6s" $area [expr {$worst eq "" ? "-" : [format %.1f $worst]}]]
    }
    say $line
  }
  say ""
}
say "The repair aims 8 ps past the hold limit at register ends and 13 ps at SRAM inputs, on extracted wires. The"
say "constraints derate cells and nets by 5% and the SRAMs by 10%. The 8 ps covers the rerouting after the repair's own"
say "buffers, and the SRAMs' further 5 ps is a tenth of their 50 ps hold time, which their typical-only view gives at"
say "every corner and no derate scales."
say ""
set share [expr {$total / $cell_area}]
set verdict [expr {$share < $limit ? "PASS" : "FAIL"}]
say [format "%s  hold buffer area: %.2f%% of %.1f um2 of cells against under %.0f%%" $verdict [expr {100 * $share}] \
  $cell_area [expr {100 * $limit}]]
close $summary
puts "report: $out/hold_report.txt"
if {$verdict ne "PASS"} {
  exit 1
}
