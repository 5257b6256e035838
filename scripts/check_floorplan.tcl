source flow/config.tcl

set database $build/3_place.odb
if {[info exists ::env(FLOORPLAN_DB)]} {
  set database $::env(FLOORPLAN_DB)
}
if {![file exists $database]} {
  puts "FAIL no placed database $database"
  exit 1
}
read_db $database
if {[info exists ::env(FLOORPLAN_CASE)]} {
  source $::env(FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# utilization
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq $floorplan(macro_master)} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f %% (cells %.0f um2, macros %.0f um2, core %.2f x %.2f um)" \
  $utilization $cell_area $macro_area [um [$core dx]] [um [$core dy]]]

# a placed database is held to the routed target through the growth that the tree and the
# repairs still add; a routed one is held to the target as it stands
set expected_growth $floorplan(route_growth)
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set expected_growth 1.0
    break
  }
}
set projected [expr {100.0 * ($cell_area * $expected_growth + $macro_area) / $core_area}]
if {$expected_growth != 1.0} {
  puts [format "utilization %.2f %% projected to the routed database" $projected]
}
if {abs($projected - $floorplan(utilization_pct)) > 2.0} {
  fail [format "utilization %.2f %% is outside %.0f +- 2 %%" $projected $floorplan(utilization_pct)]
}

# macros in their rows and orientations, pin edges to the channel, keep-outs clear
if {[llength $macros] != 12} {
  fail "[llength $macros] macros of $floorplan(macro_master), expected 12"
}
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set half_gap [expr {round($floorplan(centre_gap_um) * $dbu / 2.0) - 1}]
set halo [expr {round($floorplan(macro_halo_um) * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    fail "macro $name has no bank index"
    continue
  }
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  if {$bank < 6} {
    set want MX
    set flush [expr {[$box yMin] == [$core yMin]}]
    set row south
  } else {
    set want R0
    set flush [expr {[$box yMax] == [$core yMax]}]
    set row north
  }
  if {$orientation ne $want} {
    fail "bank $bank is in $orientation, expected $want"
  }
  if {!$flush} {
    fail "bank $bank is not flush with the $row core edge"
  }
  if {$bank % 6 < 3 && [$box xMax] > $centre - $half_gap} {
    fail "bank $bank reaches into the centre gap from the west"
  }
  if {$bank % 6 >= 3 && [$box xMin] < $centre + $half_gap} {
    fail "bank $bank reaches into the centre gap from the east"
  }
  set pin [$inst findITerm A_CLK]
  set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {($row eq "south" && $pin_y < $middle) || ($row eq "north" && $pin_y > $middle)} {
    fail "bank $bank has its pin edge away from the channel"
  }
  set keepout($inst) [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    lassign $keepout($macro) x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      if {[incr intruders] <= 5} {
        fail "[$inst getName] lies in the keep-out of [$macro getName]"
      }
    }
  }
}
if {$intruders > 5} {
  fail "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}

# pads on their sides
proc expand_ports {patterns} {
  set ports {}
  foreach pattern $patterns {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $pattern -> name high low]} {
      set step [expr {$high >= $low ? -1 : 1}]
      for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend ports "$name\[$bit\]"
      }
    } else {
      lappend ports $pattern
    }
  }
  return $ports
}

proc side_of {box} {
  global die
  set margins [list \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}] \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $margins] 0]
}

foreach side {south north west} {
  foreach port [expand_ports $floorplan(${side}_pads)] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      fail "no port $port"
      continue
    }
    set pad {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
        set pad [$iterm getInst]
      }
    }
    if {$pad eq ""} {
      fail "port $port has no pad"
    } elseif {[side_of [$pad getBBox]] ne $side} {
      fail "pad of $port is on the [side_of [$pad getBBox]] side, expected $side"
    }
  }
}

