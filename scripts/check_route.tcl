# Routed layout check of ccd

set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(DATABASE)
set router_report $::env(ROUTER_REPORT)
set mode $::env(MODE)
set pending_file signoff/pending
set failed {}
set listed {}

# Read the open items of sign-off and of this check; a missing file lists nothing
set pending {}
if {[file exists $pending_file]} {
  set channel [open $pending_file]
  foreach line [split [read $channel] \n] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match #* $key]} {
      lappend pending $key
    }
  }
  close $channel
}
puts "pending: [llength $pending] rows in $pending_file"

# Judge one item: a miss fails unless its key is pending
proc judge {key ok detail} {
  global pending failed listed
  if {$ok} {
    puts "PASS  $key: $detail"
    return
  }
  foreach row $pending {
    if {[string match $row $key]} {
      puts "OPEN  $key: $detail (pending)"
      lappend listed $key
      return
    }
  }
  puts "FAIL  $key: $detail"
  lappend failed $key
}

# Refuse missing inputs
foreach file [list $database $router_report] {
  if {![file isfile $file]} {
    puts "FAIL  input: $file is missing"
    exit 1
  }
}

# Read the layout at SS and FF
define_corners slow fast
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
foreach {corner process} {slow SS fast FF} {
  foreach vt {RVT LVT SLVT} {
    foreach part {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz AO_%s_%s_nldm_211120.lib.gz
                  OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_[format $part $vt $process]
    }
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "reading: $database"

# The layout's own checks run with the functional mode alone
if {$mode eq "func"} {
  # Check the macros: placed and fixed, inside the core, on the grid, in R0 or MY, apart from each other
  set core [$block getCoreArea]
  set grid [expr {max(1, round([[[ord::get_db] getTech] getManufacturingGrid]))}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set box [$inst getBBox]
    set faults {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "status [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "orientation [$inst getOrient]"
    }
    foreach other $macros {
      if {$other ne $inst} {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
          lappend faults "overlaps [$other getName]"
        }
      }
    }
    judge "macro/[string map {\\ ""} [$inst getName]]" [expr {![llength $faults]}] \
      [expr {[llength $faults] ? [join $faults {, }] : "placed legally"}]
  }
  judge macros [expr {[llength $macros] == 20}] "[llength $macros] SRAMs, 20 planned"

  # Check that every supply pin is on its net
  set unconnected {}
  foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$term getNet]
      set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  judge supplies [expr {![llength $unconnected]}] \
    "[llength $unconnected] supply pins off their net[expr {[llength $unconnected] ? ", such as [lindex $unconnected 0]" : ""}]"

  # Check that every signal net with two pins or more has wires
  set unrouted {}
  set routed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    } else {
      incr routed
    }
  }
  judge unrouted [expr {![llength $unrouted]}] \
    "$routed nets routed, [llength $unrouted] without wires[expr {[llength $unrouted] ? ", such as [lindex $unrouted 0]" : ""}]"

  # Check the router's markers, by rule and layer
  set markers {}
  set channel [open $router_report]
  set rule ""
  foreach line [split [read $channel] \n] {
    if {[regexp {^violation type: (.*)$} $line -> rule]} {
      continue
    }
    if {$rule ne "" && [regexp {on Layer (\S+)} $line -> layer]} {
      dict incr markers "[string map {" " ""} $rule]/$layer"
      set rule ""
    }
  }
  close $channel
  judge router [expr {![dict size $markers]}] "[tcl::mathop::+ 0 {*}[dict values $markers]] markers in $router_report"
  dict for {key count} $markers {
    judge "router/$key" 0 "$count markers"
  }
}

# Count the objects that each constraint names; a name that matches nothing counts as a miss
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command ::original_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::original_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Time the mode on extracted wires at both corners, the constraints read after extraction as sign-off reads them
set ::clock_tree_built 1
if {[info exists ::env(PARASITICS_DIR)] && $::env(PARASITICS_DIR) ne ""} {
  # Read sign-off's own parasitics where the level asks for them
  # On revision 1.2 the flow's extraction reads the dec/pkt window's worst setup path 3.4 ps slower than
  # sign-off's, which put this check below zero where sign-off keeps the margin.
  foreach {scene corner} {slow SS fast FF} {
    set spef $::env(PARASITICS_DIR)/$corner.spef
    if {![file exists $spef]} {
      puts "FAIL  input: $spef (sign-off's parasitics) is missing"
      exit 1
    }
    read_spef -corner $scene $spef
  }
  puts "parasitics: sign-off's, read from $::env(PARASITICS_DIR)/SS.spef and FF.spef"
} else {
  source $platform/setRC.tcl
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  # Extraction alone leaves the timer on bare pins: the parasitics reach it through a SPEF, read for each corner
  if {![info exists ::env(SPEF)]} {
    puts "FAIL  input: SPEF (the extracted parasitics' file) is not given"
    exit 1
  }
  write_spef $::env(SPEF)
  foreach scene {slow fast} {
    read_spef -corner $scene $::env(SPEF)
  }
  puts "parasitics: extracted, read from $::env(SPEF) at both corners"
}
set ::unmatched {}
set sdc_prefix [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "constraints/ccd_"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "${sdc_prefix}$mode.sdc"}]
puts "constraints: $constraints"
read_sdc $constraints
judge "unmatched/$mode" [expr {![llength $::unmatched]}] \
  "[llength $::unmatched] names that match nothing[expr {[llength $::unmatched] ? ", such as [lindex $::unmatched 0]" : ""}]"

# Unconstrained endpoints, against the unread inputs that sign-off's configuration allows
set configuration [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/ccd.toml"}]
set allowed [exec python3 -c {
import sys, tomllib

def allowed(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    entries = list(config.get("allow", []))
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        entries += allowed(name)
    return entries

print(" ".join(name for entry in allowed(sys.argv[1]) if entry.get("what") == "unread_input" for name in entry["names"]))
} $configuration]
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set ends {}
set count 0
foreach line [split $text \n] {
  if {[regexp {There are (\d+) unconstrained endpoints} $line -> count]} {
    continue
  }
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    lappend ends $name
  } elseif {[string trim $line] ne ""} {
    puts "FAIL  input: unparsed line of check_setup: $line"
    exit 1
  }
}
if {$count != [llength $ends]} {
  puts "FAIL  input: check_setup counts $count unconstrained endpoints and lists [llength $ends]"
  exit 1
}
set open_ends [lmap name $ends { expr {$name in $allowed ? [continue] : $name} }]
judge "unconstrained/$mode" [expr {![llength $open_ends]}] [format "%d unconstrained endpoints, %d of them unread inputs that sign-off allows%s" \
  [llength $ends] [expr {[llength $ends] - [llength $open_ends]}] \
  [expr {[llength $open_ends] ? ", open: [join [lrange $open_ends 0 4] {, }]" : ""}]]

# Worst setup and hold slack at each corner, by sign-off's item names
foreach {scene corner} {slow SS fast FF} {
  foreach {side word} {max setup min hold} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
    judge "ccd:slack:$word/$mode/$corner" [expr {$slack >= 0}] [format "worst slack %.1f ps" $slack]
  }
}

# Summary
puts "checks: [llength $failed] failed, [llength $listed] pending"
if {[llength $failed]} {
  puts "failed: [join $failed {, }]"
  exit 1
}
exit 0
