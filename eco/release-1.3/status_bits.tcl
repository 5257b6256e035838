source flow/config.tcl

set eco_build build/eco
read_db $eco_build/start.odb
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
source flow/layers.tcl

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# the database keeps the brackets of a bus bit escaped
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc found {kind name} {
  global block
  set object [$block find$kind [escaped $name]]
  if {$object eq "NULL"} {
    error "no [string tolower $kind] $name in the start database"
  }
  return $object
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# spares taken into use, held to the spare map
set used {
  spare_19_mux2_1_0 spare_19_a21oi_1_0 spare_19_inv_2_0
  spare_19_sdfrbpq_1_0 spare_19_nor2_1_0 spare_19_inv_2_1
}
set map [open doc/spare_cells.csv]
foreach line [split [read $map] \n] {
  lassign [split $line ,] name cell x y
  set mapped($name) [list $cell $x $y]
}
close $map
foreach name $used {
  if {![info exists mapped($name)]} {
    error "$name is not in the spare map"
  }
  set inst [found Inst $name]
  lassign $mapped($name) cell x y
  lassign [centre $inst] centre_x centre_y
  if {[[$inst getMaster] getName] ne $cell
      || abs($centre_x - round($x * $dbu)) > 1 || abs($centre_y - round($y * $dbu)) > 1} {
    error "$name is not the map's $cell at $x $y"
  }
}

# the change
# The flop is stitched between two chain flops of its own leaf, map_bits[6] and map_bits[17]:
# between the nearer map_data flops, whose gated leaves arrive later, its output missed
# hold by 0.18 ns at slow in every mode. Bit 5 takes the extractor's waited register into the read data where it reads zero, through
# a mux on the STATUS select (net9610 is register_address == 0x04 behind its buffer). Bit 6 is
# the spare flop, set by the record's wait-limit flag and cleared by the core reset, and read
# through an AND-OR term. Each row: instance, pin, net; a net that the start database lacks
# is created.
set joins {
  spare_19_mux2_1_0    S      net9610
  spare_19_mux2_1_0    A0     u_core.register_read_data[5]
  spare_19_mux2_1_0    A1     u_core.u_extractor.waited
  spare_19_mux2_1_0    X      u_core.u_register_file.status_read_data[5]
  u_core.u_command_decoder.read_request_data[5]_reg D u_core.u_register_file.status_read_data[5]

  spare_19_a21oi_1_0   A1     net9610
  spare_19_a21oi_1_0   A2     u_core.u_register_file.wait_limit_seen
  spare_19_a21oi_1_0   B1     u_core.register_read_data[6]
  spare_19_a21oi_1_0   Y      u_core.u_register_file.status_read_data_n[6]
  spare_19_inv_2_0     A      u_core.u_register_file.status_read_data_n[6]
  spare_19_inv_2_0     Y      u_core.u_register_file.status_read_data[6]
  u_core.u_command_decoder.read_request_data[6]_reg D u_core.u_register_file.status_read_data[6]

  spare_19_nor2_1_0    A      u_core.u_register_file.wait_limit_seen
  spare_19_nor2_1_0    B      u_core.record_flags[1]
  spare_19_nor2_1_0    Y      u_core.u_register_file.wait_limit_seen_next_n
  spare_19_inv_2_1     A      u_core.u_register_file.wait_limit_seen_next_n
  spare_19_inv_2_1     Y      u_core.u_register_file.wait_limit_seen_next
  spare_19_sdfrbpq_1_0 D      u_core.u_register_file.wait_limit_seen_next
  spare_19_sdfrbpq_1_0 Q      u_core.u_register_file.wait_limit_seen
  spare_19_sdfrbpq_1_0 CLK    clknet_leaf_31_core_clk_core_regs
  spare_19_sdfrbpq_1_0 RESET_B net9132
  spare_19_sdfrbpq_1_0 SCE    net10715
  spare_19_sdfrbpq_1_0 SCD    u_core.u_framer.map_bits[6]
  u_core.u_framer.map_bits[17]_reg SCD u_core.u_register_file.wait_limit_seen
}

# the sources the change reads, checked by driver, so that a renamed net stops the stage
set sources {
  net9610                                  wire9611 X
  u_core.register_read_data[5]             u_core.u_register_file.register_read_data[5]_sg13g2_nand3_1_Y Y
  u_core.register_read_data[6]             u_core.u_register_file.register_read_data[6]_sg13g2_nand3_1_Y Y
  u_core.u_extractor.waited                u_core.u_extractor.waited_reg Q
  u_core.record_flags[1]                   u_core.u_extractor.record_flags[1]_reg Q
  clknet_leaf_31_core_clk_core_regs        clkbuf_leaf_31_core_clk_core_regs X
  net9132                                  fanout9133 X
  net10715                                 fanout10716 X
  u_core.u_framer.map_bits[6]              u_core.u_framer.map_bits[6]_reg Q
}
foreach {name inst pin} $sources {
  set driver [[found Net $name] getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] getName] ne [escaped $inst] || [[$driver getMTerm] getName] ne $pin} {
    error "$name is not driven by $inst/$pin"
  }
}