# frozen outline
source flow/outline.tcl
set die_um [list [format %.2f [um [$die dx]]] [format %.2f [um [$die dy]]]]
if {$die_um ne $outline(die_um)} {
  fail "die $die_um um, frozen outline $outline(die_um)"
}
set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {format %.2f [um $value]}]
if {$core_um ne $outline(core_um)} {
  fail "core $core_um um, frozen outline $outline(core_um)"
}
foreach side {south north west} {
  foreach {name location} $outline(${side}_pads) {
    set pad [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$pad eq "NULL"} {
      fail "no pad $name"
      continue
    }
    set box [$pad getBBox]
    set placed [expr {round([um [expr {$side eq "west" ? [$box yMin] : [$box xMin]}]])}]
    if {$placed != $location || [side_of $box] ne $side} {
      fail "pad $name at $placed um on the [side_of $box] side, frozen at $location um on the $side side"
    }
  }
}

# core supply pads alternate along both long edges
foreach side {south north} {
  set supply {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in {sg13g2_IOPadVdd sg13g2_IOPadVss} && [side_of [$inst getBBox]] eq $side} {
      lappend supply [list [[$inst getBBox] xMin] $master]
    }
  }
  set previous {}
  foreach item [lsort -integer -index 0 $supply] {
    if {[lindex $item 1] eq $previous} {
      fail "two [lindex $item 1] pads follow each other on the $side side"
    }
    set previous [lindex $item 1]
  }
  dict set supply_count $side [llength $supply]
}
set vdd_pads 0
set vss_pads 0
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { incr vdd_pads }
    sg13g2_IOPadVss { incr vss_pads }
  }
}
if {$vdd_pads != 5 || $vss_pads != 5} {
  fail "$vdd_pads VDD and $vss_pads VSS core pads, expected 5 of each"
}
if {[dict get $supply_count south] == 0 || [dict get $supply_count north] == 0} {
  fail "core supply pads are not on both long edges"
}

# signal routing on Metal1 to Metal5
set tech [[ord::get_db] getTech]
set top [[$tech findLayer $place(max_route_layer)] getRoutingLevel]
if {$place(signal_layers) ne "Metal1-Metal5" || $top > [[$tech findLayer Metal5] getRoutingLevel]} {
  fail "signal layers are $place(signal_layers) up to $place(max_route_layer), expected Metal1 to Metal5"
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
      fail "net [$net getName] is routed on [$layer getName]"
      break
    }
  }
}

# scan chains, traced from each scan input through the chain head, SCD pins and lockup latches
# repair buffers and hold delay cells may sit anywhere on a scan path, so the search passes
# through them
proc successor {net} {
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set name [[$iterm getMTerm] getName]
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$name eq "SCD"} {
        return [list $inst flop]
      }
      if {$name eq "D" && $master eq $::scan(lockup_master)} {
        return [list $inst latch]
      }
      if {$name eq "D" && [string match scan_head_* [$inst getName]]} {
        return [list $inst head]
      }
      if {$name eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return {}
}

# spare flops stay off the chains until a change uses them
# A used one has its scan input off its cluster's tie, since the change stitches it in.
set scan_flops 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  if {[regexp "^$spare(prefix)_\\d+_" [$inst getName]]} {
    set driver [[$scan_input getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      continue
    }
  }
  incr scan_flops
}
set lengths {}
set traced 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set bterm [$block findBTerm [format $scan(in_port) $chain]]
  set net {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm p2c] getNet]
    }
  }
  set length 0
  set seen {}
  while {$net ne "" && $net ne "NULL" && [set next [successor $net]] ne ""} {
    lassign $next inst kind
    if {[dict exists $seen $inst]} {
      fail "chain $chain loops at [$inst getName]"
      break
    }
    dict set seen $inst 1
    if {$kind eq "flop"} {
      incr length
    }
    set net [[$inst findITerm Q] getNet]
  }
  lappend lengths $length
  incr traced $length
}
puts "scan chain lengths: $lengths"
if {$traced != $scan_flops} {
  fail "chains hold $traced of $scan_flops scan flops"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
if {$spread > $scan(balance_flops)} {
  fail "scan chain lengths differ by $spread flops, more than $scan(balance_flops)"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: pass"
