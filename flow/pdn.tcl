source flow/config.tcl

read_db $build/2_1_floorplan.odb

set_voltage_domain -name CORE -power VDD -ground VSS

# core ring, straps and rails
define_pdn_grid -name core -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} \
  -widths $pdn(ring_width_um) -spacings $pdn(ring_spacing_um) \
  -core_offsets $pdn(ring_offset_um) -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width_um) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(strap_width_um) -pitch $pdn(strap_pitch_um) \
  -offset [expr {$pdn(strap_pitch_um) / 2.0}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(strap_width_um) -pitch $pdn(strap_pitch_um) \
  -offset [expr {$pdn(strap_pitch_um) / 2.0}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros
# The macros' supply pins run upright on Metal4, VDD! along the pin edge and VDDARRAY! over the
# array, and the core grid never reaches them, so Metal5 straps cross the whole macro and climb
# to TopMetal1.
# The grid halo stops short of the placement keep-out because the rails that border the
# keep-out otherwise lose their vias and feed the bank registers along several hundred um of Metal1.
set grid_halo [expr {$floorplan(macro_halo_um) - $pdn(macro_grid_inset_um)}]
define_pdn_grid -name macros -macro -cells $floorplan(macro_master) \
  -halo [list $grid_halo $grid_halo] -voltage_domains CORE
add_pdn_stripe -grid macros -layer Metal5 -width $pdn(macro_strap_width_um) \
  -spacing $pdn(macro_strap_spacing_um) -pitch $pdn(macro_strap_pitch_um) -offset $pdn(macro_strap_offset_um)
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

# core supply pads to the core ring
# pdngen joins the ring to the pad rows of the short edges only, and the long edges' pads would
# feed the core through the pad cells' supply bus and the corners. A VDD pad gets a TopMetal2
# strap from its TopMetal2 pin over the VSS bus, a VSS pad TopMetal1 straps under the VDD ring.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set strap_space [expr {round($pdn(pad_strap_spacing_um) * $dbu)}]

proc core_side_pin {inst terminal layer} {
  set pad [$inst getBBox]
  set found {}
  foreach mpin [[[$inst getMaster] findMTerm $terminal] getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
        continue
      }
      if {$found eq "" || [$shape yMax] > [lindex $found 3]} {
        set found [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  lassign $found x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 { return [list [expr {[$pad xMin] + $x0}] [expr {[$pad yMin] + $y0}] [expr {[$pad xMin] + $x1}] [expr {[$pad yMin] + $y1}]] }
    MX { return [list [expr {[$pad xMin] + $x0}] [expr {[$pad yMax] - $y1}] [expr {[$pad xMin] + $x1}] [expr {[$pad yMax] - $y0}]] }
    default { error "supply pad [$inst getName] in orientation [$inst getOrient]" }
  }
}

proc ring_near {net layer y} {
  set best {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        continue
      }
      set distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance [$box yMin] [$box yMax]]
      }
    }
  }
  return [lrange $best 1 2]
}

# TopVia2 array filling a box, one via definition for each array size
proc via_array {swire x0 y0 x1 y1} {
  global block tech
  set cut 900
  set space 1060
  set enclosure 500
  set columns [expr {($x1 - $x0 - 2 * $enclosure + $space) / ($cut + $space)}]
  set rows [expr {($y1 - $y0 - 2 * $enclosure + $space) / ($cut + $space)}]
  if {$columns < 1 || $rows < 1} {
    return
  }
  set name pad_strap_via_${rows}x${columns}
  set via [$block findVia $name]
  if {$via eq "NULL"} {
    set params [odb::dbViaParams]
    $params setCutLayer [$tech findLayer TopVia2]
    $params setBottomLayer [$tech findLayer TopMetal1]
    $params setTopLayer [$tech findLayer TopMetal2]
    $params setXCutSize $cut
    $params setYCutSize $cut
    $params setXCutSpacing $space
    $params setYCutSpacing $space
    $params setXBottomEnclosure $enclosure
    $params setYBottomEnclosure $enclosure
    $params setXTopEnclosure $enclosure
    $params setYTopEnclosure $enclosure
    $params setNumCutRows $rows
    $params setNumCutCols $columns
    set via [odb::dbVia_create $block $name]
    $via setViaParams $params
  }
  set grid [expr {2 * [$tech getManufacturingGrid]}]
  odb::dbSBox_create $swire $via [expr {($x0 + $x1) / $grid * $grid / 2}] \
    [expr {($y0 + $y1) / $grid * $grid / 2}] STRIPE
}

