# Region utilization

# Return a region's box in um, from the edges of the macros that bound it
proc macro_box {name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ ""} [$inst getName]] eq $name} {
      set box [$inst getBBox]
      return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
  }
  error "no macro named $name"
}

proc plan_regions {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }] cx0 cy0 cx1 cy1
  set a0 [macro_box {u_fea.g_bank[0].u_ram.u_macro}]
  set b0 [macro_box {u_feb.g_bank[0].u_ram.u_macro}]
  set a3 [macro_box {u_fea.g_bank[3].u_ram.u_macro}]
  set a4 [macro_box {u_fea.g_bank[4].u_ram.u_macro}]
  set b3 [macro_box {u_feb.g_bank[3].u_ram.u_macro}]
  set p0 [macro_box {u_dec.g_plane[0].u_ram.u_macro}]
  set p2 [macro_box {u_dec.g_plane[2].u_ram.u_macro}]
  set p3 [macro_box {u_dec.g_plane[3].u_ram.u_macro}]
  set c0 [macro_box {u_dec.g_chk[0].u_ram.u_macro}]
  set c1 [macro_box {u_dec.g_chk[1].u_ram.u_macro}]
  list \
    "link channel W1" [list [lindex $a0 2] $cy0 [lindex $b0 0] $cy1] \
    "link channel W2" [list [lindex $a3 2] [lindex $a4 1] [lindex $b3 0] $cy1] \
    "south of links" [list [lindex $b0 2] $cy0 [lindex $p0 0] [lindex $a4 1]] \
    "rotator channel R" [list [lindex $p0 2] [lindex $p2 1] [lindex $p3 0] $cy1] \
    "south of planes" [list [lindex $p0 0] $cy0 [lindex $c0 2] [lindex $p2 1]] \
    "lanes" [list [lindex $c0 2] $cy0 $cx1 $cy1]
}

# Area of the overlap of two boxes
proc overlap {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  expr {$dx > 0 && $dy > 0 ? $dx * $dy : 0.0}
}

# Print free row area, cell area and utilization of each region; cells count by their centres once placed
proc report_regions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set regions [plan_regions]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  }
  set cells {}
  set unplaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] $area]
  }
  puts [format "%-20s %8s %8s %8s %8s %6s" region x0 x1 "free um2" "cells" "util"]
  foreach {name box} $regions {
    set free 0.0
    foreach row $rows {
      set free [expr {$free + [overlap $row $box]}]
    }
    foreach blockage $blockages {
      foreach row $rows {
        set free [expr {$free - [overlap [list {*}[lrange $row 0 3]] [list \
          [expr {max([lindex $box 0], [lindex $blockage 0])}] [expr {max([lindex $box 1], [lindex $blockage 1])}] \
          [expr {min([lindex $box 2], [lindex $blockage 2])}] [expr {min([lindex $box 3], [lindex $blockage 3])}]]]}]
      }
    }
    set used 0.0
    foreach cell $cells {
      lassign $cell x y area
      if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
        set used [expr {$used + $area}]
      }
    }
    puts [format "%-20s %8.2f %8.2f %8.1f %8.1f %5.1f%%" $name [lindex $box 0] [lindex $box 2] $free $used \
      [expr {$free > 0 ? 100 * $used / $free : 0}]]
  }
  if {$unplaced} {
    puts "Region utilization counts placed cells only; $unplaced cells are not placed yet"
  }
}

# Name the region that holds a point, or "elsewhere"
proc region_of {regions x y} {
  foreach {name box} $regions {
    if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
      return $name
    }
  }
  return elsewhere
}

# Print where each unit's registers stand, to compare placement with the plan's regions
proc report_unit_regions {block} {
  set dbu [$block getDbUnitsPerMicron]
  set regions [plan_regions]
  set names [concat [dict keys $regions] elsewhere]
  set counts {}
  foreach inst [$block getInsts] {
    if {![regexp {^(S?DFF|SDF)} [[$inst getMaster] getName]] || ![$inst isPlaced]} {
      continue
    }
    set parts [split [string map {\\ ""} [$inst getName]] .]
    set unit [lindex $parts 0]
    if {$unit eq "u_dec"} {
      append unit . [regsub {[[$].*} [lindex $parts 1] {}]
    }
    set box [$inst getBBox]
    set region [region_of $regions [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    dict incr counts "$unit,$region"
  }
  set units [lsort -unique [lmap key [dict keys $counts] { lindex [split $key ,] 0 }]]
  puts "Registers of each unit by region ([join $names {, }])"
  foreach unit $units {
    set row [lmap name $names { expr {[dict exists $counts "$unit,$name"] ? [dict get $counts "$unit,$name"] : 0} }]
    puts [format "  %-24s %s" $unit [join [lmap value $row { format %6d $value }] ""]]
  }
}
