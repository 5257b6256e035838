source flow/config.tcl

read_db $build/3_1_global_place.odb
foreach lib $kit(slow_libs) {
  read_liberty $lib
}

set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# clock source of a register, through buffers, inverters and clock gates
proc clock_of {iterm} {
  set falling 0
  set net [$iterm getNet]
  while {1} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $falling]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list [$net getName] $falling]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $master]} {
      return [list [$inst getName] $falling]
    } elseif {[string match sg13g2_inv_* $master]} {
      set falling [expr {!$falling}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_buf_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list [$net getName] $falling]
    }
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# scan flops and their clocks
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
    continue
  }
  if {[regexp $scan(excluded_regexp) [$inst getName]]} {
    continue
  }
  lappend flops $inst
  lassign [clock_of [$inst findITerm CLK]] source falling
  set clock($inst) $source
  set edge($inst) [expr {$falling ? "fall" : "rise"}]
}
puts "scan flops: [llength $flops]"

# first stages of synchronizers, which must not end a chain
foreach inst $flops {
  set first($inst) [regexp $scan(first_stage_regexp) [$inst getName]]
  set driver [driver_of [[$inst findITerm D] getNet]]
  if {$driver ne ""} {
    set source [$driver getInst]
    if {[info exists clock($source)] && $clock($source) ne $clock($inst)} {
      set first($inst) 1
    }
  }
}

# scan inputs and tails
set heads {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set port [format $scan(in_port) $chain]
  set bterm [$block findBTerm $port]
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set pad [$iterm getInst]
    }
  }
  set scan_in($chain) [[$pad findITerm p2c] getNet]
  set pad_of($chain) $pad
  lappend heads [list $chain [lindex [centre $pad] 0]]
}

foreach inst [$block getInsts] {
  if {[regexp $scan(tail_regexp) [$inst getName] -> chain]} {
    lappend tail_cells($chain) $inst
  }
}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  if {![info exists tail_cells($chain)]} {
    error "no scan tail $chain"
  }
  foreach inst $tail_cells($chain) {
    $inst setDoNotTouch 0
  }
  set tail_loads($chain) {}
  foreach inst $tail_cells($chain) {
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
        continue
      }
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $tail_cells($chain) [$iterm getInst]] < 0} {
          lappend tail_loads($chain) $iterm
        }
      }
    }
  }
}

# scan enable: the net on most clock gates' test enables
set votes {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm SCE] getNet]
    set driver [driver_of $net]
    if {$driver ne "" && ![string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      dict incr votes [$net getName]
    }
  }
}
if {[dict size $votes] == 0} {
  error "no clock gate has a test enable"
}
set enable_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]]
puts "scan enable: [$enable_net getName]"

# chains are slices of the core from west to east, matched to the scan inputs in the same order
set sorted [lmap item [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]] {
  lindex $item 0
}]
set count [llength $sorted]
set chain_order [lmap item [lsort -integer -index 1 $heads] {lindex $item 0}]
set start 0
for {set rank 0} {$rank < $scan(chains)} {incr rank} {
  set size [expr {$count / $scan(chains) + ($rank < $count % $scan(chains))}]
  set members([lindex $chain_order $rank]) [lrange $sorted $start [expr {$start + $size - 1}]]
  incr start $size
}

