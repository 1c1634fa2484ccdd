source [file dirname [info script]]/layout.tcl
read_layout

# every supply wire and via of the level, in um, for the current density check
set out [open $::env(OUT) w]
puts $out [join [list units [$block getDbUnitsPerMicron]] \t]
set cuts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        puts $out [join [concat wire [$net getName] [[$box getTechLayer] getName] [box_um $box]] \t]
        continue
      }
      set via [$box getTechVia]
      if {$via eq "NULL"} {
        set via [$box getBlockVia]
      }
      if {![dict exists $cuts $via]} {
        set count 0
        set layers {}
        foreach shape [$via getBoxes] {
          set layer [$shape getTechLayer]
          if {[$layer getType] eq "CUT"} {
            incr count
            lappend layers [$layer getName]
          } else {
            lappend layers [$layer getName]
          }
        }
        dict set cuts $via [list $count [[$via getBottomLayer] getName] [[$via getTopLayer] getName] [lindex [lsort -unique [lmap name $layers {expr {[string match *Via* $name] ? $name : [continue]}}]] 0]]
      }
      lassign [dict get $cuts $via] count bottom top cut
      puts $out [join [concat via [$net getName] $bottom $top $cut $count [box_um $box]] \t]
    }
  }
}

# supply pins of cells, memories and slices, whose metal the solver also runs through
foreach inst [$block getInsts] {
  set kind [expr {[[$inst getMaster] isBlock] ? "pin" : "cell"}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach shape [$iterm getGeometries] {
      lassign $shape layer rect
      puts $out [join [concat $kind [[$iterm getNet] getName] [$layer getName] [box_um $rect]] \t]
    }
  }
}
close $out
puts "supply shapes written to $::env(OUT)"
