R12: delay cells on the scan outputs
====================================

R11 missed output hold in shift by 0.212 ns at fast on link_out_data[0] to [7]. In shift
the scan data leaves the chain end on the rising link_clk edge and the forwarded clock
rises with it, so the data must not change at the pad before the clock does. The output
pad falls 0.44 ns sooner than it rises at fast, and the scan data reaches the mux with no
delay cell, where the DDR data passes three.

R12 is commit cdce481 in a clone of its own, started from a copy of R11's build folder
(sign-off's folder left out), so every stage up to the second ECO round is R11's.

Fix
---

flow/scan_out_delay.tcl reads the second round's database and puts two sg13g2_dlygate4sd3_1
between each chain's last flop and its scan-out gate, beside the gate (``insert_buffer
-load_pins``), legalizes the new cells only with the rest locked, and routes the changed
nets. A third ECO round then extracts that database and repairs on its parasitics, and the
finish stage reads the third round's output. A chain whose end has no single scan-out gate
stops the stage.

Figures
-------

- The stage inserted 16 delay cells, two on each of the eight chains.
- Output hold in shift at fast on the stage's database, with its own extraction (the flow's
  extract.tcl): +0.25 to +0.31 ns at link_out_data[0] to [7], from -0.212 ns (R11, sign-off).
- Third ECO round: setup -0.556 ns at slow on the extracted wires before repair, 17 new or
  changed cells, -0.080 ns after it on estimated wires.

What was not run
----------------

The machine was replaced while the GDS was being written, before sign-off. The figures
above come from the flow's own sessions, not from sign-off; the first run with the stage
and sign-off is the clean run that follows.
