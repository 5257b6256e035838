`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime CORE_PERIOD = 8.333ns;
  localparam realtime PIXEL_PERIOD = 10ns;
  localparam realtime LINK_PERIOD = 20ns;
  localparam realtime TEST_PERIOD = 100ns;
  localparam realtime RESET_HOLD = 4 * TEST_PERIOD;
  localparam realtime SETTLE = 4 * TEST_PERIOD;
  localparam realtime WINDOW = 8 * TEST_PERIOD;
  localparam realtime SAMPLE_STEP = 23.7ns;
  localparam int PORT_COUNT = 5;

  // clocks
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;

  // rst_n and trst_n stay unknown until the first step, so that every
  // asynchronous reset sees a falling edge
  logic rst_n;
  logic trst_n;

  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic [31:0] pix_data = '0;
  logic        link_in_valid = 1'b0;
  logic [7:0]  link_in_data = '0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        scan_en = 1'b0;

  wire        link_out_clk;
  wire        link_out_valid;
  wire [15:0] link_out_data;
  wire        tdo;

  knifefish dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .pix_clk        (pix_clk),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_data       (pix_data),
    .link_clk       (link_clk),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en)
  );

  // the four sources are asynchronous, so each starts at its own offset
  initial begin
    #0.4ns;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #1.3ns;
    forever #(PIXEL_PERIOD / 2) pix_clk = ~pix_clk;
  end

  initial begin
    #2.9ns;
    forever #(LINK_PERIOD / 2) link_clk = ~link_clk;
  end

  initial begin
    #7.1ns;
    forever #(TEST_PERIOD / 2) tck = ~tck;
  end

  // failure bookkeeping, one report per signal
  bit port_failed [PORT_COUNT];
  int failures = 0;

  task automatic report_unknown(inout bit failed, input string name, input string value);
    if (!failed) begin
      failed = 1'b1;
      failures++;
      $display("FAIL %s = %s at %.1f ns", name, value, $realtime);
    end
  endtask

  task automatic check_ports;
    if ($isunknown(link_out_clk))
      report_unknown(port_failed[0], "link_out_clk", $sformatf("%b", link_out_clk));
    if ($isunknown(link_out_valid))
      report_unknown(port_failed[1], "link_out_valid", $sformatf("%b", link_out_valid));
    if ($isunknown(link_out_data))
      report_unknown(port_failed[2], "link_out_data", $sformatf("%b", link_out_data));
    // tdo floats outside Shift-IR and Shift-DR, so its pad enable is checked instead
    if ($isunknown(dut.u_pad_tdo.c2p_en))
      report_unknown(port_failed[3], "u_pad_tdo.c2p_en", $sformatf("%b", dut.u_pad_tdo.c2p_en));
    if (dut.u_pad_tdo.c2p_en === 1'b1 && $isunknown(tdo))
      report_unknown(port_failed[4], "tdo", $sformatf("%b", tdo));
  endtask

  // listed signals, generated from the signal list for the RTL or the netlist
  `include "reset_xcheck_listed.svh"

  // reset, release and checks
  initial begin
    #1ns;
    rst_n = 1'b0;
    trst_n = 1'b0;
    #RESET_HOLD;
    rst_n = 1'b1;
    trst_n = 1'b1;
    $display("reset released at %.1f ns", $realtime);
    #SETTLE;

    // the odd step moves the samples across the phases of every clock
    repeat (int'(WINDOW / SAMPLE_STEP)) begin
      check_ports();
      check_listed();
      #SAMPLE_STEP;
    end

    $display("%0d passed, %0d failed", PORT_COUNT + LISTED_COUNT - failures, failures);
    $finish;
  end

endmodule
