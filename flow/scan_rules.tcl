# Scan flop rules

# Return the scan twin of a flop, or nothing for a cell that stays
# Synchronizer flops stay plain: those of every ccd_sync instance, and the two stages behind a reset pin.
proc scan_twin {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(R|L|SL)$} $name -> edge size vt]} {
    return ""
  }
  if {[is_synchronizer $inst]} {
    return ""
  }
  set twin [[ord::get_db] findMaster SDF${edge}${size}_ASAP7_75t_${vt}]
  if {$twin eq "NULL"} {
    error "no scan twin for $name"
  }
  return $twin
}

proc is_synchronizer {inst} {
  set name [$inst getName]
  if {[string match {*.stage1_q*} $name] || [string match {*.stage2_q*} $name]} {
    return 1
  }
  if {[reset_stage [$inst findITerm D]] > 0} {
    return 1
  }
  return 0
}

# Count the flops between a data pin and a reset pin: 1 behind the pin itself, 2 behind such a flop
proc reset_stage {iterm {depth 0}} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth > 4} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [string match {*_rst_n} [$bterm getName]]} {
      return 1
    }
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [reset_stage [lindex [lmap term [$cell getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0] [expr {$depth + 1}]]
    }
    if {[regexp {^DFF} $master] && [$cell findITerm D] ne "NULL"} {
      set before [reset_stage [$cell findITerm D] [expr {$depth + 1}]]
      if {$before == 1} {
        return 2
      }
    }
  }
  return 0
}
