# applies a patch of OpenROAD edits to a saved stage; only new and changed cells move
proc apply_eco {from patch} {
  load_stage $from
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  kit_dont_use
  kit_wire_rc
  set_routing_layers -signal Metal2-TopMetal1

  set block [ord::get_db_block]
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
  source $patch
  global_connect

  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
        && [dict get $before $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [llength $held] held in place"
}