# chain ends on the output stage
# Each chain ends on the rising-edge beat register in the output stage of its own scan
# output, beside the pad. Scan data then leaves from a link_clk leaf like the forwarded clock,
# one clock-to-output later, which is the output's hold margin in shift.
# The register trades places with the chain's flop nearest to it.
foreach inst $flops {
  if {[regexp $scan(end_regexp) [$inst getName] -> chain] && $chain < $scan(chains)} {
    set end_flop($chain) $inst
  }
}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  if {![info exists end_flop($chain)]} {
    error "no output stage register for the end of chain $chain"
  }
  set flop $end_flop($chain)
  set end_of($flop) $chain
  if {[lsearch -exact $members($chain) $flop] >= 0} {
    continue
  }
  foreach other [array names members] {
    set index [lsearch -exact $members($other) $flop]
    if {$index >= 0} {
      break
    }
  }
  if {$index < 0} {
    error "[$flop getName] is in no chain"
  }
  lassign [centre $flop] x y
  set nearest -1
  set nearest_distance -1
  set i 0
  foreach inst $members($chain) {
    lassign [centre $inst] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {![info exists end_of($inst)] && ($nearest < 0 || $distance < $nearest_distance)} {
      set nearest $i
      set nearest_distance $distance
    }
    incr i
  }
  set swapped [lindex $members($chain) $nearest]
  lset members($other) $index $swapped
  lset members($chain) $nearest $flop
}

# order within a chain: falling-edge flops first, one run per clock, each run by nearest neighbour
proc order_run {run from} {
  set ordered {}
  set remaining {}
  foreach inst $run {
    lappend remaining [list $inst {*}[centre $inst]]
  }
  lassign $from x y
  while {[llength $remaining] > 0} {
    set best 0
    set best_distance -1
    set i 0
    foreach item $remaining {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $i
        set best_distance $distance
      }
      incr i
    }
    lassign [lindex $remaining $best] inst x y
    lappend ordered $inst
    set remaining [lreplace $remaining $best $best]
  }
  return $ordered
}

set lockup_master [$db findMaster $scan(lockup_master)]
set tie_master [$db findMaster [lindex $kit(tie_high) 0]]
set head_master [$db findMaster $scan(head_master)]
set inverter_master [$db findMaster $scan(head_inverter)]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-5s %-16s %-18s %4s %6s %7s  %s" chain input output head flops lockups clocks]
set lockup_total 0

# clock of the chain heads
foreach iterm [[[$block findBTerm $scan(head_clock_port)] getNet] getITerms] {
  if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
    set head_clock_pad [$iterm getInst]
  }
}
set head_clock_net [[$head_clock_pad findITerm p2c] getNet]
set core_box [$block getCoreArea]

