# one leaf buffer of the core_clk register tree loses its input
[[[ord::get_db_block] findInst clkbuf_leaf_0_core_clk_core_regs] findITerm A] disconnect
