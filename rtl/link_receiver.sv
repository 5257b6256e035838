module link_receiver (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        por_n,
  input  logic        scan_enable,

  input  logic        link_in_valid,
  input  logic [7:0]  link_in_data,

  output logic        command_write,
  output logic [47:0] command,
  input  logic        command_full,

  output logic        soft_reset_toggle,
  output logic [2:0]  soft_reset_domains
);

  localparam logic [7:0] TYPE_ROI = 8'h01;
  localparam logic [7:0] TYPE_WRITE = 8'h02;
  localparam logic [7:0] TYPE_READ = 8'h03;

  localparam logic [7:0] ADDRESS_SOFT_RESET = 8'h02;

  localparam logic [1:0] KIND_EVENTS = 2'd0;
  localparam logic [1:0] KIND_ROI = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  // input registers
  // byte_valid leaves reset high, so that the cycle after the release is not taken
  // as the idle cycle that a packet must follow
  logic       byte_valid;
  logic [7:0] byte_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      byte_valid <= 1'b1;
    end else begin
      byte_valid <= link_in_valid;
    end
  end

  always_ff @(posedge clock) begin
    byte_data <= link_in_data;
  end

  // packet assembly
  // after reset the parser waits for an idle cycle, so the tail of a packet cut
  // by the reset is not taken as a new packet
  logic        idle_seen;
  logic [3:0]  byte_count;
  logic [7:0]  packet_type;
  logic [63:0] payload;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      idle_seen <= 1'b0;
      byte_count <= '0;
      packet_type <= '0;
    end else if (!byte_valid) begin
      idle_seen <= 1'b1;
      byte_count <= '0;
    end else if (idle_seen) begin
      if (byte_count == 4'd0) begin
        packet_type <= byte_data;
      end
      if (byte_count != 4'hF) begin
        byte_count <= byte_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (byte_valid && byte_count != 4'd0) begin
      payload <= {payload[55:0], byte_data};
    end
  end

  // packet check
  logic packet_end;
  logic packet_good;
  logic packet_soft_reset;
  logic packet_push;
  logic packet_dropped;
  logic packet_malformed;

  assign packet_end = ~byte_valid & (byte_count != 4'd0);
  assign packet_good = (packet_type == TYPE_ROI && byte_count == 4'd9)
                     | (packet_type == TYPE_WRITE && byte_count == 4'd6)
                     | (packet_type == TYPE_READ && byte_count == 4'd2);
  assign packet_soft_reset = packet_type == TYPE_WRITE && payload[39:32] == ADDRESS_SOFT_RESET;
  assign packet_push = packet_end & packet_good & ~packet_soft_reset & ~command_full;
  assign packet_dropped = packet_end & packet_good & ~packet_soft_reset & command_full;
  assign packet_malformed = packet_end & ~packet_good;

  // soft reset writes
  // a SOFT_RESET write goes to the core beside the command fifo, so that it never waits
  // behind a register read held there. The toggle and the domains are on rst_n alone,
  // because the link reset that such a write starts must not move them.
  // They load only at such a write, so they take the clock through a gate.
  logic soft_reset_clock;

  clock_gate u_soft_reset_gate (
    .clock       (clock),
    .enable      (packet_end & packet_good & packet_soft_reset),
    .test_enable (scan_enable),
    .gated_clock (soft_reset_clock)
  );

  always_ff @(posedge soft_reset_clock or negedge por_n) begin
    if (!por_n) begin
      soft_reset_toggle <= 1'b0;
      soft_reset_domains <= 3'd0;
    end else begin
      soft_reset_toggle <= ~soft_reset_toggle;
      soft_reset_domains <= payload[2:0];
    end
  end

  // error events
  // errors are collected here and sent as an event entry when the fifo has room,
  // because a packet dropped at a full fifo cannot be reported through it at once
  logic [7:0] malformed_pending;
  logic [7:0] dropped_pending;
  logic       events_push;

  assign events_push = ~packet_end & ((malformed_pending != 8'd0) | (dropped_pending != 8'd0)) & ~command_full;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      malformed_pending <= '0;
      dropped_pending <= '0;
    end else if (events_push) begin
      malformed_pending <= '0;
      dropped_pending <= '0;
    end else begin
      if (packet_malformed && malformed_pending != 8'hFF) begin
        malformed_pending <= malformed_pending + 8'd1;
      end
      if (packet_dropped && dropped_pending != 8'hFF) begin
        dropped_pending <= dropped_pending + 8'd1;
      end
    end
  end

  // command entry
  logic [45:0] roi_descriptor;

  assign roi_descriptor = {payload[63:48], payload[41:32], payload[25:16], payload[12:8], payload[4:0]};

  assign command_write = packet_push | events_push;

  always_comb begin
    if (events_push) begin
      command = {KIND_EVENTS, 30'd0, dropped_pending, malformed_pending};
    end else if (packet_type == TYPE_ROI) begin
      command = {KIND_ROI, roi_descriptor};
    end else if (packet_type == TYPE_WRITE) begin
      command = {KIND_WRITE, 6'd0, payload[39:0]};
    end else begin
      command = {KIND_READ, 6'd0, payload[7:0], 32'd0};
    end
  end

endmodule
