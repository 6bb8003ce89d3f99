# Floorplan of ccd

source flow/libraries.tcl
set out $::env(STAGE_DIR)
file mkdir $out

# Read the netlist and the constraints
read_verilog $::env(NETLIST)
link_design ccd
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure cells as they will be after scan insertion
source flow/scan_rules.tcl
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master $twin
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Cells after scan insertion: %.1f um2, macros: %.1f um2" $cell_area $macro_area]

# Size the die for the starting utilization and outline
# The die height solves (ratio * h - 2 * margin) * (h - 2 * margin) = core area, then snaps to whole rows and sites.
set utilization 0.62
set ratio 2.2
set row_height 0.27
set site_width 0.054
set margin 1.08
set core_needed [expr {($cell_area + $macro_area) / $utilization}]
set die_height [expr {((2 * $margin * ($ratio + 1)) + sqrt(pow(2 * $margin * ($ratio + 1), 2) - 4 * $ratio * (4 * $margin * $margin - $core_needed))) / (2 * $ratio)}]
set rows [expr {int(ceil(($die_height - 2 * $margin) / $row_height))}]
set die_height [expr {$rows * $row_height + 2 * $margin}]
set sites [expr {int(round(($ratio * $die_height - 2 * $margin) / $site_width))}]

# A grade of a released block keeps the release's outline and pins: its floorplan DEF gives the die, whose rows and
# sites follow from the same margin.
if {[info exists ::env(RELEASE_FLOORPLAN)]} {
  set release_def [read [set channel_id [open $::env(RELEASE_FLOORPLAN)]]]
  close $channel_id
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $release_def -> release_dbu] ||
      ![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $release_def -> release_width release_height]} {
    error "no units or die area in $::env(RELEASE_FLOORPLAN)"
  }
  set rows [expr {int(round(($release_height / double($release_dbu) - 2 * $margin) / $row_height))}]
  set sites [expr {int(round(($release_width / double($release_dbu) - 2 * $margin) / $site_width))}]
  puts [format "Outline of %s: %d rows of %d sites" $::env(RELEASE_FLOORPLAN) $rows $sites]
}
initialize_floorplan -rows $rows -sites $sites -core_space $margin -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
align_tracks
source flow/wires.tcl

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
puts [format "Die %.3f x %.3f um (%.4f:1), core %.1f um2, starting utilization %.1f%%" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# Place macro columns, west to east
# Each column is a list of instance names from north to south, with its orientation and the space before it.
# MY turns the pins east and R0 keeps them west, so that facing columns share their channel.
set channel 17.28
set rotator_channel 21.6
set abut 0.108
set halo 1.08
set columns [list \
  [list MY 0                {u_fea.g_bank[0].u_ram.u_macro u_fea.g_bank[1].u_ram.u_macro u_fea.g_bank[2].u_ram.u_macro}] \
  [list R0 $channel         {u_feb.g_bank[0].u_ram.u_macro u_feb.g_bank[1].u_ram.u_macro u_feb.g_bank[2].u_ram.u_macro}] \
  [list MY $abut            {u_fea.g_bank[3].u_ram.u_macro u_fea.g_bank[4].u_ram.u_macro}] \
  [list R0 $channel         {u_feb.g_bank[3].u_ram.u_macro u_feb.g_bank[4].u_ram.u_macro}] \
  [list MY $abut            {u_dec.g_plane[0].u_ram.u_macro u_dec.g_plane[1].u_ram.u_macro u_dec.g_plane[2].u_ram.u_macro}] \
  [list R0 $rotator_channel {u_dec.g_plane[3].u_ram.u_macro u_dec.g_plane[4].u_ram.u_macro u_dec.g_plane[5].u_ram.u_macro}] \
  [list MY $abut            {u_dec.g_plane[6].u_ram.u_macro u_dec.g_chk[0].u_ram.u_macro u_dec.g_chk[1].u_ram.u_macro}] \
]

proc find_macro {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# Stack a column downwards from the top; place_macro puts pins on tracks, so step down until the macro fits
# A macro below another either abuts it or stands at least 0.2 um off, since a narrower gap breaks the spacing of
# their M4 rails.
proc place_column {x orientation names top} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set y $top
  set width 0
  set first 1
  foreach name $names {
    set inst [find_macro $name]
    set master [$inst getMaster]
    set height [expr {[$master getHeight] / double($dbu)}]
    set width [expr {[$master getWidth] / double($dbu)}]
    set bottom [expr {floor(($y - $height) / 0.048 + 1e-6) * 0.048}]
    while {1} {
      $inst setPlacementStatus PLACED
      place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation
      set gap [expr {round($y * $dbu) - [[$inst getBBox] yMax]}]
      if {$gap >= 0 && ($first || $gap == 0 || $gap >= round(0.2 * $dbu))} {
        break
      }
      set bottom [expr {$bottom - 0.048}]
    }
    set first 0
    set y [expr {[[$inst getBBox] yMin] / double($dbu)}]
  }
  return $width
}

# Snap x to the site grid and the column tops to the row grid
proc snap {value step} {
  expr {round($value / $step) * $step}
}

set x $core_x0
foreach column $columns {
  lassign $column orientation space names
  set x [snap [expr {$x + $space}] $site_width]
  set width [place_column $x $orientation $names $core_y1]
  set x [expr {$x + $width}]
}
set lane_west $x

# Place the output buffer in the north-east corner, pins facing the lanes
set out_macro [find_macro u_out.u_ram.u_macro]
set out_width [expr {[[$out_macro getMaster] getWidth] / double($dbu)}]
set out_height [expr {[[$out_macro getMaster] getHeight] / double($dbu)}]
set out_x [expr {floor(($core_x1 - $out_width) / $site_width) * $site_width}]
place_column $out_x R0 {u_out.u_ram.u_macro} $core_y1

# Report where the macros stand
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "Macro %-36s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}

# Block gaps too narrow for tapped rows
# A gap under 14 um between a macro and another macro or the core edge gets a hard blockage, since its short rows
# would have no well tap.
set narrow 14.0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set blocked {}
proc block_gap {x0 y0 x1 y1} {
  upvar blocked blocked dbu dbu block block
  if {$x1 - $x0 < 0.054 || $y1 - $y0 < 0.27} {
    return
  }
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  lappend blocked [list $x0 $y0 $x1 $y1]
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]

  # Core edges beside the macro
  if {$x0 - $core_x0 < $narrow} { block_gap $core_x0 $y0 $x0 $y1 }
  if {$core_x1 - $x1 < $narrow} { block_gap $x1 $y0 $core_x1 $y1 }

  # Neighbours to the east that face this macro across a short gap
  foreach other $macros {
    set other_box [$other getBBox]
    set ox0 [expr {[$other_box xMin] / double($dbu)}]
    set oy0 [expr {[$other_box yMin] / double($dbu)}]
    set oy1 [expr {[$other_box yMax] / double($dbu)}]
    set gap [expr {$ox0 - $x1}]
    set low [expr {max($y0, $oy0)}]
    set high [expr {min($y1, $oy1)}]
    if {$gap > 0 && $gap < $narrow && $high > $low} {
      block_gap $x1 $low $ox0 $high
    }
  }
}
puts "Hard blockages: [llength $blocked]"