# the reset net is a branch of the core reset, which a core soft reset asserts
set root [found Net u_core.core_reset_n]
set net [found Net net9132]
set depth 0
while {$net ne $root} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] || [incr depth] > 8} {
    error "net9132 is not a buffered branch of u_core.core_reset_n"
  }
  set net [[[$driver getInst] findITerm A] getNet]
}

global_route -start_incremental

# pins of each net before the change, for the wire lengths below
foreach {inst_name pin net_name} $joins {
  set net [$block findNet [escaped $net_name]]
  if {$net ne "NULL" && ![info exists before([$net getName])]} {
    set before([$net getName]) [$net getITerms]
  }
}

set touched {}
set joined {}
foreach {inst_name pin net_name} $joins {
  set inst [found Inst $inst_name]
  set iterm [$inst findITerm $pin]
  set net [$block findNet [escaped $net_name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $net_name]]
    puts "new net $net_name"
  }
  set old [$iterm getNet]
  if {[string match spare_* $inst_name]} {
    $inst setDoNotTouch 0
    if {[$iterm isInputSignal]} {
      set tie [$old getFirstOutput]
      if {$tie eq "NULL" || ![string match sg13g2_tielo [[[$tie getInst] getMaster] getName]]} {
        error "$inst_name/$pin is not on a tie"
      }
      $old setDoNotTouch 0
      puts "tie cut: $inst_name/$pin from [[$tie getInst] getName] ([$old getName])"
      dict set touched [$old getName] $old
    } elseif {$old ne "NULL"} {
      error "$inst_name/$pin already drives [$old getName]"
    }
  } elseif {$old ne "NULL"} {
    puts "moved: $inst_name/$pin from [$old getName]"
    dict set touched [$old getName] $old
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  puts "joined: $inst_name/$pin to $net_name"
  dict set touched [$net getName] $net
  lappend joined $iterm
}

# new wires on paper: each joined pin to the nearest pin that its net had before, or to the
# nearest other pin of a new net, between cell centres
foreach iterm $joined {
  set net [$iterm getNet]
  lassign [centre [$iterm getInst]] x0 y0
  set nearest ""
  set others [$net getITerms]
  if {[info exists before([$net getName])]} {
    set others {}
    foreach other $before([$net getName]) {
      if {[$other getNet] eq $net} {
        lappend others $other
      }
    }
  }
  foreach other $others {
    if {$other eq $iterm} {
      continue
    }
    lassign [centre [$other getInst]] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set to "[[$other getInst] getName]/[[$other getMTerm] getName]"
    }
  }
  puts [format "paper: %s/%s on %s, %.1f um to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$net getName] [expr {double($nearest) / $dbu}] $to]
}

# reroute the touched nets
# Nets whose pins changed lose their wires; the incremental global route gives them new
# guides and the detailed router connects them, moving neighbours where it must.
set clock_nets {}
dict for {name net} $touched {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $name
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouted nets: [dict size $touched], clock nets among them: $clock_nets"
global_route -end_incremental -congestion_report_file $eco_build/reports/congestion_status_bits.rpt

# no cell may be added, so an antenna violation stops the stage
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $eco_build/reports/status_bits_drc.rpt
if {[check_antennas -report_file $eco_build/reports/status_bits_antennas.txt]} {
  error "antenna violations after routing"
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}

# views, as flow/finish.tcl writes them
set physical_only {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {[string match sg13g2_Filler* $name] || $name eq "sg13g2_Corner" || [string match bondpad_* $name]} {
      lappend physical_only $name
    }
  }
}
write_db $eco_build/6_final.odb
write_def $eco_build/6_final.def
write_verilog -remove_cells $physical_only $eco_build/6_final.v

# routed length of each touched net
foreach name [lsort [dict keys $touched]] {
  report_wire_length -net $name -detailed_route
}
