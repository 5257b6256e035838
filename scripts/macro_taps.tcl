source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  fail "no database given in DATABASE"
}
read_db $::env(DATABASE)
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]

# repeaters
# Buffers, inverters and delay cells are the cells with one signal input and one output. Any
# of them on a macro input net may come from repair, whatever its name.
set repeater_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential] || ![$master isCore]} {
      continue
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      switch [$mterm getIoType] {
        INPUT {incr inputs}
        OUTPUT {incr outputs}
      }
    }
    if {$inputs == 1 && $outputs == 1} {
      dict set repeater_masters [$master getName] 1
    }
  }
}

proc is_repeater {inst} {
  global repeater_masters
  return [dict exists $repeater_masters [[$inst getMaster] getName]]
}

proc driver_of {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  return [$driver getInst]
}

proc repeater_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# macros and their observation flops
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $floorplan(macro_master)} {
    lappend macros $inst
  }
}
if {[llength $macros] != 12} {
  fail "[llength $macros] instances of $floorplan(macro_master), expected 12"
}
set groups {A_DIN A_ADDR A_MEN A_WEN A_REN}
set pins {}
foreach mterm [[[lindex $macros 0] getMaster] getMTerms] {
  if {[regexp {^(A_DIN|A_ADDR)\[\d+\]$|^(A_MEN|A_WEN|A_REN)$} [$mterm getName]]} {
    lappend pins [$mterm getName]
  }
}
if {[llength $pins] != 76} {
  fail "[llength $pins] functional inputs on $floorplan(macro_master), expected 76"
}
set pins [lsort -dictionary $pins]

set total_pins 0
set total_nets 0
set findings {}
set report_rows {}
set banks {}
foreach macro $macros {
  set name [$macro getName]
  if {![regexp {^(.*\.)u_sram$} $name -> prefix] || ![regexp {gen_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    fail "[plain $name]: not a bank's u_sram"
  }
  dict set banks $bank [list $macro $prefix]
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7 8 9 10 11}} {
  fail "banks [lsort -integer [dict keys $banks]], expected 0 to 11"
}
foreach bank [lsort -integer [dict keys $banks]] {
  lassign [dict get $banks $bank] macro prefix

  # the bank's observation logic, from the flop data pins back to registers and other units
  set flops {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[string first $prefix $inst_name] == 0 && [string match *observe_register* $inst_name]
        && [[$inst getMaster] isSequential]} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != 8} {
    fail "bank $bank: [llength $flops] observation flops, expected 8"
  }
  set cone_nets {}
  set taps {}
  set queue {}
  foreach flop $flops {
    set data [$flop findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
      fail "bank $bank: [plain [$flop getName]] has no data input"
    }
    lappend queue [$data getNet]
  }
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $cone_nets $net]} {
      continue
    }
    dict set cone_nets $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMaster] isSequential] || ![[$driver getMaster] isCore]} {
      continue
    }
    set repeater [is_repeater $driver]
    if {!$repeater && [string first $prefix [$driver getName]] != 0} {
      continue
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend queue [$iterm getNet]
        if {!$repeater} {
          dict set taps [$iterm getNet] 1
        }
      }
    }
  }

  # each functional input against the observation logic
  foreach pin $pins {
    regexp {^A_[A-Z]+} $pin group
    set net [[$macro findITerm $pin] getNet]
    if {$net eq "NULL"} {
      fail "bank $bank $pin is not connected"
    }
    set path [list $net]
    set root $net
    while {1} {
      set driver [driver_of $root]
      if {$driver eq "NULL" || ![is_repeater $driver] || [repeater_input $driver] eq "NULL"} {
        break
      }
      set root [repeater_input $driver]
      lappend path $root
    }
    set root_driver [driver_of $root]
    set root_name [expr {$root_driver eq "NULL" ? "a port" : [plain [$root_driver getName]]}]

    # taps of this bank on the pin's buffer tree
    set tree_taps {}
    set tree [list $root]
    for {set i 0} {$i < [llength $tree]} {incr i} {
      set tree_net [lindex $tree $i]
      if {[dict exists $taps $tree_net]} {
        lappend tree_taps $tree_net
      }
      foreach iterm [$tree_net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [is_repeater $load]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend tree [$output getNet]
            }
          }
        }
      }
    }

    set unobserved {}
    foreach path_net $path {
      if {[dict exists $cone_nets $path_net]} {
        break
      }
      lappend unobserved $path_net
    }
    set depth [expr {[llength $path] - 1}]
    set tap_names [lmap tap $tree_taps {plain [$tap getName]}]
    set above [lmap tap $tree_taps {expr {[lsearch -exact $path $tap] > 0 ? $tap : [continue]}}]
    if {[dict exists $taps $net]} {
      set tap_place "pin net"
    } elseif {[llength $unobserved] == 0} {
      set tap_place "below the pin net"
    } elseif {[llength $above] > 0} {
      set tap_place "above the pin"
    } elseif {[llength $tree_taps] > 0} {
      set tap_place "other branch"
    } else {
      set tap_place "off the tree"
    }
    set segment_drivers [lmap segment $unobserved {expr {[driver_of $segment] eq "NULL" ? "port" : [plain [[driver_of $segment] getName]]}}]
    lappend report_rows [list $bank $pin [plain [$net getName]] $depth $root_name [join $tap_names " "] $tap_place \
      [join $segment_drivers " "]]
    if {[llength $unobserved] == 0} {
      continue
    }

    dict incr findings "$bank $group"
    incr total_pins
    incr total_nets [llength $unobserved]
    set behind [expr {[driver_of $net] eq "NULL" ? "a port" : [plain [[driver_of $net] getName]]}]
    if {[llength $tree_taps] == 0} {
      set where "no tap of the bank on its tree from $root_name"
    } else {
      set where "tap of the bank on [join $tap_names {, }]"
    }
    puts "FAIL bank $bank $pin: pin net [plain [$net getName]] driven by $behind, $where,\
      [llength $unobserved] of [llength $path] nets from $root_name unobserved"
  }
}

if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
  puts $report "bank,pin,pin_net,buffers_above_pin,root_driver,tap_nets,tap_place,unobserved_segment_drivers"
  foreach row $report_rows {
    puts $report [join $row ,]
  }
  close $report
}

puts [format "%-6s %6s %6s %6s %6s %6s" bank {*}$groups]
for {set bank 0} {$bank < 12} {incr bank} {
  set counts [lmap group $groups {expr {[dict exists $findings "$bank $group"] ? [dict get $findings "$bank $group"] : 0}}]
  puts [format "%-6s %6d %6d %6d %6d %6d" $bank {*}$counts]
}
puts "macro taps: $total_pins of [expr {12 * [llength $pins]}] functional macro inputs unobserved, $total_nets nets, on [plain $::env(DATABASE)]"
if {$total_pins > 0} {
  exit 1
}
