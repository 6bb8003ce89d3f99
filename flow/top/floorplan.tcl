# Floorplan of ccd_top

source flow/top/libraries.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the netlist and the constraints
read_verilog $::env(NETLIST)
link_design ccd_top
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro [$block findInst u_ccd]
set block_width [expr {[[$macro getMaster] getWidth] / double($dbu)}]
set block_height [expr {[[$macro getMaster] getHeight] / double($dbu)}]

# Size the die around the block
# Channels are whole multiples of 8.64 um, the least step common to sites (0.054), rows (0.27), the M4 to M7 tracks
# (0.048, 0.064) and the M8 and M9 tracks (0.08). The block's origin then lies on a site and a row boundary, its pins
# on the top's tracks, and its M7 straps in the same place against the top's M7 and M8 straps in either grade.
set step 8.64
set channel_x [expr {3 * $step}]
set channel_y [expr {4 * $step}]
set margin 1.08
set row_height 0.27
set site_width 0.054
set die_width [expr {$block_width + 2 * $channel_x}]
set die_height [expr {$block_height + 2 * $channel_y}]
set rows [expr {int(round(($die_height - 2 * $margin) / $row_height))}]
set sites [expr {int(round(($die_width - 2 * $margin) / $site_width))}]
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks
source flow/wires.tcl

set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
puts [format "Die %.3f x %.3f um, %d rows of %d sites, channels %.2f um west and east, %.2f um south and north" \
  $die_width $die_height $rows $sites $channel_x $channel_y]

# Place the block at the centre
place_macro -macro_name u_ccd -location [list $channel_x $channel_y] -orientation R0 -exact
$macro setPlacementStatus FIRM
set block_x [expr {[[$macro getBBox] xMin] / double($dbu)}]
set block_y [expr {[[$macro getBBox] yMin] / double($dbu)}]
if {abs($block_x - $channel_x) > 1e-6 || abs($block_y - $channel_y) > 1e-6} {
  error "u_ccd landed at $block_x $block_y, not at $channel_x $channel_y"
}
set block_x1 [expr {$block_x + $block_width}]
set block_y1 [expr {$block_y + $block_height}]
puts [format "Block u_ccd at %.3f %.3f to %.3f %.3f um, R0" $block_x $block_y $block_x1 $block_y1]

# Snap a length to a step
proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Fence each neighbour in a strip at a fixed distance from the block edge that faces it
# Each strip stands 8.64 um off the block and is 4.32 um deep: an output stage of a neighbouring unit about a
# register's reach from the decoder, with room between for the hold buffers and the wires that climb to the pins.
# Spans along the edge follow the pins that each neighbour meets, in the block's coordinates.
set fence_gap 8.64
set fence_depth 4.32
set fences {
  u_dem_a west  61.02  95.04
  u_dem_b west  17.28  60.75
  u_pp    east  40.50  92.88
  u_rc    south 12.96  51.84
  u_tc    south 112.32 267.84
}
set fence_boxes {}
foreach {unit side from to} $fences {
  switch $side {
    west {
      set box [list [expr {$block_x - $fence_gap - $fence_depth}] [expr {$block_y + $from}] \
        [expr {$block_x - $fence_gap}] [expr {$block_y + $to}]]
    }
    east {
      set box [list [expr {$block_x1 + $fence_gap}] [expr {$block_y + $from}] \
        [expr {$block_x1 + $fence_gap + $fence_depth}] [expr {$block_y + $to}]]
    }
    south {
      set box [list [expr {$block_x + $from}] [expr {$block_y - $fence_gap - $fence_depth}] \
        [expr {$block_x + $to}] [expr {$block_y - $fence_gap}]]
    }
  }
  lassign $box x0 y0 x1 y1
  set box [list [snap $x0 $site_width] [snap [expr {$y0 - $margin}] $row_height] [snap $x1 $site_width] \
    [snap [expr {$y1 - $margin}] $row_height]]
  lset box 1 [expr {[lindex $box 1] + $margin}]
  lset box 3 [expr {[lindex $box 3] + $margin}]
  dict set fence_boxes $unit $box
}

