`timescale 1ns/1ps

// The fault result is judged by scripts/mbist_faults.py from the printed status, so this
// bench passes any run that ends with a valid status.
module mbist_fault_tb;

  localparam logic [3:0] IR_MBIST_RUN = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;
  localparam logic [3:0] IR_IDCODE = 4'h1;

  localparam real CORE_PERIOD = 8.333;
  localparam real PIXEL_PERIOD = 10.0;
  localparam real LINK_PERIOD = 20.0;
  localparam real TEST_PERIOD = 100.0;
  localparam real RUN_LIMIT_NS = 200000.0;
  localparam real CYCLE_LIMIT = 12000.0;

  // clocks

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    #0.5;
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(PIXEL_PERIOD / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #2.9;
    forever #(LINK_PERIOD / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #7.0;
    forever #(TEST_PERIOD / 2.0) tck = ~tck;
  end

  // chip

  logic        rst_n = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  wire         link_out_clk;
  wire         link_out_valid;
  wire  [15:0] link_out_data;

  knifefish dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .pix_clk        (pix_clk),
    .pix_valid      (1'b0),
    .pix_sof        (1'b0),
    .pix_data       (32'd0),
    .link_clk       (link_clk),
    .link_in_valid  (1'b0),
    .link_in_data   (8'd0),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (1'b0)
  );

  // TAP

  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle; returns the time of Update-IR
  task automatic tap_instruction(logic [3:0] code, output realtime update_time);
    logic out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    update_time = $realtime + TEST_PERIOD / 2.0;
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
  endtask

  task automatic tap_data(int length, output logic [31:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, 1'b0, out);
      data_out[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // run and status

  initial begin
    realtime entry;
    realtime update;
    logic [31:0] status;
    logic [31:0] status_again;
    real cycles;

    #150;
    trst_n = 1'b1;
    #53.7;
    rst_n = 1'b1;
    #1000;
    tap_reset();

    tap_instruction(IR_MBIST_RUN, entry);
    // polls read bit 0 alone
    forever begin
      tap_data(1, status);
      if (status[0] === 1'b1) begin
        break;
      end
      if ($realtime - entry > RUN_LIMIT_NS) begin
        fail("BIST done not seen");
        break;
      end
    end
    cycles = ($realtime - entry) / CORE_PERIOD;
    tap_data(32, status);

    // MBIST_STATUS keeps the result of the run
    tap_instruction(IR_MBIST_STATUS, update);
    tap_data(32, status_again);
    tap_instruction(IR_IDCODE, update);

    $display("BIST status %08h done %0d pass %0d fail %0d bank %0d address %0d operation %0d observe %0d",
             status, status[0], status[1], status[2], status[6:3], status[15:7], status[20:16], status[21]);
    $display("BIST done within %0.0f core cycles", cycles);
    if (cycles > CYCLE_LIMIT) begin
      fail($sformatf("BIST took %0.0f core cycles", cycles));
    end
    if ($isunknown(status) || status[1] == status[2] || status[31:22] != 10'd0) begin
      fail($sformatf("BIST status %08h is not a result", status));
    end
    if (status_again !== status) begin
      fail($sformatf("status %08h under MBIST_STATUS, %08h under MBIST_RUN", status_again, status));
    end
    if (error_count != 0) begin
      $display("BENCH FAIL: %0d errors", error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(RUN_LIMIT_NS + 50000.0);
    $display("BENCH FAIL: watchdog at %0.1f ns", $realtime);
    $finish;
  end

endmodule