# Cut rows around the macros and insert taps
# Row pieces under 14 um go, since their taps would stand too far from the cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo -row_min_width $narrow

# Place pins by edge
if {[info exists ::env(RELEASE_FLOORPLAN)]} {
  # Each signal pin where the release has it, on the same layer and with the same shape
  set placed 0
  foreach {- name layer x0 y0 x1 y1 x y} [regexp -all -inline \
      {\n    - (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
      $release_def] {
    set scale [expr {1.0 / $release_dbu}]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x0 + $x1) / 2.0) * $scale}] [expr {($y + ($y0 + $y1) / 2.0) * $scale}]] \
      -pin_size [list [expr {($x1 - $x0) * $scale}] [expr {($y1 - $y0) * $scale}]]
    incr placed
  }
  set signal_pins [llength [lmap term [$block getBTerms] { expr {[$term getSigType] eq "SIGNAL" ? $term : [continue]} }]]
  if {$placed != $signal_pins} {
    error "$placed of $signal_pins signal pins found in $::env(RELEASE_FLOORPLAN)"
  }
  puts "Pins placed as in $::env(RELEASE_FLOORPLAN): $placed"
} else {
  set half [expr {$die_height / 2}]
  set_io_pin_constraint -pin_names [get_ports {rxa_*}] -region [format "left:%.3f-%.3f" $half $die_height]
  set_io_pin_constraint -pin_names [get_ports {rxb_*}] -region [format "left:0-%.3f" $half]
  set_io_pin_constraint -pin_names [get_ports {m_axis_* pkt_clk pkt_rst_n dec_clk dec_rst_n}] \
    -region [format "right:0-%.3f" [expr {$core_y1 - $out_height - 2}]]
  set_io_pin_constraint -pin_names [get_ports {cfg_* scan_*}] -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5
}

# Build the power grid
source flow/pdn.tcl

# Swap flops for scan flops
source flow/scan_swap.tcl

# Report the regions
source flow/regions.tcl
report_regions $block

# Save the floorplan
write_db $out/ccd.odb
write_def $out/ccd.def
write_verilog $out/ccd.v
