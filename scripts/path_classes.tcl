source flow/config.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc emit {line} {
  puts $line
  lappend ::lines $line
}

foreach name {DATABASE CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "no $name given"
  }
}
set database $::env(DATABASE)
if {![file exists $database]} {
  fail "no database $database"
}
set spef ""
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    fail "no parasitics $spef"
  }
}
# a run that stops leaves no report behind
set report ""
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report $::env(REPORT)
  file delete -force $report
}
set lines {}
set started [clock seconds]

# slow views
# Sign-off reads the standard cells from the OpenROAD platform's Liberty (revision 0.1.3), not
# from the PDK's (0.1.4), whose tables put the worst core_clk path about 0.25 ns later. The
# platform's view is read here too, so that the slacks are sign-off's.
set libraries {}
foreach library $kit(slow_libs) {
  if {[string match sg13g2_stdcell_* [file tail $library]]} {
    set library $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/[file tail $library]
  }
  if {![file exists $library] || [catch {read_liberty $library} message]} {
    fail "cannot read Liberty $library"
  }
  lappend libraries $library
}
if {[catch {read_db $database} message]} {
  fail "cannot read $database: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "no design in $database"
}

# one scene per mode
set modes {func capture bist}
foreach mode $modes {
  if {[catch {read_sdc -mode $mode flow/sdc/$mode.sdc} message]} {
    fail "cannot read flow/sdc/$mode.sdc: $message"
  }
  set_mode $mode
  set_propagated_clock [all_clocks]
}
# The scenes are defined after every mode has its constraints: a scene defined between two
# read_sdc calls found no path in the last mode.
foreach mode $modes {
  define_scene $mode -mode $mode -liberty $libraries
}
# pin arrivals and register lists are read in func
set_mode func
sta::set_cmd_scene [sta::find_scene func]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics and wire lengths
if {$spef ne ""} {
  if {[catch {read_spef $spef} message]} {
    fail "cannot read $spef: $message"
  }
  set parasitics "extracted, $spef"
} else {
  source flow/layers.tcl
  if {![grt::have_routes]} {
    fail "$database holds no global route, and no SPEF is given"
  }
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
}
if {[grt::have_detailed_route $block]} {
  set length_kind detailed
} elseif {[grt::have_routes]} {
  set length_kind global
} else {
  set length_kind hpwl
}
set microns [$block getDbUnitsPerMicron]

# length of the net on a driver pin, its half perimeter where it has no route
proc net_length {pin} {
  global length_kind microns hpwl_nets
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  # a port's net is found through its terminal, where the crash in the length report came from
  if {$net eq "NULL"} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $pin]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      fail "no net on [get_full_name $pin]"
    }
    set net [$bterm getNet]
  }
  if {$length_kind ne "hpwl"} {
    utl::redirectStringBegin
    grt::report_net_wire_length $net [expr {$length_kind eq "global"}] [expr {$length_kind eq "detailed"}] 0 ""
    set text [utl::redirectStringEnd]
    if {[regexp {wire length: ([0-9.]+) ?um} $text -> length]} {
      return $length
    }
  }
  incr hpwl_nets
  set box [$net getTermBBox]
  return [expr {double([$box dx] + [$box dy]) / $microns}]
}

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  if {[regexp {^u_core\.(?:u_)?([^.\[]+)} [get_full_name [$pin instance]] -> unit]} {
    return $unit
  }
  return top
}

