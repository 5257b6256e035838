B02: mutant survivors and the grant sweep
=========================================

``signoff run signoff/knifefish.toml --only lock,design,bench,coverage,mutants`` at commit
34bf31d passed every group it ran, with the twelve bench runs including the new
``grant_sweep``. The same command at b12b7b9 gave the figures before it. Two control
mutants survive, as they did in R09, and both are equivalent at
the chip's pins under the specification's clocks. They are explained below. Nothing in
rtl/ or in the existing tests was changed for them.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 1528 s
   PASS  coverage     3 of 3 items passed, 1530 s
   PASS  mutants      2 of 2 items passed, 1970 s
         note: survivor 96 (control): rtl/mbist.sv:235: 'state == STATE_DRAIN && drain_count == 2'd0 && final_step' inverted as the condition of 'if (...) begin', in the logic of u_core.u_mbist.observe
         note: survivor 104 (control): rtl/reset_sync.sv:19: u_core.gen_bank[0].u_bank.scan_mode stuck at 1 as the condition of 'scan_mode ? reset_n : stage[1]', in the logic of u_core.u_pixel_fifo.u_write_reset_in_read.sync_reset_n

.. list-table::
   :header-rows: 1

   * - figure
     - commit b12b7b9 (before)
     - commit 34bf31d (after)
   * - bench runs passing
     - 11 of 11
     - 12 of 12
   * - lines, branches
     - 99.07%, 98.25%
     - 99.07%, 98.25%
   * - mutants caught, all
     - 30 of 30 (96.7% by the own bench alone)
     - 30 of 30 (96.7% by the own bench alone)
   * - mutants caught, control
     - 18 of 20 (90.0%)
     - 18 of 20 (90.0%)

Mutant 96, the observe sample
-----------------------------

The mutant loads ``observe`` from ``observe_sampled`` in every cycle that is neither a run
start nor the done cycle, and holds it in the done cycle. The design loads it only in the
done cycle. Status bit 21 is ``status_valid && observe``, and no other output uses
``observe``, so the mutant shows only if ``observe_sampled`` changes between the done cycle
(less one) and a capture of the status with ``status_valid`` high.

The observation registers change only on a core clock edge with scan_mode high, or on
``core_por_n``. ``core_por_n`` also clears ``done`` and, through ``test_reset_n``,
``status_open``. scan_mode and bist_mode_tck come from one TAP instruction, so they are
never high together. ``status_open`` falls at the first TCK edge with bist_mode_tck low and
rises again only once ``done_tck`` is seen low with bist_mode_tck high. Every return to
MBIST_RUN or MBIST_STATUS from SCAN_MODE takes an IR scan of ten TCK periods, so the core
sees bist_mode low, ``armed`` is set and a run starts, which clears ``observe`` in both
designs. A trst_n pulse clears ``done_tck`` but also returns the TAP to IDCODE, and by the
next Update-IR to a BIST instruction ``done_tck`` is high again, so the status stays closed
until that new run starts. From such a start to the status read scan_mode stays low, so
``observe_sampled`` is constant through the run and both designs load the same value.

The argument assumes at least two core clock edges while a non-BIST instruction is held,
which the specification's 120 MHz core clock and 10 MHz TCK give many times over. The
sequences suggested for this mutant were simulated against a copy of the RTL with the
mutation typed in: a capture after a run followed by MBIST_STATUS, the same after a trst_n
pulse, and SCAN_MODE loaded from MBIST_STATUS and back. The design and the mutant gave the
same status words. Note that those captures had static pins, and with every bank idle the
twelve folds are equal and the parity is 0, so observe was 0 throughout. A capture whose
parity differs needs pins that move over the capture edge, which the bench does not judge.

Mutant 104, the pixel FIFO's reset bypass
-----------------------------------------

The mutant passes the pixel-domain reset (``pixel_reset_n``) straight to the read side of
the pixel FIFO, where the design takes it through two core flops. In scan mode both select
``reset_n``, so scan mode, and a capture after rst_n is released in scan mode, cannot show
it. The chip's scan outputs are tie cells at RTL in any case. The two differ only while
``pixel_reset_n`` is high and ``stage[1]`` is low, which lasts at most two core edges after
``pixel_reset_n`` rises, also when scan_mode falls inside that window.

