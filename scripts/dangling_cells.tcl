source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

if {![info exists ::env(DATABASE)]} {
  fail "no database given in DATABASE"
}
set database $::env(DATABASE)
if {![file exists $database]} {
  fail "no database $database"
}
read_db $database
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}

# cells left aside
# The physical-only cells are those that the final netlist leaves out, with decaps, taps and
# antenna diodes. A spare is left aside while every input is tied, and checked once a change
# has wired it to logic.
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP PAD_SPACER PAD_AREAIO COVER COVER_BUMP}
set physical_names {sg13g2_fill_* sg13g2_decap_* sg13g2_Filler* sg13g2_Corner bondpad_* sg13g2_antenna*}
set tie_masters [list [lindex $kit(tie_high) 0] [lindex $kit(tie_low) 0] $spare(tie)]

proc physical_only {inst} {
  global physical_types physical_names
  set master [$inst getMaster]
  if {[$master getType] in $physical_types || [string match ENDCAP* [$master getType]]} {
    return 1
  }
  foreach pattern $physical_names {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc signal_pin {iterm} {
  return [expr {[[$iterm getMTerm] getSigType] in {SIGNAL CLOCK ANALOG RESET SCAN TIEOFF}}]
}

proc tied_spare {inst} {
  global tie_masters
  foreach iterm [$inst getITerms] {
    if {![signal_pin $iterm] || [$iterm getIoType] ne "INPUT" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other getIoType] in {OUTPUT INOUT} && [[[$other getInst] getMaster] getName] ni $tie_masters} {
        return 0
      }
    }
  }
  return 1
}

set checked {}
set spares 0
set ties 0
set physical 0
foreach inst [$block getInsts] {
  if {[physical_only $inst]} {
    incr physical
  } elseif {[[$inst getMaster] getName] in $tie_masters} {
    incr ties
  } elseif {[string match "$spare(prefix)_*" [$inst getName]] && [tied_spare $inst]} {
    incr spares
  } else {
    lappend checked $inst
  }
}
if {[llength $checked] == 0} {
  fail "no cells to check in $database"
}

# outputs and their loads
# A load is an input or inout pin of a cell that is not physical-only, or a top-level port.
set outputs {}
foreach inst $checked {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[signal_pin $iterm] && [$iterm getIoType] in {OUTPUT INOUT}} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] > 0} {
    dict set outputs $inst $pins
  }
}

set dead {}
proc loads {iterm} {
  global dead
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  set found [lmap bterm [$net getBTerms] {$bterm getName}]
  foreach other [$net getITerms] {
    set load [$other getInst]
    if {$other eq $iterm || [$other getIoType] ni {INPUT INOUT} || [physical_only $load] || [dict exists $dead $load]} {
      continue
    }
    lappend found "[$load getName]/[[$other getMTerm] getName]"
  }
  return $found
}

proc describe {iterm} {
  set pin [[$iterm getMTerm] getName]
  if {[$iterm getNet] eq "NULL"} {
    return "$pin unconnected"
  }
  return "$pin on [[$iterm getNet] getName]"
}

# cells that drive nothing
# A cell whose only loads are cells found here drives nothing either, so the search repeats
# until no more are found.
set round 0
while {1} {
  incr round
  set found {}
  dict for {inst pins} $outputs {
    if {[dict exists $dead $inst]} {
      continue
    }
    set used 0
    foreach iterm $pins {
      if {[llength [loads $iterm]] > 0} {
        set used 1
        break
      }
    }
    if {!$used} {
      lappend found $inst
    }
  }
  if {[llength $found] == 0} {
    break
  }
  foreach inst $found {
    dict set dead $inst $round
  }
}

dict for {inst round} $dead {
  set pins [lmap iterm [dict get $outputs $inst] {describe $iterm}]
  set line "DANGLING [$inst getName] [[$inst getMaster] getName]: [join $pins {, }]"
  if {$round > 1} {
    set feeds {}
    foreach iterm [dict get $outputs $inst] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      foreach other [[$iterm getNet] getITerms] {
        if {$other ne $iterm && [$other getIoType] in {INPUT INOUT} && [dict exists $dead [$other getInst]]} {
          lappend feeds [[$other getInst] getName]
        }
      }
    }
    append line " (drives only cells that drive nothing: [join [lsort -unique $feeds] {, }])"
  } else {
    append line " (no loads)"
  }
  puts $line
}

# outputs unused on cells that drive something
set partly 0
dict for {inst pins} $outputs {
  if {[dict exists $dead $inst] || [llength $pins] < 2} {
    continue
  }
  set unused [lmap iterm $pins {expr {[llength [loads $iterm]] == 0 ? [describe $iterm] : [continue]}}]
  if {[llength $unused] > 0} {
    puts "INFO partly unused [$inst getName] [[$inst getMaster] getName]: [join $unused {, }]"
    incr partly
  }
}

set count [dict size $dead]
puts "dangling cells: $count of [llength $checked] cells drive nothing, $partly with an output unused;\
  left aside $spares tied spares, $ties ties, $physical physical-only cells"
if {$count > 0} {
  puts "FAIL $count cells drive nothing"
  exit 1
}
puts "PASS no cell drives nothing"