# pieces of at most pad_strap_max_um that span a to b, the first at a and the last at b,
# at least pad_strap_gap_um apart
proc split_span {a b} {
  global pdn dbu
  set max [expr {round($pdn(pad_strap_max_um) * $dbu)}]
  set gap [expr {round($pdn(pad_strap_gap_um) * $dbu)}]
  set count [expr {int(ceil(double($b - $a) / ($max + $gap)))}]
  if {$count <= 1 && $b - $a <= $max} {
    return [list [list $a $b]]
  }
  set count [expr {max($count, 2)}]
  set width [expr {min($max, ($b - $a - ($count - 1) * $gap) / $count / 10 * 10)}]
  set pitch [expr {double($b - $a - $width) / ($count - 1)}]
  set pieces {}
  for {set i 0} {$i < $count} {incr i} {
    set x0 [expr {$i == $count - 1 ? $b - $width : $a + round($i * $pitch / 10) * 10}]
    lappend pieces [list $x0 [expr {$x0 + $width}]]
  }
  return $pieces
}

set core_straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box getWireShapeType] eq "STRIPE"} {
        lappend core_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss} || [$inst getOrient] ni {R0 MX}} {
    continue
  }
  set south [expr {[$inst getOrient] eq "R0"}]
  set net_name [expr {$master eq "sg13g2_IOPadVdd" ? "VDD" : "VSS"}]
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set layer [expr {$net_name eq "VDD" ? "TopMetal2" : "TopMetal1"}]
  lassign [core_side_pin $inst [string tolower $net_name] $layer] x0 y0 x1 y1
  lassign [ring_near $net TopMetal2 [expr {($y0 + $y1) / 2}]] ring_low ring_high
  if {$south} {
    set y1 $ring_high
  } else {
    set y0 $ring_low
  }

  if {$net_name eq "VDD"} {
    foreach piece [split_span $x0 $x1] {
      lassign $piece a b
      odb::dbSBox_create $swire [$tech findLayer TopMetal2] $a $y0 $b $y1 STRIPE
    }
    continue
  }

  # the strap splits around the core straps that reach into the ring
  set pieces [list [list $x0 $x1]]
  foreach strap $core_straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sy1 <= $y0 || $sy0 >= $y1} {
      continue
    }
    set next {}
    foreach piece $pieces {
      lassign $piece a b
      if {$sx1 + $strap_space <= $a || $sx0 - $strap_space >= $b} {
        lappend next $piece
        continue
      }
      if {$sx0 - $strap_space > $a} {
        lappend next [list $a [expr {$sx0 - $strap_space}]]
      }
      if {$sx1 + $strap_space < $b} {
        lappend next [list [expr {$sx1 + $strap_space}] $b]
      }
    }
    set pieces $next
  }
  foreach piece $pieces {
    lassign $piece a b
    if {$b - $a < $pdn(pad_strap_min_um) * $dbu} {
      continue
    }
    foreach part [split_span $a $b] {
      lassign $part a b
      odb::dbSBox_create $swire [$tech findLayer TopMetal1] $a $y0 $b $y1 STRIPE
      via_array $swire $a $ring_low $b $ring_high
    }
  }
}

global_connect

write_db $build/2_2_pdn.odb
