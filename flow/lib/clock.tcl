# clock nets that drive no register or memory pin are trunks, and take the wide rule
proc assign_trunk_rule {rule} {
  set trunks 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} {
      assign_ndr -ndr $rule -net [$net getName]
      incr trunks
    }
  }
  puts "clock: $trunks trunk nets on $rule"
}

proc count_cells {pattern} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}
