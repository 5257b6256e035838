# usage: DATABASE=... [CHAIN_MAP=...] [CHAIN_SUMMARY=...] [CHAIN_MAP_CASE=...]
#        openroad -exit -no_init scripts/chain_map.tcl
# Writes the scan chain map of the final database, every chain element in shift order, and a
# summary table of the chains. Nothing is written when a chain cannot be traced.
source flow/config.tcl

set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc give_up {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  give_up "no database given in DATABASE"
}
set database $::env(DATABASE)
set map_path doc/scan_chains.csv
if {[info exists ::env(CHAIN_MAP)]} {
  set map_path $::env(CHAIN_MAP)
}
set summary_path doc/scan_chains.rst
if {[info exists ::env(CHAIN_SUMMARY)]} {
  set summary_path $::env(CHAIN_SUMMARY)
}
read_db $database
if {[info exists ::env(CHAIN_MAP_CASE)]} {
  source $::env(CHAIN_MAP_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# names as the netlist spells them, without the database's escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc is_pad {inst} {
  return [string match sg13g2_IOPad* [master_of $inst]]
}

# port of a pad, by the net on its pad pin
proc port_of {pad} {
  set net [[$pad findITerm pad] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    return {}
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc pad_of {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[is_pad [$iterm getInst]]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# scan data source of a pin: the cell output behind buffers, delay cells and inverters
proc scan_source {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      return [list {} {} $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list {} {} $inverted]
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[regexp {^sg13g2_(buf_\d+|dlygate4sd\d_\d+)$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } else {
      return [list $inst [[$driver getMTerm] getName] $inverted]
    }
  }
}

# clock port of a clock pin and whether it is inverted on the way, through the tree and clock gates
proc clock_of {iterm} {
  set net [$iterm getNet]
  set inverted 0
  while {1} {
    if {$net eq "NULL"} {
      return [list {} $inverted]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list {} $inverted]
    }
    set inst [$driver getInst]
    set master [master_of $inst]
    if {[is_pad $inst]} {
      return [list [port_of $inst] $inverted]
    } elseif {[regexp {^sg13g2_buf_\d+$} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_\d+$} $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_\d+$} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list {} $inverted]
    }
  }
}

# chain elements: scan flops, chain heads and lockup latches, each with its scan data input
# A spare flop whose clock reaches a clock port has been taken into use and is a scan flop like
# any other, so it must be on a chain. Spare flops with a tied clock stay apart.
set scan_flops {}
set spare_flops 0
set used_spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set is_spare [regexp "^$spare(prefix)_\\d+_" $name]
  if {$is_spare && [$inst findITerm CLK] ne "NULL" && [lindex [clock_of [$inst findITerm CLK]] 0] eq ""} {
    set unused_spare($inst) 1
    incr spare_flops
  } elseif {[$inst findITerm SCD] ne "NULL"} {
    set kind($inst) flop
    set data_pin($inst) [$inst findITerm SCD]
    set clock_pin($inst) [$inst findITerm CLK]
    lappend scan_flops $inst
    incr used_spare_flops $is_spare
  } elseif {[regexp {^scan_head_\d+$} $name]} {
    set kind($inst) head
    set data_pin($inst) [$inst findITerm D]
    set clock_pin($inst) [$inst findITerm CLK]
  } elseif {[master_of $inst] eq $scan(lockup_master)} {
    set kind($inst) lockup
    set data_pin($inst) [$inst findITerm D]
    set clock_pin($inst) [$inst findITerm GATE_N]
  }
}
puts "scan flops: [llength $scan_flops], used spare flops among them: $used_spare_flops,\
  spare flops with a tied clock: $spare_flops"

# who follows whom
foreach inst [array names kind] {
  lassign [scan_source $data_pin($inst)] source pin inverted
  set inversion($inst) $inverted
  if {$source eq ""} {
    set origin($inst) undriven
  } elseif {[is_pad $source] || ([info exists kind($source)] && $pin eq "Q")} {
    lappend followers($source) $inst
    set origin($inst) [plain [$source getName]]
  } else {
    set origin($inst) "[plain [$source getName]] ([master_of $source] $pin)"
  }
}

