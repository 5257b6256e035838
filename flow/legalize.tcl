# Legalization of the cells that a routed-database stage added or changed
# Sourced by flow/eco.tcl and flow/scan_out_delay.tcl.

# legalize_changed block before
#   before: a dict from instance name to {master location}, taken before the stage's edits.
#   Every placed cell whose master and location are unchanged is locked for the placer, so
#   that routed neighbours stay where they are; detailed placement then moves only new and
#   changed cells, and the locked cells are placed again. Returns the new and changed cells.
proc legalize_changed {block before} {
  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return $changed
}
