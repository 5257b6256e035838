source flow/config.tcl
file mkdir $build/reports

read_lef $kit(tech_lef)
foreach lef $kit(lefs) {
  read_lef $lef
}
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
read_verilog $build/1_synth.v
link_design $design

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# scan flops first: scan_replace crashes on this kit once supply pins are connected
set_dft_config -max_chains $scan(chains) -clock_mixing clock_mix
set excluded {}
foreach inst [$block getInsts] {
  if {[regexp $scan(excluded_regexp) [$inst getName]] && [[$inst getMaster] isSequential]} {
    lappend excluded $inst
    $inst setDoNotTouch 1
  }
}
scan_replace
foreach inst $excluded {
  $inst setDoNotTouch 0
}

# cell and macro area after scan replacement
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $floorplan(macro_master)} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 12} {
  error "expected 12 instances of $floorplan(macro_master), found [llength $macros]"
}
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# frozen outline
source flow/outline.tcl
lassign $outline(die_um) die_width die_height
lassign $outline(core_um) core_x core_y core_right core_top
set core_width [expr {$core_right - $core_x}]
set core_height [expr {$core_top - $core_y}]
set ring_depth [expr {$floorplan(sealring_um) + $floorplan(bondpad_um) + $floorplan(pad_height_um)}]
set cell_growth [expr {$floorplan(cell_growth) * $floorplan(route_growth)}]
set site {}
foreach library [[ord::get_db] getLibs] {
  if {[set found [$library findSite $kit(site)]] ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
initialize_floorplan -site $kit(site) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

# tracks on the cells' own grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# supply nets
foreach {net pattern type} {
  VDD {^vdd$} -power VSS {^vss$} -ground IOVDD {^iovdd$} -power IOVSS {^iovss$} -ground
  VDD {^VDD$} -power VSS {^VSS$} -ground VDD {^VDD!$} -power VDD {^VDDARRAY!$} -power
  VSS {^VSS!$} -ground
} {
  add_global_connection -net $net -pin_pattern $pattern $type
}
global_connect

# pad ring
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site sg13g2_cornerSite -offset [expr {$floorplan(sealring_um) + $floorplan(bondpad_um)}]

# pads at their frozen locations
set pad_report {}
set placed {}
foreach {side row} {south IO_SOUTH north IO_NORTH west IO_WEST} {
  foreach {name location} $outline(${side}_pads) {
    set pad [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$pad eq "NULL"} {
      error "frozen outline names $name, which the netlist does not have"
    }
    place_pad -row $row -location $location [$pad getName]
    dict set placed [$pad getName] 1
    lappend pad_report [format "%-6s %-32s %6d" $side $name $location]
  }
}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && ![dict exists $placed [$inst getName]]} {
    error "pad [$inst getName] has no place in the frozen outline"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
  place_io_fill -row $row {*}$floorplan(io_fillers)
}
connect_by_abutment
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$floorplan(bondpad_um)}]] \
  [get_cells -filter {ref_name =~ sg13g2_IOPad*} *]

# port terminals on Metal5
# The bond pads take each port's terminal on their TopMetal2 shape, where signal nets may
# not go. It moves to the same bond pad's Metal5 shape, which the pad joins to its stack.
set terminal_layer [[ord::get_db_tech] findLayer $floorplan(terminal_layer)]
foreach bterm [$block getBTerms] {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
  }
  foreach box $boxes {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $terminal_layer {*}$box
    $bpin setPlacementStatus FIRM
  }
}
remove_io_rows

