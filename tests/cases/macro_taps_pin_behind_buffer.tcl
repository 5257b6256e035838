# bank 3's A_DIN[32] pin moves behind a new buffer, as repair would place one, and leaves the
# bank's observation tap on the net before it
set block [ord::get_db_block]
set macro [$block findInst {u_core.gen_bank\[3\].u_bank.u_sram}]
set pin [$macro findITerm {A_DIN[32]}]
set branch [odb::dbNet_create $block macro_taps_case_branch]
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] macro_taps_case_buffer]
[$buffer findITerm A] connect [$pin getNet]
[$buffer findITerm X] connect $branch
$pin disconnect
$pin connect $branch
