# Observation taps on the macro pin nets, for the stages that repair timing or slew

# move_macro_taps block
#   Repair buffers the macro input nets by position and can leave a bank's fold input on one
#   branch and its macro pin on another, where a stuck-at fault on the pin's branch reaches no
#   observation flop. Each such fold input moves behind a new buffer on the net of its bank's
#   own pin, or on a net below it where that net is at the fanout limit. The buffer sits beside
#   the net's driver, so that the wire to the fold does not load the macro pin. Buffers left
#   without loads are removed. Returns the nets whose connections changed, new nets aside.
proc move_macro_taps {block} {
  global floorplan place

  # buffers only, since a tap moved across an inverter would invert its fold bit
  set buffers {}
  foreach cell [get_lib_cells */*] {
    if {[get_property $cell is_buffer]} {
      dict set buffers [get_name $cell] 1
    }
  }
  if {[dict size $buffers] == 0} {
    error "no buffers in the Liberty libraries read"
  }

  set tap_master [[ord::get_db] findMaster $place(tap_buffer)]
  set touched {}
  set moved 0
  set count 0
  foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $floorplan(macro_master)} {
      continue
    }
    set prefix [string range [$macro getName] 0 end-[string length u_sram]]
    set pins {}
    foreach iterm [$macro getITerms] {
      if {[regexp {^A_(DIN|ADDR)\[\d+\]$|^A_(MEN|WEN|REN)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        dict set pins [$iterm getNet] $iterm
      }
    }

    # the fold: cells of the bank, and buffers, whose loads are all fold cells or flop data pins
    set fold {}
    set sinks {}
    foreach inst [$block getInsts] {
      if {[string first $prefix [$inst getName]] == 0 && [string match *observe_register* [$inst getName]]
          && [[$inst getMaster] isSequential]} {
        dict set sinks [$inst findITerm D] 1
      }
    }
    if {[dict size $sinks] == 0} {
      error "no observation flops under $prefix"
    }
    set candidates {}
    foreach sink [dict keys $sinks] {
      set driver [[$sink getNet] getFirstOutput]
      if {$driver ne "NULL"} {
        dict set candidates [$driver getInst] 1
      }
    }
    set changed 1
    while {$changed} {
      set changed 0
      foreach inst [dict keys $candidates] {
        set master [$inst getMaster]
        if {[dict exists $fold $inst] || [$master isSequential] || ![$master isCore]} {
          continue
        }
        if {[string first $prefix [$inst getName]] != 0 && ![dict exists $buffers [$master getName]]} {
          continue
        }
        set loads 0
        set foreign 0
        foreach output [$inst getITerms] {
          if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
          }
          foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            incr loads
            if {![dict exists $sinks $load] && ![dict exists $fold [$load getInst]]} {
              set foreign 1
            }
          }
        }
        if {$loads == 0 || $foreign} {
          continue
        }
        dict set fold $inst 1
        set changed 1
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
            dict set candidates [[[$input getNet] getFirstOutput] getInst] 1
          }
        }
      }
    }

    # fold inputs on functional nets, each against the bank's pin on the same buffer tree
    foreach inst [dict keys $fold] {
      foreach tap [$inst getITerms] {
        set net [$tap getNet]
        if {![$tap isInputSignal] || $net eq "NULL"} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [dict exists $fold [$driver getInst]]} {
          continue
        }
        set above [list $net]
        set root $net
        while {1} {
          set driver [$root getFirstOutput]
          if {$driver eq "NULL" || ![dict exists $buffers [[[$driver getInst] getMaster] getName]]} {
            break
          }
          set input [lindex [lmap iterm [[$driver getInst] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
          if {[$input getNet] eq "NULL"} {
            break
          }
          set root [$input getNet]
          lappend above $root
        }
        set tree [list $root]
        set found {}
        for {set i 0} {$i < [llength $tree]} {incr i} {
          set tree_net [lindex $tree $i]
          if {[dict exists $pins $tree_net]} {
            lappend found $tree_net
          }
          foreach load [$tree_net getITerms] {
            set load_inst [$load getInst]
            if {[$load isInputSignal] && ![dict exists $fold $load_inst]
                && [dict exists $buffers [[$load_inst getMaster] getName]]} {
              foreach output [$load_inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend tree [$output getNet]
                }
              }
            }
          }
        }
        if {[llength $found] != 1} {
          continue
        }
        set pin_net [lindex $found 0]
        if {[lsearch -exact $above $pin_net] >= 0} {
          continue
        }

        # the pin's net, or the nearest net below it with room for one more load
        lassign [$inst getLocation] tap_x tap_y
        set target NULL
        set best_distance {}
        set below [list $pin_net]
        for {set i 0} {$i < [llength $below]} {incr i} {
          set candidate [lindex $below $i]
          set loads [lmap load [$candidate getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
          if {[llength $loads] < $place(max_fanout)} {
            lassign [[[$candidate getFirstOutput] getInst] getLocation] x y
            set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
            if {$candidate eq $pin_net} {
              set target $candidate
              break
            }
            if {$best_distance eq "" || $distance < $best_distance} {
              set target $candidate
              set best_distance $distance
            }
          }
          foreach load $loads {
            set load_inst [$load getInst]
            if {![dict exists $fold $load_inst] && [dict exists $buffers [[$load_inst getMaster] getName]]} {
              foreach output [$load_inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                  lappend below [$output getNet]
                }
              }
            }
          }
        }
        if {$target eq "NULL"} {
          puts "macro taps: [[$tap getInst] getName]/[[$tap getMTerm] getName] stays on [$net getName], no net at or below [$pin_net getName] has room for a load"
          continue
        }
        set name macro_tap_$count
        while {[$block findInst $name] ne "NULL" || [$block findNet $name] ne "NULL"} {
          set name macro_tap_[incr count]
        }
        set buffer [odb::dbInst_create $block $tap_master $name]
        set branch [odb::dbNet_create $block $name]
        [$buffer findITerm A] connect $target
        [$buffer findITerm X] connect $branch
        $tap disconnect
        $tap connect $branch
        set driver [[$target getFirstOutput] getInst]
        $buffer setLocation {*}[$driver getLocation]
        $buffer setPlacementStatus PLACED
        if {[$driver getRegion] ne "NULL"} {
          [$driver getRegion] addInst $buffer
        }
        dict set touched $net 1
        dict set touched $target 1
        dict set fold $buffer 1
        incr moved
      }
    }
  }

  # buffers left without loads
  set removed 0
  set queue [dict keys $touched]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set inst [$driver getInst]
    if {![dict exists $buffers [[$inst getMaster] getName]]
        || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > 0} {
      continue
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}] 0]
    odb::dbInst_destroy $inst
    dict unset touched $net
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
      dict set touched $input 1
      lappend queue $input
    }
  }
  puts "macro taps: $moved fold inputs moved onto the nets of their macro pins, $removed buffers removed"
  return [dict keys $touched]
}
