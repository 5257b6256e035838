# deliberate test bug: the second lockup latch of chain 3 takes its data from the first one, so the chain skips its core-clock section
/ scan_lockup_3_1 (/s/\.D([^)]*)/.D(scan_lockup_3_0_q)/
