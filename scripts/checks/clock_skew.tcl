set check "clock skew"
source [file dirname [info script]]/timing.tcl
read_level_timing

# registers of a clock lie within max(2% of the period, 300 ps) of their mean
# arrival, as the sign-off asks of port registers; memory clock pins are tapped
# early on purpose and are only reported
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set bound [expr {max(0.02 * $period, 0.3)}]
  set arrivals {}
  set macros {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} {
      fail "$name: no arrival at [get_full_name $pin]"
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend macros $arrival
    } else {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    fail "$name: no register clock pins"
    continue
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {max($high - $mean, $mean - $low)}]
  set macro_text ""
  if {[llength $macros]} {
    set macro_text [format ", %d macro clock pins at %.3f to %.3f ns" [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros]]
  }
  set message [format "%s %s %s %s: %d registers, insertion %.3f to %.3f ns (mean %.3f), skew %.3f ns, farthest %.3f ns from the mean against %.3f%s" \
    $level $corner $mode $name [llength $arrivals] $low $high $mean [expr {$high - $low}] $spread $bound $macro_text]
  if {$low <= 0.0} {
    fail "$message: no clock tree"
  } elseif {$spread <= $bound} {
    pass $message
  } else {
    fail $message
  }
}
finish $check