for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set runs {}
  foreach inst $members($chain) {
    dict lappend runs [list [expr {$edge($inst) eq "fall" ? 0 : 1}] $clock($inst)] $inst
  }
  set from [centre [[lindex [$scan_in($chain) getITerms] 0] getInst]]
  foreach iterm [$scan_in($chain) getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      set from [centre [$iterm getInst]]
    }
  }
  set order {}
  set boundaries {}
  set falling_clocks {}
  foreach key [dict keys $runs] {
    if {[lindex $key 0] == 0} {
      lappend falling_clocks [lindex $key 1]
    }
  }
  set by_rank {apply {{falling a b} {
    set rank_a [list [expr {[lsearch -exact $falling [lindex $a 1]] < 0}] [lindex $a 1] [lindex $a 0]]
    set rank_b [list [expr {[lsearch -exact $falling [lindex $b 1]] < 0}] [lindex $b 1] [lindex $b 0]]
    string compare $rank_a $rank_b
  }}}
  set keys [lsort -command [list {*}$by_rank $falling_clocks] [dict keys $runs]]
  set end_key [list 1 $clock($end_flop($chain))]
  set keys [concat [lsearch -all -inline -exact -not $keys $end_key] [list $end_key]]
  foreach key $keys {
    set run [order_run [lsearch -all -inline -exact -not [dict get $runs $key] $end_flop($chain)] $from]
    if {$key eq $end_key} {
      lappend run $end_flop($chain)
    }
    lappend boundaries [llength $order]
    lappend order {*}$run
    set from [centre [lindex $run end]]
  }

  # the chain must not end on the first stage of a synchronizer
  set last [expr {[llength $order] - 1}]
  if {$first([lindex $order $last])} {
    for {set i [expr {$last - 1}]} {$i >= [lindex $boundaries end]} {incr i -1} {
      if {!$first([lindex $order $i])} {
        set swap [lindex $order $i]
        lset order $i [lindex $order $last]
        lset order $last $swap
        break
      }
    }
    if {$first([lindex $order $last])} {
      error "chain $chain can only end on a synchronizer's first stage"
    }
  }

  # chain head
  # A flop on the falling edge of pix_clk takes the scan input ahead of the chain, so that
  # the input, timed from the pixel clock at its pad, has half a shift cycle of hold against
  # any chain clock's tree. It sits in the first rows above its pad.
  set name scan_head_$chain
  set head [odb::dbInst_create $block $head_master $name]
  set inverter [odb::dbInst_create $block $inverter_master ${name}_clock]
  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set inverted_net [odb::dbNet_create $block ${name}_clock_n]
  set tie_net [odb::dbNet_create $block ${name}_reset_n]
  set head_net [odb::dbNet_create $block ${name}_q]
  [$inverter findITerm A] connect $head_clock_net
  [$inverter findITerm Y] connect $inverted_net
  [$tie findITerm [lindex $kit(tie_high) 1]] connect $tie_net
  [$head findITerm CLK] connect $inverted_net
  [$head findITerm D] connect $scan_in($chain)
  [$head findITerm RESET_B] connect $tie_net
  [$head findITerm Q] connect $head_net
  lassign [centre $pad_of($chain)] x y
  set y [expr {[$core_box yMin] + 2 * [$head_master getHeight]}]
  foreach cell [list $head $inverter $tie] {
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
  }
  set clock($head) [$head_clock_pad getName]
  set edge($head) fall

  # stitch
  # A lockup latch is needed only where two clocks meet on the same edge, since a path
  # from a falling edge to a rising one already has half a cycle of hold.
  set previous_net $head_net
  set previous $head
  set lockups 0
  set clocks {}
  foreach inst $order {
    if {$clock($previous) ne $clock($inst) && $edge($previous) eq $edge($inst)} {
      # lockup latch, open while the launching clock is low, so shifted data crosses half a cycle late
      set name [format "scan_lockup_%d_%d" $chain $lockups]
      set latch [odb::dbInst_create $block $lockup_master $name]
      set tie [odb::dbInst_create $block $tie_master ${name}_tie]
      set tie_net [odb::dbNet_create $block ${name}_reset_n]
      set latch_net [odb::dbNet_create $block ${name}_q]
      [$tie findITerm [lindex $kit(tie_high) 1]] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm Q] connect $latch_net
      lassign [centre $previous] x y
      foreach cell [list $latch $tie] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
      }
      set previous_net $latch_net
      incr lockups
    }
    [$inst findITerm SCD] connect $previous_net
    [$inst findITerm SCE] connect $enable_net
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous_net [$q getNet]
    set previous $inst
    if {[lsearch -exact $clocks $clock($inst)] < 0} {
      lappend clocks $clock($inst)
    }
  }

  # the last flop takes over the loads of the scan tail placeholder
  foreach iterm $tail_loads($chain) {
    $iterm disconnect
    $iterm connect $previous_net
  }
  set doomed $tail_cells($chain)
  foreach inst $tail_cells($chain) {
    foreach iterm [$inst getITerms] {
      set driver [driver_of [$iterm getNet]]
      if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]] && \
        [lsearch -exact $doomed [$driver getInst]] < 0} {
        lappend doomed [$driver getInst]
      }
    }
  }
  foreach inst $doomed {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }

  incr lockup_total $lockups
  puts $report [format "%-5d %-16s %-18s %4d %6d %7d  %s" $chain [format $scan(in_port) $chain] \
    [format $scan(out_port) $chain] 1 [llength $order] $lockups [join $clocks " "]]
}
close $report
puts [exec cat $build/reports/scan_chains.txt]

# nets left without pins by the removed placeholders
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
global_connect

write_db $build/3_2_scan.odb
