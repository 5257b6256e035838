`timescale 1ns/1ps

// The scan chains are stitched only in layout, so at RTL a shift is checked at the clock gates. The
// checker is bound to the kit's gate cell because that cell survives in every view of the design.
// Gate-level runs must not take this bench, since a shift scrambles the stitched netlist's state.

package internal_check_pkg;

  bit shift_window = 0;
  int errors = 0;

endpackage

// with scan_en high in scan mode every clock gate passes its clock
module clock_gate_check (
  input wire clock,
  input wire gated_clock
);

  always @(posedge clock) begin
    if (internal_check_pkg::shift_window) begin
      #0.01;
      if (gated_clock !== 1'b1) begin
        internal_check_pkg::errors++;
        $display("ERROR at %0.1f ns: %m: clock gate closed with scan_en high in scan mode", $realtime);
      end
    end
  end

endmodule

bind sg13g2_slgcp_1 clock_gate_check u_clock_gate_check (
  .clock       (CLK),
  .gated_clock (GCLK)
);

module knifefish_internal_tb;

  knifefish_tb bench ();

  always @(bench.shift_window) begin
    internal_check_pkg::shift_window = bench.shift_window;
  end

  // the pin-level bench gives the verdict
  int counted = 0;
  always #100 begin
    while (counted < internal_check_pkg::errors) begin
      counted++;
      bench.error_count++;
    end
  end

endmodule
