proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# the first place on the site grid at or after x whose pin keeps margin from
# every topmetal1 strap and its via stack
proc clear_of_straps {x margin} {
  set x [expr {ceil($x / 0.48) * 0.48}]
  while {1} {
    set phase [expr {fmod($x - $::strap_offset + $::strap_pitch, $::strap_pitch)}]
    set second [expr {$::strap_width + $::strap_spacing}]
    if {($phase < -$margin || $phase > $::strap_width + $margin) && ($phase < $second - $margin || $phase > $second + $::strap_width + $margin)
        && $phase < $::strap_pitch - $margin} {
      return $x
    }
    set x [expr {$x + 0.48}]
  }
}