# Return the neighbour that a register belongs to, by its name
proc register_unit {inst} {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && [regexp {^(u_[a-z_]+)\.} [$inst getName] -> unit]} {
    return $unit
  }
  return ""
}

# Give each register its neighbour, then each gate the one neighbour whose cells it joins
set units {}
foreach inst [$block getInsts] {
  set unit [register_unit $inst]
  if {$unit ne ""} {
    dict set units [$inst getName] $unit
  }
}
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[dict exists $units [$inst getName]] || [[$inst getMaster] isBlock]} {
      continue
    }
    set found {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {[dict exists $units $name]} {
          lappend found [dict get $units $name]
        }
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] == 1} {
      dict set units [$inst getName] [lindex $found 0]
      set changed 1
    }
  }
}

foreach unit [dict keys $fence_boxes] {
  lassign [dict get $fence_boxes $unit] x0 y0 x1 y1
  set region [odb::dbRegion_create $block $unit]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $unit]
  set count 0
  set registers 0
  dict for {name owner} $units {
    if {$owner eq $unit} {
      set inst [$block findInst $name]
      $group addInst $inst
      incr count
      if {[register_unit $inst] ne ""} {
        incr registers
      }
    }
  }
  puts [format "Fence %-8s %8.3f %8.3f %8.3f %8.3f um: %d cells, %d of them registers" $unit $x0 $y0 $x1 $y1 $count $registers]
}
set loose [expr {[llength [$block getInsts]] - 1 - [dict size $units]}]
puts "Cells in no fence: $loose"

# Cut rows around the block and insert taps
set halo 2.16
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width 14

# Place each clock, reset and the scan enable on the die edge across from the block pin that it feeds
# A port on the west or east edge takes the pin's height, one on the south edge its x, so that the trees of dec_clk
# and pkt_clk start at equal distances from their pins.
set fixed {rxa_clk rxa_rst_n rxb_clk rxb_rst_n dec_clk dec_rst_n pkt_clk pkt_rst_n cfg_clk cfg_rst_n scan_en}
foreach name $fixed {
  set box [[$macro findITerm $name] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box xMin] == [[$macro getBBox] xMin]} {
    place_pin -pin_name $name -layer M4 -location [list 0 $y] -force_to_die_boundary
  } elseif {[$box xMax] == [[$macro getBBox] xMax]} {
    place_pin -pin_name $name -layer M4 -location [list $die_width $y] -force_to_die_boundary
  } else {
    place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  }
}

# Place the data ports on the edge beside their neighbour's fence
proc span {side unit} {
  global fence_boxes
  lassign [dict get $fence_boxes $unit] x0 y0 x1 y1
  if {$side eq "bottom"} {
    return [format "bottom:%.3f-%.3f" $x0 $x1]
  }
  return [format "%s:%.3f-%.3f" $side $y0 $y1]
}
set_io_pin_constraint -pin_names [get_ports {rxa_llr[*] rxa_valid rxa_sop rxa_frame[*]}] -region [span left u_dem_a]
set_io_pin_constraint -pin_names [get_ports {rxb_llr[*] rxb_valid rxb_sop rxb_frame[*]}] -region [span left u_dem_b]
set_io_pin_constraint -pin_names [get_ports {m_axis_*}] -region [span right u_pp]
set_io_pin_constraint -pin_names [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] cfg_ack cfg_rdata[*]}] \
  -region [span bottom u_rc]
set_io_pin_constraint -pin_names [get_ports {scan_in[*] scan_out[*]}] -region [span bottom u_tc]
place_pins -hor_layers M4 -ver_layers M5

# Build the power grid
source flow/top/pdn.tcl

# Save the floorplan
write_db $out/ccd_top.odb
write_def $out/ccd_top.def
write_verilog $out/ccd_top.v
