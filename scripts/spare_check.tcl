source flow/config.tcl

set checks 0
set failures 0

proc report {check problems {detail ""}} {
  global checks failures
  incr checks
  if {[llength $problems] == 0} {
    puts "PASS $check$detail"
    return
  }
  incr failures
  set shown [join [lrange $problems 0 2] "; "]
  if {[llength $problems] > 3} {
    append shown "; and [expr {[llength $problems] - 3}] more"
  }
  puts "FAIL $check: $shown"
}

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)]} {
  give_up "no database given in DATABASE"
}
set database $::env(DATABASE)
if {![file exists $database]} {
  give_up "no database $database"
}
set map_path doc/spare_cells.csv
if {[info exists ::env(MAP)]} {
  set map_path $::env(MAP)
}
if {![file exists $map_path]} {
  give_up "no spare map $map_path"
}
if {![info exists ::env(RELEASE)] || ![regexp {^\d+(\.\d+)+$} $::env(RELEASE)]} {
  give_up "no release of the database given in RELEASE (for example 1.2)"
}
set release $::env(RELEASE)
read_db $database
if {[info exists ::env(SPARE_CASE)]} {
  source $::env(SPARE_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc um {value} {
  global dbu
  return [format %.2f [expr {double($value) / $dbu}]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares by cluster
set spares {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "$spare(prefix)_*" $name]} {
    continue
  }
  if {![regexp "^$spare(prefix)_(\\d+)_\\w+_\\d+$" $name -> cluster]} {
    give_up "spare $name does not follow $spare(prefix)_<cluster>_<cell>_<n>"
  }
  lappend spares $inst
  lappend members($cluster) $inst
  set cluster_of($inst) $cluster
}
if {[llength $spares] == 0} {
  give_up "no spare cells in $database"
}
puts "spare cells: [llength $spares] in [llength [array names members]] clusters of $database, release $release"

# map against the database
set map [open $map_path]
set lines [split [string trimright [read $map] \n] \n]
close $map
set header_seen 0
set problems {}
set number 0
foreach line $lines {
  incr number
  if {[string match "#*" $line]} {
    continue
  }
  if {!$header_seen} {
    if {$line ne "name,cell,x_um,y_um,cluster,nearest_unit,used"} {
      give_up "$map_path line $number: expected the column names, got '$line'"
    }
    set header_seen 1
    continue
  }
  set fields [split $line ,]
  if {[llength $fields] != 7} {
    give_up "$map_path line $number not parsed: '$line'"
  }
  lassign $fields name master x y cluster unit used
  if {![string is double -strict $x] || ![string is double -strict $y] || ![string is integer -strict $cluster]
      || ![regexp "^$spare(prefix)_${cluster}_" $name] || ![regexp {^(\d+(\.\d+)+)?$} $used]} {
    give_up "$map_path line $number not parsed: '$line'"
  }
  if {[info exists mapped($name)]} {
    lappend problems "$name twice in the map"
    continue
  }
  set mapped($name) 1
  if {$used ne ""} {
    set used_in($name) $used
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend problems "$name is not in the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $master} {
    lappend problems "$name is [[$inst getMaster] getName], mapped as $master"
  }
  lassign [centre $inst] placed_x placed_y
  if {abs($placed_x - $x * $dbu) > 0.01 * $dbu || abs($placed_y - $y * $dbu) > 0.01 * $dbu} {
    lappend problems "$name centre at [um $placed_x] [um $placed_y], mapped at $x $y"
  }
}
if {!$header_seen} {
  give_up "$map_path has no column names"
}
foreach inst $spares {
  if {![info exists mapped([$inst getName])]} {
    lappend problems "[$inst getName] is not in the map"
  }
}
report "map" $problems ": [array size mapped] rows match the database within 0.01 um"

# spares in use
# A spare is taken when the map marks it for this release or an earlier one. Taken spares are
# wired to logic and are left out of the tie and open-output checks below; every other spare
# must still be tied and open, which is how a spare marked for a later release is held in an
# earlier database.
proc in_use {inst} {
  global tie_master
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    foreach other [$net getITerms] {
      if {[$iterm isInputSignal] && [$other isOutputSignal] && [[[$other getInst] getMaster] getName] ne $tie_master} {
        return 1
      }
      if {[$iterm isOutputSignal] && [$other isInputSignal]} {
        return 1
      }
    }
  }
  return 0
}

proc pins_on {net direction} {
  if {$net eq "NULL"} {
    return 0
  }
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal])} {
      incr count
    }
  }
  return $count
}

