# deliberate design bug, the netlist form of RTL mutant 24: bank 0's read capture gate takes a scan enable stuck at 0, so in shift its 64 capture flops are clocked only in the cycles after a read
/u_core\.gen_bank\[0\]\.u_bank\.u_capture_gate\.u_cell /,/;/s/\.SCE([^)]*)/.SCE(1'b0)/
