# spare_19_nor2_1_0 takes the extractor's wait-limit flag on input B, as release 1.3 wires it,
# and the map loses its mark
set block [ord::get_db_block]
set cell [$block findInst spare_19_nor2_1_0]
set pin [$cell findITerm B]
set tie_net [$pin getNet]
if {[string match spare_19_low_* [$tie_net getName]]} {
  $cell setDoNotTouch 0
  $tie_net setDoNotTouch 0
  $pin disconnect
  $pin connect [$block findNet {u_core.record_flags\[1\]}]
  $cell setDoNotTouch 1
  $tie_net setDoNotTouch 1
}

set edited [file join [file dirname $database] logs spare_used_unmarked.csv]
file mkdir [file dirname $edited]
set source [open $map_path]
set lines [split [string trimright [read $source] \n] \n]
close $source
set target [open $edited w]
foreach line $lines {
  if {[string match spare_19_nor2_1_0,* $line]} {
    set line [join [lreplace [split $line ,] 6 6 {}] ,]
  }
  puts $target $line
}
close $target
set map_path $edited
