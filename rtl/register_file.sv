module register_file (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        por_n,
  input  logic        scan_enable,

  input  logic        register_write,
  input  logic [7:0]  register_address,
  input  logic [31:0] register_write_data,
  output logic [31:0] register_read_data,

  input  logic        soft_reset_write,
  input  logic [2:0]  soft_reset_domains,
  output logic        core_soft_reset,
  output logic        pixel_soft_reset,
  output logic        link_soft_reset,

  output logic        aligned,
  output logic        frame_next_write,
  output logic [7:0]  frame_next_value,
  input  logic        pixel_in_reset,
  input  logic        bist_mode,

  input  logic [7:0]  frame_next_number,
  input  logic [1:0]  ring_holds,
  input  logic [7:0]  ring_frame0,
  input  logic [7:0]  ring_frame1,
  input  logic        writing,
  input  logic        writing_ring,
  input  logic [5:0]  occupancy,
  input  logic        waiting,
  input  logic        wait_limit_record,

  input  logic        roi_dropped,
  input  logic        link_errors_valid,
  input  logic [7:0]  link_malformed_count,
  input  logic [7:0]  link_dropped_count,
  input  logic        frame_started,
  input  logic        frame_short,
  input  logic        frame_overrun
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_SCRATCH = 8'h01;
  localparam logic [7:0] ADDRESS_FRAME_NEXT = 8'h03;
  localparam logic [7:0] ADDRESS_STATUS = 8'h04;
  localparam logic [7:0] ADDRESS_ROI_DROPPED = 8'h05;
  localparam logic [7:0] ADDRESS_LINK_ERRORS = 8'h06;
  localparam logic [7:0] ADDRESS_PIXEL_ERRORS = 8'h07;
  localparam logic [7:0] ADDRESS_FRAME_COUNT = 8'h08;

  localparam logic [31:0] CHIP_ID = 32'h4B46_0001;
  localparam logic [4:0] SOFT_RESET_LAST = 5'd31;

  logic write_scratch;
  logic write_frame_next;

  assign write_scratch = register_write & (register_address == ADDRESS_SCRATCH);
  assign write_frame_next = register_write & (register_address == ADDRESS_FRAME_NEXT);

  // soft reset pulses
  // the pulse generator runs on rst_n alone, so that a core pulse does not cut
  // itself short. a second write during a pulse adds its domains and restarts it.
  // A core reset resets the pixel domain with it, from one register, because the
  // pulse crosses into pix_clk through a synchronizer.
  logic [4:0] soft_reset_count;
  logic       soft_reset_active;

  always_ff @(posedge clock or negedge por_n) begin
    if (!por_n) begin
      soft_reset_count <= '0;
      soft_reset_active <= 1'b0;
      core_soft_reset <= 1'b0;
      pixel_soft_reset <= 1'b0;
      link_soft_reset <= 1'b0;
    end else if (soft_reset_write && soft_reset_domains != 3'd0) begin
      soft_reset_count <= '0;
      soft_reset_active <= 1'b1;
      core_soft_reset <= core_soft_reset | soft_reset_domains[0];
      pixel_soft_reset <= pixel_soft_reset | soft_reset_domains[1] | soft_reset_domains[0];
      link_soft_reset <= link_soft_reset | soft_reset_domains[2];
    end else if (soft_reset_active) begin
      soft_reset_count <= soft_reset_count + 5'd1;
      if (soft_reset_count == SOFT_RESET_LAST) begin
        soft_reset_active <= 1'b0;
        core_soft_reset <= 1'b0;
        pixel_soft_reset <= 1'b0;
        link_soft_reset <= 1'b0;
      end
    end
  end

  // aligned flag
  logic pixel_in_reset_previous;

  always_ff @(posedge clock or negedge por_n) begin
    if (!por_n) begin
      aligned <= 1'b1;
      pixel_in_reset_previous <= 1'b1;
    end else begin
      pixel_in_reset_previous <= pixel_in_reset;
      if (bist_mode || (pixel_in_reset && !pixel_in_reset_previous)) begin
        aligned <= 1'b0;
      end else if (soft_reset_write && soft_reset_domains[0]) begin
        aligned <= 1'b0;
      end else if (write_frame_next) begin
        aligned <= 1'b1;
      end
    end
  end

  // frame number
  assign frame_next_write = write_frame_next;
  assign frame_next_value = register_write_data[7:0];

  // scratch
  logic [31:0] scratch;
  logic        scratch_clock;

  clock_gate u_scratch_gate (
    .clock       (clock),
    .enable      (write_scratch),
    .test_enable (scan_enable),
    .gated_clock (scratch_clock)
  );

  always_ff @(posedge scratch_clock or negedge reset_n) begin
    if (!reset_n) begin
      scratch <= '0;
    end else begin
      scratch <= register_write_data;
    end
  end

  // counters
  logic [15:0] roi_dropped_count;
  logic [15:0] malformed_count;
  logic [15:0] command_dropped_count;
  logic [15:0] overrun_count;
  logic [15:0] short_count;
  logic [15:0] started_count;
  logic        counter_clock;

  function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [7:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + {9'd0, increment};
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // one gate serves all six counters, so each adds zero when its own event is absent
  clock_gate u_counter_gate (
    .clock       (clock),
    .enable      (roi_dropped | link_errors_valid | frame_overrun | frame_short | frame_started),
    .test_enable (scan_enable),
    .gated_clock (counter_clock)
  );

  always_ff @(posedge counter_clock or negedge reset_n) begin
    if (!reset_n) begin
      roi_dropped_count <= '0;
      malformed_count <= '0;
      command_dropped_count <= '0;
      overrun_count <= '0;
      short_count <= '0;
      started_count <= '0;
    end else begin
      roi_dropped_count <= saturating_add(roi_dropped_count, {7'd0, roi_dropped});
      malformed_count <= saturating_add(malformed_count, link_errors_valid ? link_malformed_count : 8'd0);
      command_dropped_count <= saturating_add(command_dropped_count, link_errors_valid ? link_dropped_count : 8'd0);
      overrun_count <= saturating_add(overrun_count, {7'd0, frame_overrun});
      short_count <= saturating_add(short_count, {7'd0, frame_short});
      started_count <= saturating_add(started_count, {7'd0, frame_started});
    end
  end

  // wait limit seen, STATUS bit 6 from release 1.3: set by a record made with the
  // wait-limit flag and cleared only with the counters (rst_n and a core soft reset)
  logic wait_limit_seen;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      wait_limit_seen <= 1'b0;
    end else if (wait_limit_record) begin
      wait_limit_seen <= 1'b1;
    end
  end

  // read mux
  always_comb begin
    case (register_address)
      ADDRESS_ID: register_read_data = CHIP_ID;
      ADDRESS_SCRATCH: register_read_data = scratch;
      ADDRESS_FRAME_NEXT: register_read_data = {24'd0, frame_next_number};
      ADDRESS_STATUS: register_read_data = {2'd0, occupancy, ring_frame1, ring_frame0, 1'b0, wait_limit_seen, waiting, writing_ring, writing, ring_holds, aligned};
      ADDRESS_ROI_DROPPED: register_read_data = {16'd0, roi_dropped_count};
      ADDRESS_LINK_ERRORS: register_read_data = {command_dropped_count, malformed_count};
      ADDRESS_PIXEL_ERRORS: register_read_data = {short_count, overrun_count};
      ADDRESS_FRAME_COUNT: register_read_data = {16'd0, started_count};
      default: register_read_data = 32'd0;
    endcase
  end

endmodule
