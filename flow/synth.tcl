yosys -import
source flow/config.tcl
package require json
file mkdir $build $build/reports

set design_json design.json
if {[info exists ::env(DESIGN_JSON)]} {
  set design_json $::env(DESIGN_JSON)
}
set json_file [open $design_json]
set sources [dict get [json::json2dict [read $json_file]] files]
close $json_file

# kit cells, pads and macros as black boxes
foreach lib $kit(slow_libs) {
  read_liberty -lib $lib
}

read_slang --keep-hierarchy --top $design {*}$sources
hierarchy -check -top $design

# generic synthesis, hierarchy kept so that cells can be counted by unit
synth -top $design -noabc
chformal -remove
delete t:\$print

# register names: one wire and one cell for every bit
splitnets -ports -format {[]} A:top %n
yosys rename -wire -suffix _reg t:\$_*DFF*
opt -purge

set dont_use {}
foreach cell $synth(dont_use) {
  lappend dont_use -dont_use $cell
}
set stdcell_lib [lindex $kit(slow_libs) 0]
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

setundef -zero

# the XOR trees that fold each bank's macro inputs onto its observation flops
select -set fold sram_bank*/c:*observe_register*_reg %ci:+\[D\] %ci*:+\$_XOR_,\$_XNOR_,\$_NOT_\[A,B,Y\]

set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell $synth(abc_driver)"
puts $constraints "set_load $synth(abc_load_ff)"
close $constraints
abc -script flow/abc.script -liberty $stdcell_lib {*}$dont_use \
  -constr $build/abc.constr -D $synth(clock_period_ps) * @fold %d

# observation folds on their own
# Mapped with the bank logic, the fold of each bank's A_ADDR[2] and A_WEN became a copy of the
# address multiplexer, so no observation flop read the net on the macro pin. The folds are
# mapped afterwards, with the macro inputs as their primary inputs. Area mapping keeps them in
# XOR cells, where the delay mapping took 1.7 times the area.
abc -script +strash\;map,-a -liberty $stdcell_lib {*}$dont_use @fold

splitnets
opt_clean -purge

# one tie cell of each kind here, split by fanout and placed near the loads in the floorplan
hilomap -singleton -hicell {*}$kit(tie_high) -locell {*}$kit(tie_low)
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

tee -o $build/reports/synth_check.txt check -mapped
tee -o $build/reports/synth_stat.txt stat -liberty $stdcell_lib \
  -liberty [lindex $kit(slow_libs) 2] -top $design

# public names before flattening, so that every cell keeps its unit in its name
autoname
flatten
opt_clean -purge
write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v

# cell count and area by unit from the written netlist
set area {}
foreach lib $kit(slow_libs) {
  set lib_file [open $lib]
  set cell {}
  foreach line [split [read $lib_file] \n] {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*area\s*:\s*([0-9.]+)} $line -> value]} {
      dict set area $cell $value
      set cell {}
    }
  }
  close $lib_file
}

set count {}
set unit_area {}
set netlist [open $build/1_synth.v]
foreach line [split [read $netlist] \n] {
  if {![regexp {^\s*(sg13g2_\w+|RM_\w+)\s+\\?(\S+)\s*\($} $line -> master instance]} {
    continue
  }
  set unit other
  if {[string match sg13g2_IOPad* $master] || ![string match u_core.* $instance]} {
    set unit pads
  }
  foreach prefix $synth(units) {
    if {[string first $prefix $instance] == 0} {
      set unit $prefix
      break
    }
  }
  if {[string match RM_* $master]} {
    set unit macros
  }
  dict incr count $unit
  if {![dict exists $unit_area $unit]} {
    dict set unit_area $unit 0.0
  }
  if {[dict exists $area $master]} {
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + [dict get $area $master]}]
  }
}
close $netlist

set report [open $build/reports/synth_units.txt w]
puts $report [format "%-28s %8s %12s" unit cells area_um2]
set total 0
set total_area 0.0
foreach unit [concat $synth(units) other macros pads] {
  if {![dict exists $count $unit]} {
    continue
  }
  puts $report [format "%-28s %8d %12.1f" $unit [dict get $count $unit] [dict get $unit_area $unit]]
  if {$unit ni {macros pads}} {
    incr total [dict get $count $unit]
    set total_area [expr {$total_area + [dict get $unit_area $unit]}]
  }
}
puts $report [format "%-28s %8d %12.1f" "standard cells" $total $total_area]
close $report
puts [exec cat $build/reports/synth_units.txt]
