R06: first sign-off run on the routed chip
==========================================

Commit 52d1414 was built from a clean build through GDS with ``make gds`` (core sized for
the routed utilization, the back-end scripts of R05), and the sign-off command was run on
the result in four groups side by side: timing, layout, logic, and drc with lvs, with
gatesim after them. LVS passed 25 of 25 items (2,014 s, the macros, pads and fillers taken
as black boxes); DRC had not finished when this record was written.

Gatesim first failed one of 20 items: on the final netlist the run ``bist_pass`` found
nonzero link_out_data on idle beats while SCAN_MODE was loaded. Those are the scan chain
ends, which the interface manual puts on link_out_data[7:0] in scan mode and which the RTL
ties low until the chains are stitched, so the bench now masks bits 7:0 of idle beats while
SCAN_MODE is loaded. The rerun passed every run on the synthesized and the final netlist,
from three random starts and from all ones, BIST included.

.. code-block:: text

   PASS  parasitics, corners, constrained, exceptions, sdc
   FAIL  slack        47 of 78 items passed
   FAIL  clocks       43 of 47 items passed
   FAIL  electrical   1 of 37 items passed
   PASS  placement, macros, antenna, grid, power
   FAIL  routing      5 of 6 items passed (top_layer)
   FAIL  ir           0 of 2 items passed
   PASS  size, structure, equiv, rtl
   FAIL  crossings    16 of 18 items passed
   PASS  gatesim      20 of 20 items (after the bench fix)

The figures behind each miss:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - setup, func, slow
     - -0.627 ns, 19 endpoints
     - ROI queue head index into the extractor's descriptor register, a 40-way mux
   * - DDR output hold, every mode and corner
     - -0.642 ns slow, -0.534 ns fast
     - equal paths for data and forwarded clock, the pad's slower rise and the derate
   * - hold in shift
     - -2.78 ns slow, 184 endpoints
     - scan inputs to chain heads; the flow repairs hold in func mode only
   * - output setup in capture and bist
     - -13.3 ns, -2.38 ns
     - the test-mode budget of 40% leaves 2 ns of each DDR beat
   * - electrical
     - 168 pins over slew at slow
     - SRAM A_DIN slews up to 1.21 ns against 0.595 ns, A_DOUT loads up to 99.9 fF
       against 64 fF, capture-clock buffers with fanout 16, the tdo bond pad pin
   * - clock slew, typical
     - 207 ps against 150 ps
     - one clock pin, bank 10's bist_value_pin_reg
   * - routing top layer
     - 71 nets
     - port terminals on the pads' TopMetal2 pin shapes
   * - static IR drop at 120 mW (BIST)
     - VDD 3.70%, VSS 5.79% against 1.6%
     - core grid and supply pads too weak toward the core's ends
   * - crossings in capture
     - 2 unlisted
     - scan chain ends reach link_out_data[7:0]; an entry was added after the run

Met: every core, pixel and link clock path at the fast and typical corners, hold in func at
every corner (+0.014 ns slow), the pixel, link and tck port registers within their skew
bounds, parasitics on all 46,944 loaded nets, no routing violation, open or short, no
antenna violation, 29,707 cells against the 62,000 limit, the final netlist proved equal to
the synthesized one and to the RTL register by register (8,514 and 8,391 registers), and
the power workload annotated at 100%.

The two heavy loads, from sign-off's power and IR checks (``make power-loads``):

.. list-table::
   :header-rows: 1

   * - load
     - power (typical)
     - static IR drop
   * - BIST on all twelve macros, the main run's workload
     - 120.0 mW
     - VDD 3.70%, VSS 5.79%
   * - full readout at link rate (bench run workload)
     - 66.6 mW
     - VSS 2.81%, VDD within 1.6%

The project's own scripts on the same database: utilization 52.19% (cells 0.997 mm2,
macros 1.801 mm2, core 6,063 x 885 um), eight chains of 1,056 flops each, all shifting in
simulation, and the four-state reset check on the routed netlist passing 393 checks.