Before that rise the pixel receiver, the FIFO's write side and, in both designs, its read
side are in reset. The first FIFO write needs the beat register, two beats and the entry
register, so ``write_gray`` first changes on the fourth pix_clk edge after the rise, more
than 30 ns later. The design's read side leaves reset after the second core edge, at most
16.7 ns after the rise. Until then the mutant's read side samples a write pointer of 0, so
it keeps its reset state (pointers 0, empty set, synchronizer 0), and from the third core
edge both designs hold the same state. The condition is two core periods shorter than
three pixel periods, which holds with margin at 8.333 ns and 10 ns.

The mutant can be told apart only with core_clk stopped in functional mode for some
100 ns after a pixel reset ends while pix_clk and the pixel bus run. The read side then
starts two core cycles earlier and the FIFO, which drops a word that finds it full, can
keep one more word. The specification gives no outcome for that case, so no test is
written for it. A scenario with rst_n released 2 to 17 ns before the Update-IR that leaves
SCAN_MODE, and one with a pixel soft reset and traffic at the first allowed edge, were
simulated against the typed-in mutant and passed on both.

Counterexample cases
--------------------

The bench run ``sweep`` was checked against two counterexamples of the frame-buffer models:
validity in the grant cycle, and resolution from the number that FRAME_NEXT gives. The
check used two deliberate bugs, each
written to remove one rule, and a probe that counts the reads that a write of their row's
word 0 holds for a cycle.

.. list-table::
   :header-rows: 1

   * - bad input (tests/cases)
     - ``sweep``
     - ``grant_sweep``
   * - none
     - pass, 3 reads met the write, all of words 1 to 3
     - pass, 16 reads met the write, all of word 0, one of them row 0 at a pix_sof
   * - hazard_validity_at_address.patch
     - pass
     - fail, 16 errors, one per meeting (frame n+2's word sent as frame n)
   * - extractor_wait_from_last_start.patch
     - fail, 3 errors (the ROIs at the frame end are not answered)
     - fail, 2 errors (the aborted frame and the one before it are not answered)

``sweep`` covers the rule for a frame that has just ended. It does not reach the
grant-cycle rule, because its meetings fall on words whose old contents are still in place,
so a wrong verdict reads as valid and correct. ``grant_sweep`` walks one word of four rows
across the rewriting writer in 13 frames, moving 10 ns per frame, and then checks an ROI for
a frame aborted by a pixel reset after FRAME_NEXT is written, with the bus idle.

Each figure above comes from the bench built by Verilator 5.046 with the options of the
sign-off's bench build (its ``bench/build.log.cmd``), from a copy of commit 34bf31d with
the patch applied (``patch -p1 < tests/cases/NAME.patch``), and run with
``+verilator+seed+1 +verilator+rand+reset+1 +test=RUN +period_ns=8.333``. The probe is the
same build with ``tests/cases/grant_collision_probe.sv`` added and
``--top-module grant_collision_probe``. The sign-off command itself was not run on the
patched copies.

Weaknesses left
---------------

* ``grant_sweep`` cannot see its own meetings at the pins. They follow from the fixed clock
  phases of the bench, and a change of latency in the command or pixel path can move them
  without the run failing. The probe must be rerun after such a change.
* ``test_sweep`` waits with ``#(pix_period)``, and in that run Verilator drops a link_clk
  edge at least four times (the first at 8,432.9 ns). The run passes because no record is
  being sent then. The same wait in ``grant_sweep`` cut a record, so that run waits on
  pix_clk instead. ``test_sweep`` was left as it is.
* The plan's paragraph above the counterexample table still says that the start sweep is
  the run ``sweep``. The table now names ``grant_sweep``.
* The mutant scenarios were simulated from files kept outside the repository, with the
  mutations typed in by hand rather than taken from the sign-off's mutated netlist.
