source flow/config.tcl

read_db $build/3_2_scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# registers by unit
set registers {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[llength $registers] == 0} {
  error "no registers placed"
}

# one fixed cluster at the registers nearest each port group's pads
proc pad_names {ports} {
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend names "$bus\[$bit\]"
      }
    } else {
      lappend names $port
    }
  }
  return $names
}

set centres {}
foreach side $spare(port_groups) {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach port [pad_names $floorplan(${side}_pads)] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "no port $port"
    }
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set box [[$iterm getInst] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "no pads on the $side side"
  }
  set pad_x [expr {$sum_x / $count}]
  set pad_y [expr {$sum_y / $count}]
  set nearest [lindex [lsort -integer -index 0 [lmap point $registers {
    list [expr {abs([lindex $point 0] - $pad_x) + abs([lindex $point 1] - $pad_y)}] {*}$point
  }]] 0]
  lappend centres [lrange $nearest 1 2]
}
set fixed [llength $centres]

# further clusters by register density
# Seeds are taken farthest-first from the clusters so far.
proc nearest_centre {x y centres} {
  set best 0
  set best_distance -1
  set index 0
  foreach centre $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list $best $best_distance]
}

proc farthest_register {registers centres} {
  set farthest {}
  set farthest_distance -1
  foreach point $registers {
    set distance [lindex [nearest_centre {*}$point $centres] 1]
    if {$distance > $farthest_distance} {
      set farthest $point
      set farthest_distance $distance
    }
  }
  return [list $farthest $farthest_distance]
}

while {[llength $centres] < $spare(clusters)} {
  lappend centres [lindex [farthest_register $registers $centres] 0]
}

# Each free cluster then moves to the centre of its registers' Manhattan extent, which
# shortens the longest reach. The best set of passes is kept.
set worst [lindex [farthest_register $registers $centres] 1]
for {set iteration 0} {$iteration < $spare(iterations)} {incr iteration} {
  array unset members
  foreach point $registers {
    lappend members([lindex [nearest_centre {*}$point $centres] 0]) $point
  }
  set moved {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    if {$index < $fixed || ![info exists members($index)]} {
      lappend moved [lindex $centres $index]
      continue
    }
    set sums [lmap point $members($index) {expr {[lindex $point 0] + [lindex $point 1]}}]
    set differences [lmap point $members($index) {expr {[lindex $point 0] - [lindex $point 1]}}]
    set sum [expr {([tcl::mathfunc::min {*}$sums] + [tcl::mathfunc::max {*}$sums]) / 2}]
    set difference [expr {([tcl::mathfunc::min {*}$differences] + [tcl::mathfunc::max {*}$differences]) / 2}]
    lappend moved [list [expr {($sum + $difference) / 2}] [expr {($sum - $difference) / 2}]]
  }
  set moved_worst [lindex [farthest_register $registers $moved] 1]
  if {$moved_worst >= $worst} {
    break
  }
  set centres $moved
  set worst $moved_worst
}
puts [format "spare clusters: %d, every register within %.0f um after %d passes" \
  [llength $centres] [expr {double($worst) / $dbu}] $iteration]
if {$worst > $spare(max_distance_um) * $dbu} {
  error "[llength $centres] clusters leave a register [expr {double($worst) / $dbu}] um from its nearest cluster"
}

# Free clusters then move a quarter of the way to the mean of their registers on every pass, as long as
# the distance limit holds, so that they gather where the registers are.
for {set iteration 0} {$iteration < $spare(iterations)} {incr iteration} {
  array unset members
  foreach point $registers {
    lappend members([lindex [nearest_centre {*}$point $centres] 0]) $point
  }
  set moved {}
  for {set index 0} {$index < [llength $centres]} {incr index} {
    lassign [lindex $centres $index] x y
    if {$index >= $fixed && [info exists members($index)]} {
      set points $members($index)
      set x [expr {(3 * $x + [tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]) / 4}]
      set y [expr {(3 * $y + [tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]) / 4}]
    }
    lappend moved [list $x $y]
  }
  set moved_worst [lindex [farthest_register $registers $moved] 1]
  if {$moved_worst > $spare(max_distance_um) * $dbu} {
    break
  }
  set centres $moved
  set worst $moved_worst
}
puts [format "spare clusters: %d after %d passes, every one of %d registers within %.0f um" \
  [llength $centres] $iteration [llength $registers] [expr {double($worst) / $dbu}]]

# cells, ties and tied inputs
# Each cluster is dropped in a row at its centre for detailed placement to legalize, and fixed
# after it. Flops stay free of dont_touch, which would stop the tree builder.
set tie_master [[ord::get_db] findMaster $spare(tie)]
set cluster 0
foreach centre $centres {
  lassign $centre x y
  set inputs {}
  set cells {}
  foreach {master_name count} $spare(cells) {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      set inst [odb::dbInst_create $block $master "${spare(prefix)}_${cluster}_[regsub {^sg13g2_} $master_name {}]_$copy"]
      lappend cells $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          lappend inputs $iterm
        }
      }
    }
  }
  set ties [expr {int(ceil([llength $inputs] / double($place(tie_fanout))))}]
  for {set tie 0} {$tie < $ties} {incr tie} {
    set inst [odb::dbInst_create $block $tie_master "${spare(prefix)}_${cluster}_tie_$tie"]
    set net [odb::dbNet_create $block "${spare(prefix)}_${cluster}_low_$tie"]
    [$inst findITerm $spare(tie_port)] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $place(tie_fanout)}] [expr {($tie + 1) * $place(tie_fanout) - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend cells $inst
  }
  set offset [expr {-[tcl::mathop::+ {*}[lmap inst $cells {[$inst getMaster] getWidth}]] / 2}]
  foreach inst $cells {
    $inst setLocation [expr {$x + $offset}] $y
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }
  incr cluster
}

# global_connect passes over dont_touch cells, so the supplies are joined first
global_connect
foreach inst [$block getInsts] {
  if {[string match "${spare(prefix)}_*" [$inst getName]] && [$inst findITerm CLK] eq "NULL"} {
    $inst setDoNotTouch 1
  }
}
puts "spare cells: [expr {$cluster * [tcl::mathop::+ {*}[dict values $spare(cells)]]}] in $cluster clusters"

write_db $build/3_3_spares.odb
