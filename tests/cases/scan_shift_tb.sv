`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 1 << 16;
  localparam time TCK_HALF = 50ns;

  logic        core_clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        link_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        tck = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic [31:0] pix_data = '0;
  logic        link_in_valid = 1'b0;
  logic [7:0]  link_in_data = '0;
  wire         link_out_clk;
  wire         link_out_valid;
  wire  [15:0] link_out_data;
  wire         tdo;

  knifefish dut (
    .core_clk      (core_clk),
    .pix_clk       (pix_clk),
    .link_clk      (link_clk),
    .rst_n         (rst_n),
    .trst_n        (trst_n),
    .scan_en       (scan_en),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .pix_valid     (pix_valid),
    .pix_sof       (pix_sof),
    .pix_data      (pix_data),
    .link_in_valid (link_in_valid),
    .link_in_data  (link_in_data),
    .link_out_clk  (link_out_clk),
    .link_out_valid(link_out_valid),
    .link_out_data (link_out_data)
  );

  // Each stimulus word is {scan_en, scan inputs[7:0]}. Inputs change at the start of the
  // 40 ns cycle and outputs are strobed 5 ns later, before the rising edge at 10 ns, so a
  // falling-edge flop at a chain head takes its bit at 30 ns and adds no cycle.
  logic [8:0] stimulus [MAX_CYCLES];
  int         cycles;
  int         observed_file;
  string      stimulus_path;
  string      observed_path;

  task automatic shift_clock_cycle(input logic [8:0] word, output logic [7:0] strobed);
    scan_en = word[8];
    pix_data[CHAINS-1:0] = word[CHAINS-1:0];
    #5ns;
    strobed = link_out_data[CHAINS-1:0];
    #5ns;
    core_clk = 1'b1;
    pix_clk = 1'b1;
    link_clk = 1'b1;
    #20ns;
    core_clk = 1'b0;
    pix_clk = 1'b0;
    link_clk = 1'b0;
    #10ns;
  endtask

  task automatic tap_step(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF);
    tdo_value = tdo;
    tck = 1'b1;
    #(TCK_HALF);
    tck = 1'b0;
  endtask

  initial begin
    logic [7:0] strobed;
    logic       tdo_value;
    logic [3:0] captured_ir;
    logic [3:0] scan_mode_code;

    if (!$value$plusargs("stimulus=%s", stimulus_path) ||
        !$value$plusargs("observed=%s", observed_path) ||
        !$value$plusargs("cycles=%d", cycles)) begin
      $display("ERROR plusargs +stimulus=FILE +observed=FILE +cycles=N are required");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("ERROR cycles %0d out of range", cycles);
      $finish;
    end
    $readmemh(stimulus_path, stimulus, 0, cycles - 1);

    // reset with the clocks running
    repeat (4) shift_clock_cycle(9'h000, strobed);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (4) shift_clock_cycle(9'h000, strobed);

    // SCAN_MODE through the TAP, Capture-IR read back on the way in
    repeat (5) tap_step(1'b1, 1'b0, tdo_value);
    tap_step(1'b0, 1'b0, tdo_value);
    tap_step(1'b1, 1'b0, tdo_value);
    tap_step(1'b1, 1'b0, tdo_value);
    tap_step(1'b0, 1'b0, tdo_value);
    tap_step(1'b0, 1'b0, tdo_value);
    scan_mode_code = 4'h8;
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, scan_mode_code[bit_index], tdo_value);
      captured_ir[bit_index] = tdo_value;
    end
    tap_step(1'b1, 1'b0, tdo_value);
    repeat (2) tap_step(1'b0, 1'b0, tdo_value);
    $display("capture_ir %b", captured_ir);

    // stimulus, with rst_n held high
    observed_file = $fopen(observed_path, "w");
    if (observed_file == 0) begin
      $display("ERROR cannot write %s", observed_path);
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      shift_clock_cycle(stimulus[cycle], strobed);
      $fdisplay(observed_file, "%h", strobed);
    end
    $fclose(observed_file);
    $display("cycles %0d", cycles);
    $finish;
  end

endmodule
