# usage: VIEWS=DIR VIEWS_STEP=abstract|design|sdc ... openroad -exit -no_init scripts/views_check.tcl
# One read-back session of the hand-off views for scripts/views_check.py, which starts every
# session and judges what it prints: RESULT lines, FIGURE lines and the closing DONE line.
source flow/config.tcl
set views $::env(VIEWS)
set step $::env(VIEWS_STEP)
set failures 0

proc result {name passed detail} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "RESULT [expr {$passed ? "PASS" : "FAIL"}] $name: $detail"
}

# worst path, as slack and endpoint
proc worst {args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    return {none none}
  }
  set path [lindex $paths 0]
  return [list [format %.3f [get_property $path slack]] [get_full_name [get_property $path endpoint]]]
}

switch $step {
  abstract {
    # LEF abstract and one corner's Liberty, then the model timed inside a wrapper
    set corner $::env(VIEW_CORNER)
    read_lef $kit(tech_lef)
    read_lef $views/$design.lef
    set master [[ord::get_db] findMaster $design]
    result lef_macro [expr {$master ne "NULL"}] "macro $design in $design.lef"
    if {$master eq "NULL"} {
      exit 1
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    puts "FIGURE lef_size_um [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
    result lef_class [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"

    set lef_pins {}
    set lef_directions {}
    set pins_without_shapes {}
    foreach mterm [$master getMTerms] {
      lappend lef_pins [$mterm getName]
      lappend lef_directions "[$mterm getName]:[string tolower [$mterm getIoType]]"
      if {[llength [$mterm getMPins]] == 0} {
        lappend pins_without_shapes [$mterm getName]
      }
    }
    set lef_pins [lsort $lef_pins]
    puts "PINS lef [join $lef_pins]"
    result lef_pin_shapes [expr {[llength $pins_without_shapes] == 0}] \
      "[llength $lef_pins] pins, without shapes: [llength $pins_without_shapes] $pins_without_shapes"

    set obstructed {}
    foreach box [$master getObstructions] {
      lappend obstructed [[$box getTechLayer] getName]
    }
    set unobstructed {}
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
      if {$layer ni $obstructed} {
        lappend unobstructed $layer
      }
    }
    result lef_obstructions [expr {[llength $unobstructed] == 0}] \
      "obstructions on [lsort -unique $obstructed], missing on: $unobstructed"

    read_liberty $views/$design.$corner.lib
    set cells [get_lib_cells -quiet ${design}_$corner/$design]
    result liberty_cell [expr {[llength $cells] == 1}] "cell $design in library ${design}_$corner"
    if {[llength $cells] != 1} {
      exit 1
    }
    set liberty_pins {}
    set buses {}
    set directions {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      set name [get_name $pin]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
      }
      dict set directions $name [get_property $pin direction]
    }
    foreach name [dict keys $directions] {
      if {![dict exists $buses $name]} {
        lappend liberty_pins $name
      }
    }
    set liberty_pins [lsort $liberty_pins]
    set liberty_directions {}
    foreach name $liberty_pins {
      lappend liberty_directions "$name:[dict get $directions $name]"
    }
    puts "PINS liberty [join $liberty_pins]"
    result pins_lef_liberty [expr {[lsort $lef_directions] eq [lsort $liberty_directions]}] \
      "[llength $lef_pins] LEF pins, [llength $liberty_pins] Liberty pins, names and directions compared"

    # wrapper with every pin of the model on a port of its own name
    set ports {}
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
      if {[regexp {\[} $name]} {
        continue
      }
      set range {}
      if {[dict exists $buses $name]} {
        set bits [lsort -integer [dict get $buses $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
      }
      lappend ports $name
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
    }
    set wrapper $::env(VIEWS_WORK)/wrapper_$corner.v
    set handle [open $wrapper w]
    puts $handle "module views_top ([join $ports {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $design u_chip ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design views_top

    # input budgets of func mode through the model, with the clocks' latency inside it
    foreach {clock period} $::env(VIEWS_PERIODS_NS) {
      create_clock -name $clock -period $period [get_ports $clock]
    }
    set_propagated_clock [all_clocks]
    set_load $::env(VIEWS_LOAD_PF) [all_outputs]

    set pixel_inputs [get_ports {pix_valid pix_sof pix_data*}]
    lassign $::env(VIEWS_PIXEL_INPUT_NS) minimum maximum
    set_input_delay -clock pix_clk -min $minimum $pixel_inputs
    set_input_delay -clock pix_clk -max $maximum $pixel_inputs

    set link_inputs [get_ports {link_in_valid link_in_data*}]
    lassign $::env(VIEWS_LINK_INPUT_NS) minimum maximum
    set_input_delay -clock link_clk -min $minimum $link_inputs
    set_input_delay -clock link_clk -max $maximum $link_inputs

    foreach {name ports} [list pixel_inputs $pixel_inputs link_inputs $link_inputs] {
      lassign [worst -path_delay max -from $ports] setup setup_pin
      lassign [worst -path_delay min -from $ports] hold hold_pin
      puts "FIGURE budget_$name $setup $setup_pin $hold $hold_pin"
    }

    # clock to output at the board load, from either edge of the clock at its port
    # The forwarded clock has edge arcs from link_clk like the data, so the model cannot
    # carry a generated clock, and the data is given against it as two delays.
    foreach {name clock ports} {link_outputs link_clk {link_out_valid link_out_data*} link_out_clk link_clk link_out_clk
                                tdo tck tdo} {
      set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
      foreach delay_type {max min} {
        set delays {}
        foreach {edge offset} [list -rise_from 0.0 -fall_from $half_period] {
          foreach path [find_timing_paths -unconstrained -path_delay $delay_type $edge [get_clocks $clock] \
                          -to [get_ports $ports] -group_path_count 100 -endpoint_path_count 1] {
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            lappend delays [expr {$arrival - $offset}]
          }
        }
        if {[llength $delays] > 0} {
          set extreme [expr {$delay_type eq "max" ? "max" : "min"}]
          puts "FIGURE output_${name}_$delay_type [format %.3f [tcl::mathfunc::$extreme {*}$delays]]"
        }
      }
    }
  }

  design {
    # func constraints and one corner's parasitics on the final database
    set corner $::env(VIEW_CORNER)
    read_db $::env(VIEWS_DATABASE)
    foreach lib $kit(${corner}_libs) {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    read_sdc $views/sdc/$design.func.sdc
    read_spef $views/$design.$corner.spef
    # Nets without wires have nothing to extract: a pad's pin meets its bond pad by abutment.
    # Every net with a wire must be annotated.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set block [ord::get_db_block]
    set routed {}
    set unrouted {}
    set open_pins {}
    foreach line [split $annotation \n] {
      set name [string trim $line]
      if {$name eq "" || [string match {Found *} $name]} {
        continue
      }
      set pin [get_pins -quiet $name]
      # the spare cells' outputs are left open, on no net at all
      set iterm [$block findITerm $name]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        lappend open_pins $name
        continue
      }
      if {[llength $pin] == 1} {
        set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
      } else {
        set net [[$block findBTerm $name] getNet]
      }
      if {[$net getWire] ne "NULL"} {
        lappend routed [$net getName]
      } else {
        lappend unrouted "[$net getName]:[llength [$net getITerms]]:[llength [$net getBTerms]]"
      }
    }
    result spef_annotation [expr {[llength $routed] == 0 && [regexp {Found \d+ unannotated} $annotation]}] \
      "[llength $routed] routed nets without parasitics [lrange $routed 0 4]"
    set pad_nets [llength [lsearch -all $unrouted *:2:1]]
    set loadless [lsearch -all -inline $unrouted *:1:0]
    puts "FIGURE unrouted_nets [llength $unrouted] pad_connections $pad_nets without_load [llength $loadless] $loadless open_pins [llength $open_pins]"
    lassign [worst -path_delay max] slack endpoint
    puts "FIGURE func_setup_ns $slack $endpoint"
    lassign [worst -path_delay min] slack endpoint
    puts "FIGURE func_hold_ns $slack $endpoint"
    foreach {name direction ports} {pixel_inputs -from {pix_valid pix_sof pix_data*}
                                    link_inputs -from {link_in_valid link_in_data*}
                                    link_outputs -to {link_out_valid link_out_data*}} {
      lassign [worst -path_delay max $direction [get_ports $ports]] setup setup_pin
      lassign [worst -path_delay min $direction [get_ports $ports]] hold hold_pin
      puts "FIGURE ports_$name $setup $setup_pin $hold $hold_pin"
    }
  }

  sdc {
    # one mode at one grade, from the view or from the flow's own constraints, for the driver to compare
    set mode $::env(VIEW_MODE)
    read_db $::env(VIEWS_DATABASE)
    foreach lib $kit(typ_libs) {
      read_liberty $lib
    }
    set ::clock_tree_built 1
    if {$::env(VIEWS_SDC) eq "view"} {
      read_sdc $views/sdc/$::env(VIEW_NAME).$mode.sdc
    } else {
      read_sdc flow/sdc/$mode.sdc
      set_propagated_clock [all_clocks]
    }
    foreach clock [all_clocks] {
      puts "FIGURE clock [get_name $clock] [format %.3f [get_property $clock period]]"
    }

    # core clock period and setup uncertainty, the latter as a core_clk setup check applies it
    sta::redirect_string_begin
    report_checks -from [get_clocks core_clk] -to [get_clocks core_clk] -path_delay max -format full_clock \
      -digits 3
    set report [sta::redirect_string_end]
    if {[regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $report -> uncertainty]} {
      set period [get_property [get_clocks core_clk] period]
      puts "FIGURE core_clk [format %.3f $period] [format %.3f [expr {-$uncertainty}]]"
    }

    lassign [worst -path_delay max] slack endpoint
    puts "FIGURE setup_ns $slack $endpoint"
    lassign [worst -path_delay min] slack endpoint
    puts "FIGURE hold_ns $slack $endpoint"
    sta::redirect_string_begin
    report_tns -digits 3
    report_tns -min -digits 3
    set totals [sta::redirect_string_end]
    puts "FIGURE [regsub -all {\s+} [string trim $totals] { }]"
    puts "FIGURE violating_endpoints [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]"
  }

  default {
    result step 0 "unknown step $step"
  }
}

puts "DONE $step failures $failures"
exit [expr {$failures > 0}]
