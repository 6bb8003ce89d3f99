# Timing set-up of the own reports

# Expect the database by name, and fail on a missing one
set database $::env(DATABASE)
if {![file isfile $database]} {
  puts "FAIL  input: $database is missing"
  exit 1
}
puts "reading $database"

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set corners {ss SS tt TT ff FF}
# Constraints by the prefix that make gives, constraints/ccd_ unless a grade names its own
set sdc_prefix [expr {[info exists ::env(SDC_PREFIX)] ? $::env(SDC_PREFIX) : "constraints/ccd_"}]
set modes [list func ${sdc_prefix}func.sdc shift ${sdc_prefix}shift.sdc]

# Time one mode at one corner where the caller names them
set single [expr {[info exists ::env(CORNER)] || [info exists ::env(MODE)]}]
if {$single} {
  set scene_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
  set scene_mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : ""}]
  if {$scene_corner ni {SS TT FF} || ![dict exists $modes $scene_mode]} {
    puts "FAIL  input: CORNER '$scene_corner' and MODE '$scene_mode' name no corner of SS, TT, FF and mode of func, shift"
    exit 1
  }
  set corners [list [string tolower $scene_corner] $scene_corner]
  set modes [dict create $scene_mode [dict get $modes $scene_mode]]
}
set macro_libraries [list $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeregfile_64x64.lib]

# Read LEF
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef

# Read Liberty of each corner, SS first so that it sets pins and functions
# The SRAMs have one typical view, which every corner shares.
set corner_libraries {}
foreach {corner name} $corners {
  set libraries {}
  foreach vt {RVT LVT SLVT} {
    lappend libraries \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${name}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${name}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${name}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${name}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${name}_nldm_220123.lib
  }
  foreach library $libraries {
    read_liberty $library
  }
  dict set corner_libraries $corner [concat $libraries $macro_libraries]
}
foreach library $macro_libraries {
  read_liberty $library
}

# Read the layout, behind the clock tree
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1

# Read both modes, with one scene for each mode and corner
# The constraints pick their port budgets' reference registers while they are read, here in the default scene with
# the FF cells, read last, and no wires, so the registers fit none of the six scenes. Only the clock report, which
# reads no port budget, times this way.
set scenes {}
if {!$single} {
  dict for {mode sdc} $modes {
    read_sdc -mode $mode $sdc
  }
  dict for {mode sdc} $modes {
    foreach {corner name} $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_libraries $corner]
      lappend scenes ${mode}_$corner
    }
  }
}

# Extract routed wires, or estimate them from the placement
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed && [info exists ::env(SPEF)]} {
  if {![file isfile $::env(SPEF)]} {
    puts "FAIL  input: $::env(SPEF) is missing"
    exit 1
  }
  puts "parasitics: read from $::env(SPEF)"
  read_spef $::env(SPEF)
} elseif {$routed} {
  puts "parasitics: extracted from the routed wires"
  file mkdir $::env(REPORT_DIR)
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(REPORT_DIR)/ccd.spef
  read_spef $::env(REPORT_DIR)/ccd.spef
} else {
  puts "parasitics: estimated from the placement"
  source flow/wires.tcl
  estimate_parasitics -placement
}

# Read the one mode after the wires, as sign-off does
# Its port budgets then refer to the register nearest this corner's mean clock arrival on this layout.
if {$single} {
  read_sdc [dict get $modes $scene_mode]
  set scenes [list ${scene_mode}_[string tolower $scene_corner]]
  puts "scene $scene_mode at $scene_corner: [dict get $modes $scene_mode] read after the wires"
}

# Return the clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 40} {incr depth} {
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
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
  return ""
}

# Count the buffers and inverters between a clock port and its registers, through clock gates
proc tree_cells {block port} {
  set cells 0
  set nets [list [[$block findBTerm $port] getNet]]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[dict exists $seen [$inst getName]] || ![regexp {^(BUF|INV|HB|ICG)} $master]} {
        continue
      }
      dict set seen [$inst getName] 1
      if {![string match ICG* $master]} {
        incr cells
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cells
}