# clock and edge; a latch is named by the level of its clock that opens it
foreach inst [array names kind] {
  lassign [clock_of $clock_pin($inst)] port inverted
  if {$port eq ""} {
    fail "no clock port found for [plain [$inst getName]]"
    set port unknown
  }
  set clock($inst) $port
  if {$kind($inst) eq "lockup"} {
    set edge($inst) [expr {$inverted ? "high" : "low"}]
  } else {
    set edge($inst) [expr {$inverted ? "fall" : "rise"}]
  }
}

# combinational path from a chain end to the core side of its output pad
proc output_path {from_net to_net} {
  set previous($from_net) {}
  set frontier [list $from_net]
  for {set depth 0} {$depth < 12 && [llength $frontier] > 0} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq $to_net} {
        set path {}
        while {$previous($net) ne ""} {
          lassign $previous($net) inst net
          set path [linsert $path 0 $inst]
        }
        return $path
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [is_pad $inst] || [$inst findITerm CLK] ne "NULL" ||
            [$inst findITerm GATE_N] ne "NULL" || [[$inst getMaster] getType] ne "CORE"} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
              ![info exists previous([$output getNet])]} {
            set previous([$output getNet]) [list $inst $net]
            lappend next [$output getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return {}
}

# inversions of a path whose side inputs hold their non-controlling values
proc path_inversions {path} {
  set count 0
  foreach inst $path {
    set master [master_of $inst]
    if {[regexp {^sg13g2_(inv|nand[234]|nor[234]|a21oi|a22oi|a221oi|o21ai)_} $master]} {
      incr count
    } elseif {![regexp {^sg13g2_(buf|dlygate4sd\d|and[234]|or[234]|mux2|a21o|o21a)_} $master]} {
      return {}
    }
  }
  return [expr {$count % 2}]
}

proc centre_um {inst} {
  global dbu
  set box [$inst getBBox]
  return [format "%.1f %.1f" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# walk every chain from its scan input pad
set rows {}
set lengths {}
set chained 0
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  set in_port [format $scan(in_port) $chain]
  set out_port [format $scan(out_port) $chain]
  set in_pad [pad_of $in_port]
  set out_pad [pad_of $out_port]
  if {$in_pad eq "" || $out_pad eq ""} {
    fail "chain $chain: no pad on $in_port or $out_port"
    continue
  }

  set current $in_pad
  set elements {}
  set seen {}
  set broken 0
  while {[info exists followers($current)]} {
    if {[llength $followers($current)] != 1} {
      fail "chain $chain: [plain [$current getName]] feeds the scan input of\
        [join [lmap inst $followers($current) {plain [$inst getName]}] {, }]"
      set broken 1
      break
    }
    set current [lindex $followers($current) 0]
    if {[dict exists $seen $current]} {
      fail "chain $chain loops at [plain [$current getName]]"
      set broken 1
      break
    }
    dict set seen $current 1
    lappend elements $current
  }
  if {$broken} {
    continue
  }
  if {[llength $elements] == 0 || $kind([lindex $elements 0]) ne "head"} {
    fail "chain $chain: $in_port does not start at a chain head"
    continue
  }

  # scan output
  set last [lindex $elements end]
  set path [output_path [[$last findITerm Q] getNet] [[$out_pad findITerm c2p] getNet]]
  if {[llength $path] == 0} {
    fail "chain $chain ends at [plain [$last getName]], which does not reach $out_port"
    continue
  }
  set output_inverted [path_inversions $path]
  if {$output_inverted eq ""} {
    fail "chain $chain: cannot tell the polarity of [join [lmap inst $path {master_of $inst}] { }] to $out_port"
    continue
  }

  # shift positions and clock segments
  set position 0
  set segment 0
  set polarity 0
  set previous_key {}
  set segments {}
  set lockups 0
  set flops 0
  foreach inst $elements {
    set polarity [expr {$polarity ^ $inversion($inst)}]
    set key "$clock($inst) $edge($inst)"
    if {$kind($inst) eq "lockup"} {
      incr lockups
      incr segment
      lappend segments [list lockup $clock($inst) $edge($inst) {} {}]
      lappend rows [list $chain {} lockup [plain [$inst getName]] [master_of $inst] $clock($inst) $edge($inst) $segment $polarity]
      set previous_key lockup
      continue
    }
    if {$key ne $previous_key} {
      if {$position > 0} {
        incr segment
      }
      lappend segments [list $kind($inst) $clock($inst) $edge($inst) $position $position]
      set previous_key $key
    } else {
      lset segments end 4 $position
    }
    if {$kind($inst) eq "flop"} {
      incr flops
    }
    lappend rows [list $chain $position $kind($inst) [plain [$inst getName]] [master_of $inst] $clock($inst) $edge($inst) $segment $polarity]
    incr position
  }
  incr chained $flops
  lappend lengths $flops
  set summary($chain) [list $in_port [$in_pad getName] [centre_um $in_pad] $out_port [$out_pad getName] \
    [centre_um $out_pad] $position $flops $lockups $segments [expr {$polarity ^ $output_inverted}] \
    [lmap inst $path {$inst getName}]]
  puts "chain $chain: $in_port to $out_port, $position shift cycles, $flops scan flops,\
    [expr {$lockups == 1 ? "1 lockup latch" : "$lockups lockup latches"}]"
}

# flops that are on no chain
set seen {}
foreach row $rows {
  dict set seen [lindex $row 3] 1
}
set unchained {}
foreach inst $scan_flops {
  if {![dict exists $seen [plain [$inst getName]]]} {
    lappend unchained $inst
  }
}
set lost [lmap inst $unchained {
  if {[regexp $scan(excluded_regexp) [$inst getName]]} {
    continue
  }
  set inst
}]
if {[llength $lost] > 0} {
  fail "[llength $lost] scan flops are on no chain, first\
    [join [lmap inst [lrange $lost 0 2] {format "%s (scan input from %s)" [plain [$inst getName]] $origin($inst)}] {, }]"
}

# registers that are no chain element must all be clocked by tck
set off_chain 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm GATE_N]
  }
  if {$pin eq "NULL" || [info exists kind($inst)] || [info exists unused_spare($inst)] || [regexp {^sg13g2_s?lgcp_} [master_of $inst]]} {
    continue
  }
  lassign [clock_of $pin] port inverted
  if {$port ne "tck"} {
    fail "register [plain [$inst getName]] on [expr {$port eq "" ? "no clock port" : $port}] is on no chain"
  }
  incr off_chain
}
puts "scan flops on chains: $chained, other registers, all on tck: $off_chain"
if {[llength $lengths] == $scan(chains)} {
  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  if {$spread > $scan(balance_flops)} {
    fail "chain lengths differ by $spread scan flops, more than $scan(balance_flops)"
  }
}

