# the spare flops of cluster 3 are made dont_touch, as the other spare cells are
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match spare_3_sdfrbpq_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