# depth, wire and clock split of one path end
# Levels count the clock cells after the pad (buffers, inverters and gates), level 0 being
# the pad's output. The core_clk tree has no inverter, so rising arrivals stand at every level.
proc path_detail {end} {
  set points [get_property $end points]
  set start [get_property [lindex $points 0] pin]
  set drivers 0
  set wire 0.0
  foreach point $points {
    set pin [get_property $point pin]
    set direction [sta::pin_direction $pin]
    if {[$pin is_top_level_port] ? $direction eq "input" : $direction eq "output"} {
      incr drivers
      set wire [expr {$wire + [net_length $pin]}]
    }
  }

  set path_pins [lreverse [[$end path] pins]]
  set start_index [lsearch -exact [lmap pin $path_pins {get_full_name $pin}] [get_full_name $start]]
  set launch [lrange $path_pins 0 [expr {$start_index - 1}]]
  set capture {}
  if {[$end target_clk_path] ne "NULL"} {
    set capture [lreverse [[$end target_clk_path] pins]]
  }
  set common ""
  set level -1
  foreach launch_pin $launch capture_pin $capture {
    if {$launch_pin eq "" || $capture_pin eq "" || [get_full_name $launch_pin] ne [get_full_name $capture_pin]} {
      break
    }
    set common $launch_pin
    if {[$common is_top_level_port] || [sta::pin_direction $common] ne "output"} {
      continue
    }
    set cell [get_property [$common instance] ref_name]
    if {[string match sg13g2_inv* $cell]} {
      fail "inverter [get_full_name [$common instance]] on a core_clk path"
    }
    if {[string match sg13g2_IOPad* $cell]} {
      set level 0
    } else {
      incr level
    }
  }

  dict set detail slack [get_property $end slack]
  dict set detail start [get_full_name $start]
  dict set detail end [get_full_name [get_property [lindex $points end] pin]]
  dict set detail depth [expr {$drivers - 1}]
  dict set detail wire $wire
  dict set detail level $level
  dict set detail common [expr {$common eq "" ? "-" : [get_full_name $common]}]
  dict set detail common_insertion -
  if {$common ne ""} {
    dict set detail common_insertion [format %.3f [get_property $common arrival_max_rise]]
  }
  dict set detail launch_insertion -
  if {[llength $launch] > 0} {
    dict set detail launch_insertion [format %.3f [get_property [lindex $launch end] arrival_max_rise]]
  }
  dict set detail capture_insertion -
  if {[llength $capture] > 0} {
    dict set detail capture_insertion [format %.3f [get_property [lindex $capture end] arrival_min_rise]]
  }
  return $detail
}

# worst core_clk path of a selection over the modes
# Path ends live only until the next search, so the worst mode's path is found again and
# read at once.
proc worst_path {modes selection} {
  set worst {}
  foreach pass {slack detail} {
    foreach mode [expr {$pass eq "slack" ? $modes : [lindex $worst 0]}] {
      foreach end [find_timing_paths -path_delay max -scenes $mode -group_path_count 1 \
                     -endpoint_path_count 1 {*}$selection] {
        if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne "core_clk"} {
          continue
        }
        set slack [get_property $end slack]
        if {$pass eq "slack" && ($worst eq "" || $slack < [lindex $worst 1])} {
          set worst [list $mode $slack]
        } elseif {$pass eq "detail" && $slack == [lindex $worst 1]} {
          return [dict replace [path_detail $end] mode $mode]
        }
      }
    }
    if {$worst eq ""} {
      return {}
    }
  }
  fail "the worst path of $selection was not found again"
}

