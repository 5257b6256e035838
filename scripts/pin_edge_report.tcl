# usage: DATABASE=... openroad -exit -no_init scripts/pin_edge_report.tcl
# Distances that the floorplan sets by construction: each bank's read data capture registers
# from their A_DOUT pins, and each forwarded output's stage from its pad.
source flow/config.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc distance {a b} {
  global dbu
  lassign $a ax ay
  lassign $b bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / double($dbu)}]
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# read data capture
puts [format "%-6s %6s %10s %10s" bank pins mean_um max_um]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macro_master)} {
    regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank
    lappend macros [list $bank $inst]
  }
}
if {[llength $macros] != 12} {
  error "expected 12 macros, found [llength $macros]"
}
foreach item [lsort -integer -index 0 $macros] {
  lassign $item bank inst
  set distances {}
  foreach iterm [$inst getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # through repair buffers to the first register
    set net [$iterm getNet]
    set found {}
    for {set hops 0} {$hops < 4 && $found eq ""} {incr hops} {
      set next {}
      foreach load [$net getITerms] {
        if {[$load getInst] eq $inst || ![$load isInputSignal]} {
          continue
        }
        if {[[[$load getInst] getMaster] isSequential]} {
          set found $load
        } elseif {[string match sg13g2_buf_* [[[$load getInst] getMaster] getName]]} {
          set next [[[$load getInst] findITerm X] getNet]
        }
      }
      if {$next eq ""} {
        break
      }
      set net $next
    }
    if {$found eq ""} {
      error "bank $bank [[$iterm getMTerm] getName]: no capture register"
    }
    lappend distances [distance [centre [$iterm getBBox]] [centre [$found getBBox]]]
  }
  puts [format "%-6d %6d %10.1f %10.1f" $bank [llength $distances] \
    [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [tcl::mathfunc::max {*}$distances]]
}

# forwarded outputs: pad pin to its driver and to the farthest cell of the stage
puts ""
puts [format "%-18s %-16s %10s %10s" port driver driver_um stage_um]
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![string match link_out* $bterm]} {
    continue
  }
  foreach iterm [[[$block findBTerm $bterm] getNet] getITerms] {
    set pad [$iterm getInst]
  }
  set pad_pin [$pad findITerm c2p]
  set driver [[[$pad_pin getNet] getFirstOutput] getInst]
  set farthest 0.0
  set queue [list $driver]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue cell]
    if {[lsearch -exact $seen $cell] >= 0 || [llength $seen] > 16} {
      continue
    }
    lappend seen $cell
    set farthest [expr {max($farthest, [distance [centre [$pad_pin getBBox]] [centre [$cell getBBox]]])}]
    if {[[$cell getMaster] isSequential]} {
      continue
    }
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] eq "SIGNAL"} {
        set source [[$input getNet] getFirstOutput]
        if {$source ne "NULL" && [llength [[$input getNet] getITerms]] <= 3} {
          lappend queue [$source getInst]
        }
      }
    }
  }
  puts [format "%-18s %-16s %10.1f %10.1f" $bterm [[$driver getMaster] getName] \
    [distance [centre [$pad_pin getBBox]] [centre [$driver getBBox]]] $farthest]
}
