# cluster 9 is removed with its tie nets
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[string match spare_9_low_* [$net getName]]} {
    $net setDoNotTouch 0
    lappend tie_nets $net
  }
}
foreach inst [$block getInsts] {
  if {[string match spare_9_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