# core_clk endpoints below the margin, each at its worst mode
set margin 0.3
set near_limit 200
set hpwl_nets 0
set endpoints {}
set mode_lines {}
foreach mode $modes {
  set failing 0
  set total 0.0
  foreach end [find_timing_paths -path_delay max -scenes $mode -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    if {[$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne "core_clk"} {
      continue
    }
    set slack [get_property $end slack]
    set finish [get_full_name [$end pin]]
    if {$slack < 0.0} {
      incr failing
      set total [expr {$total + $slack}]
    }
    if {![dict exists $endpoints $finish] || $slack < [lindex [dict get $endpoints $finish] 0]} {
      set start [get_property $end startpoint]
      dict set endpoints $finish [list $slack $mode [unit_of $start] [unit_of [$end pin]]]
    }
  }
  set worst [worst_path $mode {}]
  if {$worst eq ""} {
    fail "no core_clk path in $mode"
  }
  lappend mode_lines [format "MODE %s failing %d wns %.3f tns %.3f worst %s %s" $mode $failing \
    [dict get $worst slack] $total [dict get $worst start] [dict get $worst end]]
}

# classes by start and end unit
set ranked [lsort -real -index 1 [lmap {finish info} $endpoints {list $finish {*}$info}]]
set near_count 0
set classes {}
foreach row $ranked {
  lassign $row finish slack mode start_unit end_unit
  if {$slack >= 0.0 && [incr near_count] > $near_limit} {
    break
  }
  set key [list $start_unit $end_unit]
  set class [dict create failing 0 near 0 tns 0.0 wns $slack worst $finish]
  if {[dict exists $classes $key]} {
    set class [dict get $classes $key]
  }
  if {$slack < 0.0} {
    dict incr class failing
    dict set class tns [expr {[dict get $class tns] + $slack}]
  } else {
    dict incr class near
  }
  dict set classes $key $class
}

emit "path classes of core_clk at slow 1.08 V 125 C, core period $::env(CORE_PERIOD) ns, 5% OCV"
emit "database $database"
emit "parasitics $parasitics, wire lengths from the [dict get {detailed {detailed route} global {global route} hpwl {net half perimeters}} $length_kind]"
emit ""
foreach line $mode_lines {
  emit $line
}
emit ""

set class_lines {}
set table {}
set worst_table {}
dict for {key class} $classes {
  lassign $key start_unit end_unit
  set detail [worst_path $modes [list -to [get_pins [dict get $class worst]]]]
  if {$detail eq ""} {
    fail "the worst endpoint of $start_unit to $end_unit has no core_clk path"
  }
  lappend class_lines [format "CLASS %s %s count %d wns %.3f tns %.3f depth %d wire_um %.0f split_level %d" \
    $start_unit $end_unit [dict get $class failing] [dict get $class wns] [dict get $class tns] \
    [dict get $detail depth] [dict get $detail wire] [dict get $detail level]]
  lappend table [format "%-18s %-18s %7d %5d %8.3f %9.3f %6d %8.0f %6d" $start_unit $end_unit \
    [dict get $class failing] [dict get $class near] [dict get $class wns] [dict get $class tns] \
    [dict get $detail depth] [dict get $detail wire] [dict get $detail level]]
  lappend worst_table [list $start_unit $end_unit $detail]
}
foreach line $class_lines {
  emit $line
}
emit ""
emit [format "%-18s %-18s %7s %5s %8s %9s %6s %8s %6s" start end failing near wns tns depth wire_um split]
foreach line $table {
  emit $line
}
set failing_total [tcl::mathop::+ 0 {*}[lmap {key class} $classes {dict get $class failing}]]
set near_total [tcl::mathop::+ 0 {*}[lmap {key class} $classes {dict get $class near}]]
emit [format "%d classes, %d failing endpoints and %d near failing (slack below %.1f ns)" \
  [dict size $classes] $failing_total $near_total $margin]
emit "depth counts the cells between the two registers, buffers included; split is the clock"
emit "tree level (cells after the pad) at which the launch and capture clock paths part"
emit ""

emit "worst path of each class, insertion at the common point (late) and at each end (late launch, early capture)"
emit [format "%-18s %-18s %-8s %8s %7s %7s %7s  %s" start end mode slack common launch capture "path / common point"]
foreach row $worst_table {
  lassign $row start_unit end_unit detail
  emit [format "%-18s %-18s %-8s %8.3f %7s %7s %7s  %s -> %s" $start_unit $end_unit [dict get $detail mode] \
    [dict get $detail slack] [dict get $detail common_insertion] [dict get $detail launch_insertion] \
    [dict get $detail capture_insertion] \
    [dict get $detail start] [dict get $detail end]]
  emit [format "%72s  at %s" "" [dict get $detail common]]
}
emit ""

# bank grant and read capture paths
set macros {}
foreach cell [get_cells -filter "ref_name == $floorplan(macro_master)" *] {
  set name [get_full_name $cell]
  if {![regexp {gen_bank\[(\d+)\]} $name -> bank]} {
    fail "macro $name is in no bank"
  }
  lappend macros [list $bank $name]
}
if {[llength $macros] == 0} {
  fail "no $floorplan(macro_master) in $database"
}
emit "bank paths: grant from a register to A_MEN in func and read from A_DOUT, clock insertion late at launch and early at capture"
emit [format "%4s %-7s %8s %7s %7s  %-46s | %-7s %8s %7s %7s  %s" bank mode grant launch A_CLK start \
  mode read A_CLK capture end]
set grant_lines {}
foreach macro [lsort -integer -index 0 $macros] {
  lassign $macro bank name
  # The grant is judged in func from the row-age registers. In capture mode rst_n reaches
  # A_MEN from its port and was the worst path of six banks, which hid their grant.
  set grant [worst_path {func} [list -from [all_registers -edge_triggered] -to [get_pins $name/A_MEN]]]
  set read [worst_path $modes [list -from [get_pins $name/A_CLK]]]
  if {$grant eq "" || $read eq ""} {
    fail "bank $bank: no core_clk path to A_MEN or from A_DOUT"
  }
  emit [format "%4d %-7s %8.3f %7s %7s  %-46s | %-7s %8.3f %7s %7s  %s" $bank \
    [dict get $grant mode] [dict get $grant slack] [dict get $grant launch_insertion] \
    [dict get $grant capture_insertion] [dict get $grant start] [dict get $read mode] \
    [dict get $read slack] [dict get $read launch_insertion] [dict get $read capture_insertion] \
    [dict get $read end]]
  lappend grant_lines [format "BANK %d grant %.3f read %.3f" $bank [dict get $grant slack] [dict get $read slack]]
}
foreach line $grant_lines {
  emit $line
}
emit ""

# clock tree levels from the core_clk pad
set levels {}
set queue [list [list [[$block findBTerm core_clk] getNet] 0]]
while {[llength $queue] > 0} {
  set queue [lassign $queue item]
  lassign $item net level
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output ""
    if {[string match COVER* [$master getType]]} {
      continue
    } elseif {[$master isPad]} {
      set output [$inst findITerm p2c]
      set next_level $level
    } elseif {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      set next_level [expr {$level + 1}]
    } elseif {[regexp {lgcp} [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set output [$inst findITerm GCLK]
      set next_level [expr {$level + 1}]
    } else {
      dict set levels $iterm $level
    }
    if {$output ne "" && [$output getNet] ne "NULL"} {
      lappend queue [list [$output getNet] $next_level]
    }
  }
}

# insertion delay to the core_clk sinks
set insertions {}
set by_level {}
set unwalked 0
set macro_sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || [string match -nocase *inf* $arrival]} {
    continue
  }
  lappend insertions $arrival
  if {[get_property [$pin instance] ref_name] eq $floorplan(macro_master)} {
    incr macro_sinks
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[dict exists $levels $iterm]} {
    dict incr by_level [dict get $levels $iterm]
  } else {
    incr unwalked
  }
}
if {[llength $insertions] == 0} {
  fail "no core_clk sink with an arrival"
}
set insertions [lsort -real $insertions]
set mean [expr {[tcl::mathop::+ {*}$insertions] / [llength $insertions]}]
set tree_levels [lsort -integer [dict keys $by_level]]
emit [format "CLOCK core_clk sinks %d insertion_min %.3f insertion_mean %.3f insertion_max %.3f levels %d to %d" \
  [llength $insertions] [lindex $insertions 0] $mean [lindex $insertions end] \
  [lindex $tree_levels 0] [lindex $tree_levels end]]
emit [format "core_clk sinks %d (%d macros), late insertion %.3f / %.3f / %.3f ns (min / mean / max), skew %.3f ns" \
  [llength $insertions] $macro_sinks [lindex $insertions 0] $mean [lindex $insertions end] \
  [expr {[lindex $insertions end] - [lindex $insertions 0]}]]
emit "sinks by tree level (clock cells after the pad, gates included)"
foreach level $tree_levels {
  emit [format "  level %2d  sinks %5d" $level [dict get $by_level $level]]
}
if {$unwalked > 0} {
  emit "  $unwalked sinks lie behind a cell that the level walk does not pass"
}
emit ""
emit "$hpwl_nets nets on the listed paths without a route, counted at their half perimeter"
emit "run time [expr {[clock seconds] - $started}] s"
if {$report ne ""} {
  if {[catch {open $report w} channel]} {
    fail "cannot write $report: $channel"
  }
  puts $channel [join $lines \n]
  close $channel
}
