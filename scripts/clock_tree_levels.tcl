# usage: DATABASE=... [CASE=...] openroad -exit -no_init scripts/clock_tree_levels.tcl
source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc ideal_buffers {sinks fanout} {
  set buffers 0
  while {$sinks > $fanout} {
    set sinks [expr {($sinks + $fanout - 1) / $fanout}]
    incr buffers $sinks
  }
  return $buffers
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
  fail "no database given in DATABASE"
}
read_db $::env(DATABASE)
foreach lib $kit(typ_libs) {
  read_liberty $lib
}
read_sdc flow/sdc/func.sdc
if {[info exists ::env(CASE)]} {
  source $::env(CASE)
}
set block [ord::get_db_block]

# walk each clock from its port
# A clock gate counts as a level of its own and starts a branch named after it. Every other
# input pin on a clock net is a sink: flop and latch clocks, SRAM clocks, mux selects.
set clocks {}
set buffers {}
set sinks {}
set branch_sinks {}
set branch_clock {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    continue
  }
  set name [get_name $clock]
  lappend clocks $name
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  set queue [list [list [[$block findBTerm $port] getNet] 0 "$name free"]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net level branch
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match COVER* [[$inst getMaster] getType]]} {
        continue
      }
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      set output ""
      if {[string match sg13g2_IOPad* $master]} {
        set output [$inst findITerm p2c]
        set next_level $level
        set next_branch $branch
      } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
        set next_level [expr {$level + 1}]
        set next_branch $branch
        set loads [llength [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}]]
        dict set buffers [$inst getName] [list $name [expr {$level + 1}] $branch $master $loads]
      } else {
        if {[$inst isBlock]} {
          set kind sram
        } elseif {[regexp {lgcp} $master] && $pin eq "CLK"} {
          set kind gate
          set output [$inst findITerm GCLK]
          set next_level [expr {$level + 1}]
          set next_branch [$inst getName]
        } elseif {$pin in {CLK GATE GATE_N}} {
          set kind flop
        } else {
          set kind other
        }
        dict incr sinks $name,$level
        dict incr branch_sinks $branch,$kind
        dict set branch_clock $branch $name
      }
      if {$output ne "" && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] $next_level $next_branch]
      }
    }
  }
  if {![dict exists $branch_clock "$name free"]} {
    fail "$name: no sinks found from port $port"
  }
}

# every buffer and inverter on a clock net in the design
# The link output pad drivers sit behind the output muxes, whose select is link_clk, so their
# nets are marked as clock nets once the design is routed. They drive pads, not a tree.
set design_count 0
set pad_drivers 0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_nets [lmap iterm [$inst getITerms] {expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? 1 : [continue]}}]
  if {[llength $clock_nets] == 0} {
    continue
  }
  set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
  set loads [lmap term [[$output getNet] getITerms] {expr {[$term isInputSignal] ? [[[$term getInst] getMaster] getName] : [continue]}}]
  if {[llength $loads] > 0 && [llength [lsearch -all -inline -not -glob $loads sg13g2_IOPad*]] == 0} {
    incr pad_drivers
    continue
  }
  incr design_count
}

set by_level {}
set by_branch {}
set by_master {}
set few_loads {}
dict for {inst info} $buffers {
  lassign $info clock level branch master loads
  dict incr by_level $clock,$level
  dict incr by_level total,$level
  dict incr by_branch $branch
  dict incr by_master $master
  if {$loads <= 1} {
    dict incr few_loads $clock,$loads
    dict incr few_loads total,$loads
  }
}

# buffers by level
puts [format "%-9s %5s %8s %8s" clock level buffers sinks]
set levels [lsort -integer -unique [lmap key [dict keys $by_level] {lindex [split $key ,] 1}]]
foreach clock [concat $clocks total] {
  foreach level [concat 0 $levels] {
    set count [expr {[dict exists $by_level $clock,$level] ? [dict get $by_level $clock,$level] : 0}]
    if {$clock eq "total"} {
      set driven [tcl::mathop::+ 0 {*}[lmap c $clocks {expr {[dict exists $sinks $c,$level] ? [dict get $sinks $c,$level] : 0}}]]
    } else {
      set driven [expr {[dict exists $sinks $clock,$level] ? [dict get $sinks $clock,$level] : 0}]
    }
    if {$count > 0 || $driven > 0} {
      puts [format "%-9s %5d %8d %8d" $clock $level $count $driven]
    }
  }
}

# buffers by branch
puts ""
puts [format "%-60s %-8s %6s %5s %5s %5s %8s %6s" branch clock flops srams gates other buffers ideal]
set level_sum [tcl::mathop::+ 0 {*}[lmap {key count} $by_level {expr {[string match total,* $key] ? $count : [continue]}}]]
set branch_sum 0
set ideal_sum 0
foreach branch [lsort -dictionary [dict keys $branch_clock]] {
  set counts {}
  foreach kind {flop sram gate other} {
    lappend counts [expr {[dict exists $branch_sinks $branch,$kind] ? [dict get $branch_sinks $branch,$kind] : 0}]
  }
  set count [expr {[dict exists $by_branch $branch] ? [dict get $by_branch $branch] : 0}]
  set ideal [ideal_buffers [tcl::mathop::+ {*}$counts] $cts(max_fanout)]
  incr branch_sum $count
  incr ideal_sum $ideal
  puts [format "%-60s %-8s %6d %5d %5d %5d %8d %6d" $branch [dict get $branch_clock $branch] {*}$counts $count $ideal]
}

# single loads and masters
puts ""
foreach clock [concat $clocks total] {
  foreach loads {1 0} {
    set count [expr {[dict exists $few_loads $clock,$loads] ? [dict get $few_loads $clock,$loads] : 0}]
    puts [format "buffers with %d loads %-9s %5d" $loads $clock $count]
  }
}
dict for {master count} $by_master {
  puts [format "master %-16s %5d" $master $count]
}

puts ""
puts "total: [dict size $buffers] clock buffers and inverters walked, $level_sum by level, $branch_sum by branch,\
  $design_count on clock nets in the design and $pad_drivers pad drivers aside; [dict size $branch_clock] branches, ideal $ideal_sum"
if {$level_sum != $design_count || $branch_sum != $design_count} {
  fail "clock buffers walked ($level_sum by level, $branch_sum by branch) differ from the $design_count in the design"
}