set tie_master $spare(tie)
set problems {}
set later 0
foreach inst $spares {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq $tie_master} {
    if {[info exists used_in($name)]} {
      lappend problems "tie $name is marked as used in $used_in($name)"
    }
    continue
  }
  set marked [expr {[info exists used_in($name)] ? $used_in($name) : ""}]
  set due [expr {$marked ne "" && [package vcompare $marked $release] <= 0}]
  if {$marked ne "" && !$due} {
    incr later
  }
  if {$due} {
    set taken($inst) 1
    set taken_cluster($cluster_of($inst)) 1
  }
  if {![in_use $inst]} {
    if {$due} {
      lappend problems "$name is marked as used in $marked, but is still tied and open"
    }
    continue
  }
  if {$marked eq ""} {
    lappend problems "$name is in use, but the map does not mark it"
    continue
  }
  if {!$due} {
    lappend problems "$name is in use, but the map marks it for release $marked, after $release"
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin "$name/[[$iterm getMTerm] getName]"
    if {[$iterm isInputSignal] && [pins_on [$iterm getNet] output] != 1} {
      lappend problems "$pin of a used spare has [pins_on [$iterm getNet] output] drivers"
    } elseif {[$iterm isOutputSignal] && [pins_on [$iterm getNet] input] == 0} {
      lappend problems "$pin of a used spare drives nothing"
    }
  }
}
report "spares in use" $problems ": [array size taken] used up to release $release and wired to logic,\
  $later marked for a later release and still tied"

# cluster contents
set problems {}
if {[array size members] != $spare(clusters)} {
  lappend problems "[array size members] clusters, expected $spare(clusters)"
}
set inputs 0
foreach {master_name copies} $spare(cells) {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    give_up "no cell $master_name in the libraries"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
      incr inputs $copies
    }
  }
}
set mix [concat $spare(cells) [list $tie_master [expr {int(ceil($inputs / double($place(tie_fanout))))}]]]
foreach cluster [lsort -integer [array names members]] {
  array unset count
  foreach inst $members($cluster) {
    incr count([[$inst getMaster] getName])
  }
  foreach {master expected} $mix {
    set found [expr {[info exists count($master)] ? $count($master) : 0}]
    if {$found != $expected} {
      lappend problems "cluster $cluster has $found $master, expected $expected"
    }
    unset -nocomplain count($master)
  }
  foreach master [array names count] {
    lappend problems "cluster $cluster has $count($master) $master, which is no spare cell"
  }
}
report "cluster contents" $problems ": [array size members] clusters of [tcl::mathop::+ {*}[dict values $spare(cells)]] cells and their ties"

# inputs tied low in their own cluster
# A tie net may carry nothing but the inputs of its own cluster's spares.
set problems {}
set tied 0
foreach inst $spares {
  if {[[$inst getMaster] getName] eq $tie_master || [info exists taken($inst)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend problems "$pin is unconnected"
      continue
    }
    set drivers {}
    set foreign {}
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {[$other isOutputSignal] || [$other getIoType] eq "INOUT"} {
        lappend drivers $other
      } elseif {![info exists cluster_of($other_inst)] || $cluster_of($other_inst) != $cluster_of($inst)} {
        lappend foreign "[$other_inst getName]/[[$other getMTerm] getName]"
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend problems "$pin is on [$net getName], which reaches a port"
    } elseif {[llength $drivers] != 1} {
      lappend problems "$pin is on [$net getName] with [llength $drivers] drivers"
    } else {
      set driver [lindex $drivers 0]
      set driver_inst [$driver getInst]
      if {[[$driver_inst getMaster] getName] ne $tie_master || [[$driver getMTerm] getName] ne $spare(tie_port)} {
        lappend problems "$pin is driven by [$driver_inst getName]/[[$driver getMTerm] getName], not by a tie"
      } elseif {![info exists cluster_of($driver_inst)] || $cluster_of($driver_inst) != $cluster_of($inst)} {
        lappend problems "$pin is tied by [$driver_inst getName] of another cluster"
      } elseif {[llength $foreign] > 0} {
        lappend problems "$pin shares [$net getName] with [lindex $foreign 0]"
      } else {
        incr tied
      }
    }
  }
}
report "inputs tied" $problems ": $tied spare inputs, each on a tie of its own cluster, [array size taken] used spares apart"