# macros
# Ring 1 (banks 6 to 11) sits on the north edge in R0 and ring 0 on the south edge in MX,
# so that the pin edge of every macro faces the channel.
set core_left $core_x
set centre [expr {($core_left + $core_right) / 2.0}]
set macro_report {}
foreach inst $macros {
  if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "macro [$inst getName] has no bank index"
  }
  set ring [expr {$bank / 6}]
  set slot [expr {$bank % 6}]
  if {$slot < 3} {
    set x [expr {$centre - $floorplan(centre_gap_um) / 2.0 - (3 - $slot) * $macro_width - (2 - $slot) * $floorplan(macro_gap_um)}]
  } else {
    set x [expr {$centre + $floorplan(centre_gap_um) / 2.0 + ($slot - 3) * ($macro_width + $floorplan(macro_gap_um))}]
  }
  if {$slot < 3} {
    set x [expr {floor($x / $site_width) * $site_width}]
  } else {
    set x [expr {ceil($x / $site_width) * $site_width}]
  }
  if {$ring == 0} {
    set y $core_y
    set orientation MX
  } else {
    set y [expr {$core_top - $macro_height}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend macro_report [format "%-4d %-36s %9.2f %9.2f %s" $bank [$inst getName] $x $y $orientation]
}

# keep-outs around the macros
cut_rows -halo_width_x $floorplan(macro_halo_um) -halo_width_y $floorplan(macro_halo_um)
foreach inst $macros {
  set box [$inst getBBox]
  set halo [expr {round($floorplan(macro_halo_um) * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$box xMin] - $halo, round($core_left * $dbu))}] \
    [expr {max([$box yMin] - $halo, round($core_y * $dbu))}] \
    [expr {min([$box xMax] + $halo, round($core_right * $dbu))}] \
    [expr {min([$box yMax] + $halo, round($core_top * $dbu))}]]
}

# nearest free site run of a given width in a row, between low and high
proc nearest_free {intervals wanted width low high step} {
  set candidates [list $wanted]
  foreach interval $intervals {
    lappend candidates [lindex $interval 1] [expr {[lindex $interval 0] - $width}]
  }
  set best ""
  foreach x $candidates {
    set x [expr {$x < $wanted ? ($x + $step - 1) / $step * $step : $x / $step * $step}]
    if {$x < $low || $x + $width > $high} {
      continue
    }
    set free 1
    foreach interval $intervals {
      if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq "" || abs($x - $wanted) < abs($best - $wanted))} {
      set best $x
    }
  }
  return $best
}

# bank registers at the pin edge
# The registers that drive a macro pin or capture its read data are placed in the first rows
# beyond the keep-out, each near its pin and fixed against the placer, because the read
# data leaves only about a nanosecond for wire and setup.
set site_dbu [$site getWidth]
foreach inst $macros {
  set box [$inst getBBox]
  set south [expr {[$inst getOrient] eq "MX"}]
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  set registers {}
  set capture_registers {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![[$cell getMaster] isSequential] || [string first $prefix [$cell getName]] != 0} {
        continue
      }
      if {![dict exists $registers $cell]} {
        dict set registers $cell $pin_x
      }
      if {[string match A_DOUT* [[$iterm getMTerm] getName]]} {
        dict set registers $cell $pin_x
        lappend capture_registers $cell
      }
    }
  }

  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] > [$box xMin] || [$row_box xMax] < [$box xMax]} {
      continue
    }
    if {$south && [$row_box yMin] >= [$box yMax] + $halo} {
      lappend rows [list $row [expr {[$row_box yMin] - [$box yMax]}]]
    } elseif {!$south && [$row_box yMax] <= [$box yMin] - $halo} {
      lappend rows [list $row [expr {[$box yMin] - [$row_box yMax]}]]
    }
  }
  set rows [lmap item [lsort -integer -index 1 $rows] {lindex $item 0}]

  # each register takes the free place nearest its pin in the first few rows, read data
  # capture first, since its path is the tightest
  set occupied [lrepeat $floorplan(register_rows) {}]
  set ordered {}
  foreach {cell pin_x} [lsort -integer -stride 2 -index 1 $registers] {
    set capture [expr {[lsearch -exact $capture_registers $cell] >= 0}]
    lappend ordered [list [expr {!$capture}] $cell $pin_x]
  }
  set used 0
  set drift 0
  foreach item [lsort -integer -index 0 $ordered] {
    lassign $item rank cell pin_x
    set width [[$cell getMaster] getWidth]
    set wanted [expr {($pin_x - $width / 2) / $site_dbu * $site_dbu}]
    set best -1
    for {set index 0} {$index < $floorplan(register_rows)} {incr index} {
      set x [nearest_free [lindex $occupied $index] $wanted $width [$box xMin] [$box xMax] $site_dbu]
      if {$x ne "" && ($best < 0 || abs($x - $wanted) < abs($best_x - $wanted))} {
        set best $index
        set best_x $x
      }
    }
    if {$best < 0} {
      error "[$inst getName]: no room for [$cell getName] in $floorplan(register_rows) rows at the pin edge"
    }
    set row [lindex $rows $best]
    $cell setOrient [$row getOrient]
    $cell setLocation $best_x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    lset occupied $best [lsort -integer -index 0 [concat [lindex $occupied $best] [list [list $best_x [expr {$best_x + $width}]]]]]
    set used [expr {max($used, $best + 1)}]
    if {!$rank} {
      set drift [expr {max($drift, abs($best_x - $wanted))}]
    }
  }
  puts [format "%s: %d registers in %d rows at the pin edge, %d capturing read data at most %.1f um aside" \
    [$inst getName] [dict size $registers] $used [llength [lsort -unique $capture_registers]] [expr {double($drift) / $dbu}]]

  # the rest of the bank's wrapper in a fence along the pin edge
  # The read data and the macro inputs then stay within a few rows of their pins. The fence
  # is as wide as the macro and deep enough for the wrapper at half density.
  set wrapper {}
  set wrapper_area 0
  foreach cell [$block getInsts] {
    if {[string first $prefix [$cell getName]] == 0 && [[$cell getMaster] isCore]} {
      lappend wrapper $cell
      set wrapper_area [expr {$wrapper_area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight]}]
    }
  }
  set row_height [[lindex $rows 0] getBBox]
  set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
  set depth [expr {max($used + 2, int(ceil($wrapper_area / $floorplan(fence_density) / [$box getDX] / $row_height)))}]
  set fence_rows [lrange $rows 0 [expr {$depth - 1}]]
  set ys {}
  foreach row $fence_rows {
    lappend ys [[$row getBBox] yMin] [[$row getBBox] yMax]
  }
  set region [odb::dbRegion_create $block "[string trimright $prefix .]_fence"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [$box xMin] [tcl::mathfunc::min {*}$ys] [$box xMax] [tcl::mathfunc::max {*}$ys]
  foreach cell $wrapper {
    $region addInst $cell
  }
  dict set fence_bottom $inst [expr {$south ? [tcl::mathfunc::max {*}$ys] : [tcl::mathfunc::min {*}$ys]}]
  puts [format "%s: %d wrapper cells in a fence of %d rows" [$inst getName] [llength $wrapper] $depth]
}

