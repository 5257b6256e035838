# a spare flop of cluster 19 takes the clock of a framer flop but stays off the chains
set block [ord::get_db_block]
set framer_clock [[[$block findInst {u_core.u_framer.gen_map\[21\].map_data\[5\]_reg}] findITerm CLK] getNet]
set cell [$block findInst spare_19_sdfrbpq_1_1]
set pin [$cell findITerm CLK]
[$pin getNet] setDoNotTouch 0
$pin disconnect
$pin connect $framer_clock
