source [file dirname [info script]]/layout.tcl
read_layout

# register count on every path from the west channel pins, capped where it can
# no longer be the 2 that a feedthrough of 3 core cycles or less allows
set expected 2
set cap 4

proc ports_like {pattern} {
  return [lsort [lmap bterm [$::block getBTerms] {expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]]
}

proc slice_feedthrough {} {
  set inputs [ports_like ch_in_*]
  set outputs [ports_like ch_out_*]
  if {[llength $inputs] != 21 || [llength $outputs] != 21} {
    fail "[llength $inputs] ch_in and [llength $outputs] ch_out ports, not 21 each"
    return
  }
  # breadth first over (net, registers so far); scan, clock and reset pins are not followed
  set reached [dict create]
  set seen [dict create]
  set queue {}
  foreach name $inputs {
    lappend queue [list [[$::block findBTerm $name] getNet] 0 $name]
  }
  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] net count source
    if {$net eq "NULL" || [dict exists $seen "$net $count $source"]} {
      continue
    }
    dict set seen "$net $count $source" 1
    foreach bterm [$net getBTerms] {
      if {[string match ch_out_* [$bterm getName]]} {
        dict lappend reached [$bterm getName] [list $source $count]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        continue
      }
      set next $count
      if {[regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]} {
        if {$pin ne "D"} {
          continue
        }
        set next [expr {min($count + 1, $::cap)}]
      } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $next $source]
        }
      }
    }
  }
  set good 0
  foreach name $outputs {
    set suffix [string range $name 7 end]
    if {![dict exists $reached $name]} {
      fail "$name is reached from no channel input"
      continue
    }
    set counts [lsort -unique -integer [lmap hit [dict get $reached $name] {lindex $hit 1}]]
    set sources [lsort -unique [lmap hit [dict get $reached $name] {lindex $hit 0}]]
    if {$counts ne [list $::expected]} {
      fail "$name is reached over [join $counts {, }] registers (capped at $::cap), not exactly $::expected"
    } elseif {$sources ne [list ch_in_$suffix]} {
      fail "$name is reached from [join $sources { }], not from ch_in_$suffix alone"
    } else {
      incr good
    }
  }
  if {$good == [llength $outputs]} {
    pass "slice: every path from ch_in_* to ch_out_* has exactly $::expected registers ($good outputs, 2 core cycles)"
  }
}

# at the top each slice's east pins go straight to the next slice's west pins
proc top_channel {} {
  set slices {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq "caf_slice"} {
      lappend slices [$inst getName]
    }
  }
  if {[lsort $slices] ne {u_slice0 u_slice1 u_slice2 u_slice3}} {
    fail "slice instances are [lsort $slices], not u_slice0 to u_slice3 of one master"
    return
  }
  set diodes 0
  set nets 0
  foreach index {0 1 2} {
    set east [$::block findInst u_slice$index]
    set west [$::block findInst u_slice[expr {$index + 1}]]
    foreach iterm [$east getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![string match ch_out_* $pin]} {
        continue
      }
      set partner ch_in_[string range $pin 7 end]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        fail "u_slice$index/$pin is not connected"
        continue
      }
      incr nets
      if {[llength [$net getBTerms]]} {
        fail "u_slice$index/$pin reaches a top port"
      }
      set found 0
      foreach load [$net getITerms] {
        set inst [$load getInst]
        set name [[$load getMTerm] getName]
        if {$load eq $iterm} {
          continue
        }
        if {$inst eq $west && $name eq $partner} {
          incr found
        } elseif {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
          incr diodes
        } else {
          fail "u_slice$index/$pin also reaches [$inst getName]/$name ([[$inst getMaster] getName])"
        }
      }
      if {$found != 1} {
        fail "u_slice$index/$pin does not reach u_slice[expr {$index + 1}]/$partner"
      }
    }
  }
  if {$nets != 63} {
    fail "$nets channel nets between the slices, not 63"
  }
  set east [$::block findInst u_slice3]
  foreach iterm [$east getITerms] {
    if {[string match ch_out_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {$load ne $iterm && [[[$load getInst] getMaster] getName] ne "sg13g2_antennanp"} {
          fail "u_slice3/[[$iterm getMTerm] getName] drives [[$load getInst] getName]"
        }
      }
    }
  }
  pass "top: $nets channel nets join each slice's ch_out_* to the next slice's ch_in_* with no top cell ($diodes antenna diodes)"
}

if {$level eq "caf_slice"} {
  slice_feedthrough
} else {
  top_channel
}
finish feedthrough