# link output stage at its pads
# Each forwarded output's beat registers, mux, delay cells and scan-out gates are fixed as one
# group in the rows nearest its pad, behind a buffer for the wire to the pad, so that the 18
# outputs have short wires of like length. No signal layer crosses a macro upright, so the
# rows nearest a pad above a macro lie in the gap beside it: at the top of a gap wide enough
# for rows, or else in the channel below the gap and the banks' fences.
proc stage_cells {net} {
  set cells {}
  set queue [list [[$net getFirstOutput] getInst]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue inst]
    if {[lsearch -exact $cells $inst] >= 0 || \
      ![regexp {^u_core\.(u_link_transmitter\.u_ddr_|u_test_control\.)} [$inst getName]]} {
      continue
    }
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {![$iterm isInputSignal] || $input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
        continue
      }
      set loads [llength [lsearch -all [lmap other [$input getITerms] {$other isInputSignal}] 1]]
      if {$loads <= 2} {
        lappend queue [[$input getFirstOutput] getInst]
      }
    }
  }
  return [lreverse $cells]
}

set north_macros {}
foreach inst $macros {
  if {[$inst getOrient] eq "R0"} {
    lappend north_macros [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst]
  }
}
set north_macros [lsort -integer -index 0 $north_macros]
set core_box [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gaps {}
set left [$core_box xMin]
foreach item $north_macros {
  lassign $item low high inst
  lappend gaps [list $left $low $inst]
  set left $high
}
lappend gaps [list $left [$core_box xMax] {}]

set pad_driver [[ord::get_db] findMaster $floorplan(pad_driver)]
set stage_ports [concat link_out_clk link_out_valid [lmap bit [lsort -integer [lmap bterm [$block getBTerms] {
  if {[regexp {^link_out_data\[(\d+)\]$} [$bterm getName] -> bit]} {set bit} else continue
}]] {format "link_out_data\[%d\]" $bit}]]
set placed_rows {}
set stage_report {}
foreach port $stage_ports {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set pad [$iterm getInst]
  }
  set pad_pin [$pad findITerm c2p]
  lassign [$pad_pin getAvgXY] found pin_x pin_y
  set cells [stage_cells [$pad_pin getNet]]
  set width [$pad_driver getWidth]
  foreach cell $cells {
    incr width [[$cell getMaster] getWidth]
  }

  # nearest rows by way of the gaps
  set best {}
  foreach gap $gaps {
    lassign $gap low high neighbour
    if {$high - $low > 2 * $halo + $width} {
      set x [expr {min(max($pin_x - $width / 2, $low + $halo), $high - $halo - $width)}]
      set y [expr {[$core_box yMax] - $row_height}]
    } else {
      set x [expr {($low + $high - $width) / 2}]
      set y [expr {[dict get $fence_bottom [lindex $north_macros 0 2]] - 2 * $row_height}]
    }
    set cost [expr {abs($pin_x - ($x + $width / 2)) + abs($pin_y - $y)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $x $y]
    }
  }
  lassign $best cost x y
  set x [expr {$x / $site_dbu * $site_dbu}]

  # first row downward with room
  while {1} {
    if {$y < [$core_box yMin]} {
      error "no rows for the output stage of $port"
    }
    set free 1
    if {[dict exists $placed_rows $y]} {
      foreach interval [dict get $placed_rows $y] {
        if {$x < [lindex $interval 1] && $x + $width > [lindex $interval 0]} {
          set free 0
        }
      }
    }
    set row {}
    foreach candidate [$block getRows] {
      set row_box [$candidate getBBox]
      if {[$row_box yMin] == $y && [$row_box xMin] <= $x && [$row_box xMax] >= $x + $width} {
        set row $candidate
      }
    }
    if {$free && $row ne ""} {
      break
    }
    set y [expr {$y - $row_height}]
  }
  dict lappend placed_rows $y [list $x [expr {$x + $width}]]

  set next_x $x
  foreach cell $cells {
    $cell setOrient [$row getOrient]
    $cell setLocation $next_x $y
    $cell setPlacementStatus FIRM
    incr next_x [[$cell getMaster] getWidth]
  }
  set driver_name "link_pad_driver_[regsub -all {\W} $port _]"
  insert_buffer -buffer_cell $floorplan(pad_driver) -net [get_nets -of_objects [get_pins [$pad getName]/c2p]] \
    -location [list [expr {double($next_x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $driver_name -net_name ${driver_name}_pad
  set driver [[[$pad_pin getNet] getFirstOutput] getInst]
  $driver setOrient [$row getOrient]
  $driver setLocation $next_x $y
  $driver setPlacementStatus FIRM
  lappend stage_report [format "%-18s %2d cells at %8.2f %8.2f, %6.1f um from the pad pin" $port \
    [expr {[llength $cells] + 1}] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($cost) / $dbu}]]
}
puts [join $stage_report "\n"]

# one tie cell for every tied pin, next to it
# The scan tail placeholders keep their own cells, which the chains replace.
foreach inst [$block getInsts] {
  if {[regexp $scan(tail_regexp) [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach tie [list $kit(tie_high) $kit(tie_low)] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation $floorplan(tie_separation_um) $library/$cell/$port
}
global_connect

# outline figures
set report [open $build/reports/floorplan.txt w]
puts $report [format "%-34s %10.2f x %8.2f um" die $die_width $die_height]
puts $report [format "%-34s %10.2f x %8.2f um at (%.2f, %.2f)" core $core_width $core_height $core_x $core_y]
puts $report [format "%-34s %10.1f um" "pad ring depth" $ring_depth]
puts $report [format "%-34s %10.1f um" "core margin" [expr {$core_x - $ring_depth}]]
puts $report [format "%-34s %10.0f um2" "cell area after scan replacement" $cell_area]
puts $report [format "%-34s %10.0f um2" "macro area" $macro_area]
puts $report [format "%-34s %10.1f %%" "planned routed utilization" \
  [expr {100.0 * ($cell_area * $cell_growth + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-34s %10.1f um" "channel between macro rows" [expr {$core_height - 2 * $macro_height}]]
puts $report [format "%-34s %10.1f um" "centre gap" $floorplan(centre_gap_um)]
puts $report ""
puts $report "bank instance x y orientation"
foreach line [lsort -dictionary $macro_report] {
  puts $report $line
}
puts $report ""
puts $report "side pad location"
foreach line $pad_report {
  puts $report $line
}
close $report

write_db $build/2_1_floorplan.odb
