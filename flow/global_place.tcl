source flow/config.tcl

read_db $build/2_2_pdn.odb
foreach lib $kit(slow_libs) {
  read_liberty $lib
}
source flow/layers.tcl

# timing-driven mode stays off, since it is not used with scan flops on this kit
global_placement -density $place(density) -routability_driven \
  -pad_left 1 -pad_right 1

# ties shared by neighbouring loads
# The floorplan gives every tied pin its own tie; once placed, ties within one bin merge up to
# the kit's fanout limit, which removes most of the tie cells of unreset storage flops.
set block [ord::get_db_block]
set bin [expr {round($place(tie_bin_um) * [$block getDefUnits])}]
foreach tie [list $kit(tie_high) $kit(tie_low)] {
  lassign $tie cell port
  set groups {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [regexp $scan(tail_regexp) [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    dict lappend groups "[expr {$x / $bin}] [expr {$y / $bin}]" $inst
  }
  set removed 0
  dict for {key ties} $groups {
    set keeper {}
    set fanout 0
    foreach inst $ties {
      set net [[$inst findITerm $port] getNet]
      set loads [lsearch -all -inline -not -exact [$net getITerms] [$inst findITerm $port]]
      if {$keeper ne "" && $fanout + [llength $loads] <= $place(tie_fanout)} {
        foreach iterm $loads {
          $iterm disconnect
          $iterm connect [[$keeper findITerm $port] getNet]
        }
        incr fanout [llength $loads]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keeper $inst
        set fanout [llength $loads]
      }
    }
  }
  puts "$cell: $removed merged into neighbours"
}

report_design_area

write_db $build/3_1_global_place.odb
