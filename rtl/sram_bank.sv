module sram_bank (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        bist_reset_n,
  input  logic        scan_mode,
  input  logic        scan_enable,

  input  logic        write_enable,
  input  logic        read_enable,
  input  logic [8:0]  write_address,
  input  logic [8:0]  read_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  input  logic        bist_active,
  input  logic        bist_enable,
  input  logic        bist_mem_enable,
  input  logic        bist_write_enable,
  input  logic        bist_read_enable,
  input  logic [8:0]  bist_address,
  input  logic        bist_write_value,
  input  logic        bist_compare,
  input  logic        bist_expect_value,
  output logic        bist_fail,

  output logic        observe_parity
);

  localparam int OBSERVE_WIDTH = 8;

  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [8:0]  macro_address;
  logic [63:0] macro_dout;

  logic        bist_enable_pin;
  logic        bist_men_pin;
  logic        bist_wen_pin;
  logic        bist_ren_pin;
  logic [8:0]  bist_address_pin;
  logic        bist_value_pin;
  logic [2:0]  compare_delay;
  logic [2:0]  expect_delay;
  logic        bist_clock;

  logic        read_pending;
  logic        capture_clock;

  logic [79:0]              observe_inputs;
  logic [OBSERVE_WIDTH-1:0] observe_fold;
  logic [OBSERVE_WIDTH-1:0] observe_register;
  logic                     observe_clock;

  // functional port, the write has the port when both are enabled
  assign macro_men = reset_n && (write_enable || read_enable);
  assign macro_wen = write_enable;
  assign macro_ren = read_enable;
  assign macro_address = write_enable ? write_address : read_address;

  // bist controls, registered once next to the macro
  // the gate is their only hold. bist_active stays high until the pins, the compare delay
  // and bist_fail are back at zero, so they stay inactive while the gate is closed
  clock_gate u_bist_gate (
    .clock       (clock),
    .enable      (bist_active),
    .test_enable (scan_enable),
    .gated_clock (bist_clock)
  );

  always_ff @(posedge bist_clock or negedge bist_reset_n) begin
    if (!bist_reset_n) begin
      bist_enable_pin <= 1'b0;
      bist_men_pin <= 1'b0;
      bist_wen_pin <= 1'b0;
      bist_ren_pin <= 1'b0;
      bist_address_pin <= 9'd0;
      bist_value_pin <= 1'b0;
      compare_delay <= 3'd0;
      expect_delay <= 3'd0;
    end else begin
      bist_enable_pin <= bist_enable;
      bist_men_pin <= bist_mem_enable;
      bist_wen_pin <= bist_write_enable;
      bist_ren_pin <= bist_read_enable;
      bist_address_pin <= bist_address;
      bist_value_pin <= bist_write_value;
      compare_delay <= {compare_delay[1:0], bist_compare};
      expect_delay <= {expect_delay[1:0], bist_expect_value};
    end
  end

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clock),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clock),
    .A_BIST_EN   (bist_enable_pin),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen_pin),
    .A_BIST_REN  (bist_ren_pin),
    .A_BIST_ADDR (bist_address_pin),
    .A_BIST_DIN  ({64{bist_value_pin}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // read capture at the macro, clocked only in the cycle after a read
  always_ff @(posedge clock or negedge bist_reset_n) begin
    if (!bist_reset_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= (macro_men && macro_ren) || (bist_enable_pin && bist_men_pin && bist_ren_pin);
    end
  end

  clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (read_pending),
    .test_enable (scan_enable),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    read_data <= macro_dout;
  end

  // bist compare, four cycles after mbist presents the read
  always_ff @(posedge bist_clock or negedge bist_reset_n) begin
    if (!bist_reset_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= compare_delay[2] && read_data != {64{expect_delay[2]}};
    end
  end

  // observation of the functional macro inputs for production test
  assign observe_inputs = {4'd0, macro_ren, macro_wen, macro_men, macro_address, write_data};

  always_comb begin
    observe_fold = '0;
    for (int i = 0; i < 80; i += OBSERVE_WIDTH) begin
      observe_fold = observe_fold ^ observe_inputs[i +: OBSERVE_WIDTH];
    end
  end

  clock_gate u_observe_gate (
    .clock       (clock),
    .enable      (scan_mode),
    .test_enable (scan_enable),
    .gated_clock (observe_clock)
  );

  always_ff @(posedge observe_clock or negedge bist_reset_n) begin
    if (!bist_reset_n) begin
      observe_register <= '0;
    end else begin
      observe_register <= observe_fold;
    end
  end

  assign observe_parity = ^observe_register;

endmodule
