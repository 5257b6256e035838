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

  set row_index 0
  set next_x [$box xMin]
  foreach {cell pin_x} [lsort -integer -stride 2 -index 1 $registers] {
    set width [[$cell getMaster] getWidth]
    set x [expr {max($next_x, ($pin_x - $width / 2) / $site_dbu * $site_dbu)}]
    if {$x + $width > [$box xMax]} {
      incr row_index
      set next_x [$box xMin]
      set x [expr {max($next_x, ($pin_x - $width / 2) / $site_dbu * $site_dbu)}]
    }
    set row [lindex $rows $row_index]
    $cell setOrient [$row getOrient]
    $cell setLocation $x [[$row getBBox] yMin]
    $cell setPlacementStatus FIRM
    set next_x [expr {$x + $width}]
  }
  puts "[$inst getName]: [dict size $registers] registers in [expr {$row_index + 1}] rows at the pin edge"
}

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