# outputs open
set problems {}
set open 0
foreach inst $spares {
  if {[[$inst getMaster] getName] eq $tie_master || [info exists taken($inst)]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    set loads 0
    if {$net ne "NULL"} {
      set loads [llength [$net getBTerms]]
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads > 0} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] drives $loads pins on [$net getName]"
    } else {
      incr open
    }
  }
}
report "outputs open" $problems ": $open spare outputs, [array size taken] used spares apart"

# supplies joined
set problems {}
set supplies 0
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no net"
    } elseif {[$net getName] ne $wanted} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
    } else {
      incr supplies
    }
  }
}
if {$supplies == 0} {
  lappend problems "no spare supply pin found"
}
report "supplies joined" $problems ": $supplies supply pins on VDD and VSS"

# fixed, with dont_touch on all but the flops
# The change takes dont_touch off the spares it uses and off the tie nets it cuts, so neither
# is required in a cluster that holds a used spare.
set problems {}
foreach inst $spares {
  set status [$inst getPlacementStatus]
  if {$status ni {FIRM LOCKED FIXED}} {
    lappend problems "[$inst getName] is $status"
  }
  set flop [expr {[$inst findITerm CLK] ne "NULL"}]
  if {[info exists taken($inst)]} {
    continue
  }
  if {$flop && [$inst isDoNotTouch]} {
    lappend problems "flop [$inst getName] is dont_touch, which stops the tree builder"
  } elseif {!$flop && ![$inst isDoNotTouch]} {
    lappend problems "[$inst getName] is not dont_touch"
  }
}
set tie_nets 0
set cut_nets 0
foreach inst $spares {
  if {[[$inst getMaster] getName] ne $tie_master} {
    continue
  }
  set net [[$inst findITerm $spare(tie_port)] getNet]
  if {$net eq "NULL"} {
    lappend problems "tie [$inst getName] has no net"
  } elseif {[$net isDoNotTouch]} {
    incr tie_nets
  } elseif {[info exists taken_cluster($cluster_of($inst))]} {
    incr cut_nets
  } else {
    lappend problems "tie net [$net getName] is not dont_touch"
  }
}
report "fixed and dont_touch" $problems ": [llength $spares] cells fixed, $tie_nets tie nets dont_touch and\
  $cut_nets free in clusters with used spares, unused spare flops free"

# inside the core, clear of macros and blockages
set problems {}
set core [$block getCoreArea]
set obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list "a placement blockage" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend obstacles [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend obstacles [list "the halo of [$inst getName]" \
      [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
}
foreach inst $spares {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$inst getName] at [um [$box xMin]] [um [$box yMin]] is outside the core"
    continue
  }
  foreach obstacle $obstacles {
    lassign $obstacle what x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend problems "[$inst getName] at [um [$box xMin]] [um [$box yMin]] overlaps $what"
    }
  }
}
report "inside the core" $problems ": clear of [llength $obstacles] macros and blockages"

# register reach
# Distances are Manhattan, from a register's centre to the mean centre of a cluster's cells, as
# the placement of the clusters measures them.
set centres {}
foreach cluster [lsort -integer [array names members]] {
  set sum_x 0
  set sum_y 0
  foreach inst $members($cluster) {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
  }
  set size [llength $members($cluster)]
  lappend centres [list $cluster [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
}
set limit [expr {$spare(max_distance_um) * $dbu}]
set problems {}
set worst -1
set registers 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [info exists cluster_of($inst)]
      || [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]} {
    continue
  }
  incr registers
  lassign [centre $inst] x y
  set nearest -1
  set nearest_cluster ""
  foreach centre $centres {
    lassign $centre cluster centre_x centre_y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
      set nearest_cluster $cluster
    }
  }
  if {$nearest > $limit} {
    lappend far [list $nearest [$inst getName] $nearest_cluster]
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
    set worst_cluster $nearest_cluster
  }
}
if {$registers == 0} {
  give_up "no registers in $database"
}
if {[info exists far]} {
  foreach entry [lsort -integer -decreasing -index 0 $far] {
    lassign $entry distance name cluster
    lappend problems "$name is [um $distance] um from cluster $cluster"
  }
  set problems [linsert $problems 0 "[llength $far] of $registers registers beyond $spare(max_distance_um) um"]
}
puts "worst register reach: [um $worst] um, $worst_register to cluster $worst_cluster (limit $spare(max_distance_um) um)"
report "register reach" $problems ": $registers registers within $spare(max_distance_um) um of a cluster"

puts "spare check: $failures of $checks checks failed"
exit [expr {$failures > 0}]
