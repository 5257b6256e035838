# deliberate test bug: func mode with 6 ns of setup uncertainty on core_clk, which the read
# data paths through the new STATUS wires cannot meet
source flow/sdc/func.sdc
set_clock_uncertainty -setup 6.0 [get_clocks core_clk]