if {$failures > 0} {
  puts "chain map: $failures failures, nothing written"
  exit 1
}

# map
set database_hash [lindex [exec sha256sum $database] 0]
set source_line "generated by scripts/chain_map.tcl (make chain-map) from [file tail $database],\
  sha256 $database_hash"
set temporary $map_path.new
set file [open $temporary w]
puts $file "# scan chain map of the knifefish die, $source_line"
puts $file "chain,position,kind,instance,cell,clock,edge,segment,inverted"
foreach row $rows {
  puts $file [join $row ,]
}
close $file
file rename -force $temporary $map_path

# summary
proc segment_text {segment} {
  lassign $segment kind clock edge first last
  if {$kind eq "lockup"} {
    return "lockup ($clock $edge)"
  }
  if {$first == $last} {
    return "$first $clock $edge"
  }
  return "$first-$last $clock $edge"
}

set temporary $summary_path.new
set file [open $temporary w]
puts $file ".. $source_line"
puts $file ""
puts $file ".. list-table::"
puts $file "   :header-rows: 1"
puts $file ""
foreach heading {chain "scan in" "scan out" "shift cycles" "scan flops" "lockup latches" "positions and clocks"} {
  puts $file "   [expr {$heading eq "chain" ? "*" : " "}] - $heading"
}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  lassign $summary($chain) in_port in_pad in_place out_port out_pad out_place length flops lockups segments
  puts $file "   * - $chain"
  puts $file "     - $in_port, pad [plain $in_pad] at [join $in_place {, }] um"
  puts $file "     - $out_port, pad [plain $out_pad] at [join $out_place {, }] um"
  puts $file "     - $length"
  puts $file "     - $flops"
  puts $file "     - $lockups"
  puts $file "     - [join [lmap segment $segments {segment_text $segment}] {, }]"
}
close $file
file rename -force $temporary $summary_path

set inverted_chains {}
for {set chain 0} {$chain < $scan(chains)} {incr chain} {
  if {[lindex $summary($chain) 10]} {
    lappend inverted_chains $chain
  }
}
puts "chains inverting from scan input to scan output: [expr {[llength $inverted_chains] ? $inverted_chains : "none"}]"
puts "wrote $map_path and $summary_path"
