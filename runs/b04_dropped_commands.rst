B04: survivor 29 and packets dropped at a full command FIFO
===========================================================

The RTL change of release 1.1 moved the mutants check's draw, and ``signoff run
signoff/knifefish.toml --only lock,design,bench,coverage,mutants`` in CI at 2dc7bd9 drew a
mutant that no run caught:

.. code-block:: text

   note: survivor 29 (all): rtl/link_receiver.sv:103: 'dropped_pending != 8'd0' stuck at 0, in the logic of u_core.u_link_receiver.events_push

With it, a packet dropped at a full command FIFO is reported only beside a malformed one.
The pin-level bench never fills the command FIFO and checks only the malformed half of
LINK_ERRORS, so it cannot see the difference. The interface manual also said that the FIFO
cannot fill at link rate, which is wrong for register reads, since a read waits while a
record is being sent. The manual now says so.

``knifefish_link_errors_tb`` drives the pins itself and runs one test,
``dropped_commands``. It sends a short frame, asks for a 133-word ROI record, and sends 16
register reads to unused addresses once the record's marker appears. The replies carry
their addresses, so the reads that were dropped are known exactly. LINK_ERRORS must then
hold that count in bits 31:16 and zero in bits 15:0. The burst is repeated with a
malformed packet among the reads.

.. list-table::
   :header-rows: 1

   * - RTL
     - first burst, reads answered
     - LINK_ERRORS after the first burst
     - after the second burst
     - result
   * - 86d14b0
     - 9 of 16
     - 0x00070000
     - 0x000E0001
     - BENCH PASS
   * - with tests/cases/link_dropped_unreported.patch
     - 9 of 16
     - 0x00000000
     - 0x000E0001
     - BENCH FAIL, "LINK_ERRORS 00000000, expected 7 dropped and 0 malformed packets"

The run takes 13 us of simulated time and 0.06 s. With the bench as an extra bench, the same
sign-off command caught mutant 29 (30 of 30 in the whole draw, 18 of 20 in control logic,
survivors 96 and 104 as listed in B02), with coverage at 99.26% of lines and 98.43% of
branches. An extra bench does not count at a release, so a release run still counts
mutant 29 as a survivor of the pin-level bench, which is locked at release 1.0.
