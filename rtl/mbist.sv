module mbist #(
  parameter int BANKS = 12
) (
  input  logic             clock,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             bist_mode,

  output logic             bist_active,
  output logic             bist_enable,
  output logic             bist_mem_enable,
  output logic             bist_write_enable,
  output logic             bist_read_enable,
  output logic [8:0]       bist_address,
  output logic             bist_write_value,
  output logic             bist_compare,
  output logic             bist_expect_value,
  input  logic [BANKS-1:0] bist_fail,
  input  logic [BANKS-1:0] observe_parity,

  input  logic             test_clock,
  input  logic             test_reset_n,
  input  logic             bist_mode_tck,
  output logic [31:0]      bist_status
);

  // march ss of "March SS: A Test for All Static Simple RAM Faults" (section 4.2), bit n for operation n
  localparam logic [31:0] READ_OPERATIONS = {10'd0, 22'b10_1011_0101_1010_1101_0110};
  localparam logic [31:0] ONE_OPERATIONS = {10'd0, 22'b00_1111_1000_0011_1110_0000};
  localparam logic [31:0] ELEMENT_ENDS = {10'd0, 22'b11_0000_1000_0100_0010_0001};
  localparam logic [31:0] DESCENDING_OPERATIONS = {10'd0, 22'b01_1111_1111_1000_0000_0000};
  localparam logic [4:0] FINAL_OPERATION = 5'd21;
  localparam logic [8:0] TOP_ADDRESS = 9'd511;

  // bist_fail arrives four cycles after the read is presented and is registered once more here
  localparam int FAIL_LATENCY = 5;

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_ENTER = 3'd1;
  localparam logic [2:0] STATE_ENABLE = 3'd2;
  localparam logic [2:0] STATE_RUN = 3'd3;
  localparam logic [2:0] STATE_LEAVE = 3'd4;
  localparam logic [2:0] STATE_DRAIN = 3'd5;

  logic [2:0]       state;
  logic             armed;
  logic             start;
  logic [4:0]       operation;
  logic [8:0]       address;
  logic [4:0]       next_operation;
  logic [8:0]       next_address;
  logic             final_step;
  logic [1:0]       drain_count;
  logic [BANKS-1:0] fail_sampled;
  logic             observe_sampled;

  logic [FAIL_LATENCY-1:0] compare_delay;
  logic [4:0]              operation_delay [FAIL_LATENCY];
  logic [8:0]              address_delay [FAIL_LATENCY];
  logic                    tag_clock;

  logic             done;
  logic             failed;
  logic [3:0]       fail_bank;
  logic [8:0]       fail_address;
  logic [4:0]       fail_operation;
  logic             observe;
  logic             fail_seen;
  logic [3:0]       lowest_bank;

  logic             done_tck;
  logic             status_open;
  logic             status_valid;

  // run start
  assign start = state == STATE_IDLE && bist_mode && armed;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      armed <= 1'b0;
    end else if (!bist_mode) begin
      armed <= 1'b1;
    end else if (start) begin
      armed <= 1'b0;
    end
  end

  // address and operation sequence
  assign final_step = operation == FINAL_OPERATION && address == TOP_ADDRESS;

  always_comb begin
    next_operation = operation + 5'd1;
    next_address = address;
    if (ELEMENT_ENDS[operation]) begin
      if (address == (DESCENDING_OPERATIONS[operation] ? 9'd0 : TOP_ADDRESS)) begin
        next_address = operation == 5'd10 || operation == 5'd15 ? TOP_ADDRESS : 9'd0;
      end else begin
        next_operation = operation == 5'd0 || operation == FINAL_OPERATION ? operation : operation - 5'd4;
        next_address = DESCENDING_OPERATIONS[operation] ? address - 9'd1 : address + 9'd1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      operation <= 5'd0;
      address <= 9'd0;
      drain_count <= 2'd0;
      bist_enable <= 1'b0;
      bist_mem_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_write_value <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_ENTER;
            operation <= 5'd0;
            address <= 9'd0;
          end
        end

        STATE_ENTER: begin
          state <= bist_mode ? STATE_ENABLE : STATE_IDLE;
          bist_enable <= bist_mode;
        end

        STATE_ENABLE: begin
          if (bist_mode) begin
            state <= STATE_RUN;
            bist_mem_enable <= 1'b1;
            bist_write_enable <= !READ_OPERATIONS[operation];
            bist_read_enable <= READ_OPERATIONS[operation];
            bist_write_value <= ONE_OPERATIONS[operation];
          end else begin
            state <= STATE_LEAVE;
          end
        end

        STATE_RUN: begin
          if (final_step || !bist_mode) begin
            state <= STATE_LEAVE;
            bist_mem_enable <= 1'b0;
            bist_write_enable <= 1'b0;
            bist_read_enable <= 1'b0;
          end else begin
            operation <= next_operation;
            address <= next_address;
            bist_write_enable <= !READ_OPERATIONS[next_operation];
            bist_read_enable <= READ_OPERATIONS[next_operation];
            bist_write_value <= ONE_OPERATIONS[next_operation];
          end
        end

        STATE_LEAVE: begin
          state <= STATE_DRAIN;
          bist_enable <= 1'b0;
          drain_count <= 2'd3;
        end

        STATE_DRAIN: begin
          drain_count <= drain_count - 2'd1;
          if (drain_count == 2'd0) begin
            state <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  assign bist_address = address;
  assign bist_compare = bist_read_enable;
  assign bist_expect_value = bist_write_value;
  assign bist_active = state != STATE_IDLE;

  // read tags aligned with bist_fail
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      compare_delay <= '0;
      fail_sampled <= '0;
    end else begin
      compare_delay <= {compare_delay[FAIL_LATENCY-2:0], bist_compare};
      fail_sampled <= bist_fail;
    end
  end

  clock_gate u_tag_gate (
    .clock       (clock),
    .enable      (bist_active),
    .test_enable (scan_enable),
    .gated_clock (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    operation_delay[0] <= operation;
    address_delay[0] <= address;
    for (int stage = 1; stage < FAIL_LATENCY; stage++) begin
      operation_delay[stage] <= operation_delay[stage-1];
      address_delay[stage] <= address_delay[stage-1];
    end
  end

  // first failure, lowest bank of that cycle
  always_comb begin
    lowest_bank = 4'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      if (fail_sampled[bank]) begin
        lowest_bank = 4'(bank);
      end
    end
  end

  assign fail_seen = compare_delay[FAIL_LATENCY-1] && |fail_sampled;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      observe_sampled <= 1'b0;
      done <= 1'b0;
      failed <= 1'b0;
      fail_bank <= 4'd0;
      fail_address <= 9'd0;
      fail_operation <= 5'd0;
      observe <= 1'b0;
    end else begin
      observe_sampled <= ^observe_parity;
      if (start) begin
        done <= 1'b0;
        failed <= 1'b0;
        fail_bank <= 4'd0;
        fail_address <= 9'd0;
        fail_operation <= 5'd0;
        observe <= 1'b0;
      end else begin
        if (fail_seen && !failed) begin
          failed <= 1'b1;
          fail_bank <= lowest_bank;
          fail_address <= address_delay[FAIL_LATENCY-1];
          fail_operation <= operation_delay[FAIL_LATENCY-1];
        end
        if (state == STATE_DRAIN && drain_count == 2'd0 && final_step) begin
          done <= 1'b1;
          observe <= observe_sampled;
        end
      end
    end
  end

  // status into tck
  // The result fields are static while done is high, so the TAP may sample them only once
  // done has passed the synchronizer and has been seen low since bist mode was entered.
  sync_cell #(
    .WIDTH(1)
  ) u_done_sync (
    .clock(test_clock),
    .reset_n(test_reset_n),
    .data_in(done),
    .data_out(done_tck)
  );

  always_ff @(posedge test_clock or negedge test_reset_n) begin
    if (!test_reset_n) begin
      status_open <= 1'b0;
    end else begin
      status_open <= bist_mode_tck && (status_open || !done_tck);
    end
  end

  assign status_valid = status_open && done_tck;

  assign bist_status[0] = status_valid;
  assign bist_status[1] = status_valid && !failed;
  assign bist_status[2] = status_valid && failed;
  assign bist_status[6:3] = status_valid ? fail_bank : 4'd0;
  assign bist_status[15:7] = status_valid ? fail_address : 9'd0;
  assign bist_status[20:16] = status_valid ? fail_operation : 5'd0;
  assign bist_status[21] = status_valid && observe;
  assign bist_status[31:22] = 10'd0;

endmodule
