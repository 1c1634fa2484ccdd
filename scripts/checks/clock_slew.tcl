set check "clock slew"
source [file dirname [info script]]/layout.tcl
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]

# limits on clock paths in the constraints, as {file value clocks}
proc clock_path_limits {} {
  set limits {}
  set files [glob -nocomplain $::constraints/*/*.sdc]
  if {[llength $files] == 0} {
    fail "no constraints under $::constraints"
    finish $::check
  }
  foreach path $files {
    set file [open $path]
    set text [string map {"\\\n" " "} [read $file]]
    close $file
    foreach line [split $text "\n"] {
      if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\-clock_path} $line]} {
        continue
      }
      if {![regexp {set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> value]} {
        fail "limit not read in $path: $line"
        continue
      }
      if {[regexp {all_clocks} $line]} {
        set clocks *
      } elseif {[regexp {get_clocks\s+\{?([^\]\}]+)} $line -> names]} {
        set clocks [string trim $names]
      } else {
        fail "clocks of the limit not read in $path: $line"
        continue
      }
      lappend limits [list $path $value $clocks]
    }
  }
  return [list [llength $files] $limits]
}

# every pin of the tree: from the clock port through buffers, inverters,
# gates and muxes down to register and memory clock pins
proc clock_tree_pins {port} {
  set pins {}
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port"
    return {}
  }
  set queue [list [$bterm getNet]]
  set seen [dict create]
  for {set head 0} {$head < [llength $queue]} {incr head} {
    set net [lindex $queue $head]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} $name]} {
        continue
      }
      if {[string match sg13g2_*lgcp* $name] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

if {![info exists ::env(CORNER)]} {
  lassign [clock_path_limits] count limits
  if {[llength $limits] == 0 && $failures == 0} {
    pass "no constraint file limits clock-path slew: $count files under $constraints read, none with set_max_transition -clock_path"
    finish $check
  }
  foreach limit $limits {
    puts "limit [lindex $limit 1] ns on clocks [lindex $limit 2] in [lindex $limit 0]"
  }
  # each level, corner and mode in a session of its own
  foreach session $::env(SESSIONS) {
    lassign $session level corner mode
    set ::env(LEVEL) $level
    set ::env(CORNER) $corner
    set ::env(MODE) $mode
    foreach name {ODB MACROS PARASITICS} {
      set ::env($name) $::env(${name}_$level)
    }
    set status [catch {exec {*}$::env(PNR) [info script] 2>@1} output]
    puts [join [lsearch -all -inline -regexp [split $output "\n"] {^(PASS|FAIL)}] "\n"]
    if {$status} {
      incr failures
    }
  }
  finish $check
}

source [file dirname [info script]]/timing.tcl
lassign [clock_path_limits] count limits
read_level_timing
foreach clock [all_clocks] {
  set name [get_name $clock]
  set limit ""
  foreach item $limits {
    if {[lindex $item 2] eq "*" || $name in [lindex $item 2]} {
      set limit [expr {$limit eq "" ? [lindex $item 1] : min($limit, [lindex $item 1])}]
    }
  }
  if {$limit eq ""} {
    continue
  }
  set port [get_name [lindex [get_property $clock sources] 0]]
  set worst 0.0
  set worst_pin ""
  set over 0
  set pins [clock_tree_pins $port]
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$slew > $limit} {
      incr over
    }
  }
  set message [format "%s %s %s %s: %d tree pins, largest slew %.3f ns at %s, limit %.3f ns, %d over" \
    $level $corner $mode $name [llength $pins] $worst $worst_pin $limit $over]
  if {$over > 0} {
    fail $message
  } else {
    pass $message
  }
}
finish $check
