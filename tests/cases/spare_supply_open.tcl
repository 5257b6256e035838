# one spare loses its ground pin, as a dont_touch cell does when global_connect passes it over
set cell [[ord::get_db_block] findInst spare_4_nor2_1_1]
$cell setDoNotTouch 0
[$cell findITerm VSS] disconnect
$cell setDoNotTouch 1
