module command_decoder (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        command_empty,
  input  logic [47:0] command,
  output logic        command_pop,

  input  logic        queue_in_reset,

  output logic        push,
  output logic [45:0] push_descriptor,
  input  logic        full,
  output logic        roi_dropped,

  output logic        register_write,
  output logic [7:0]  register_address,
  output logic [31:0] register_write_data,
  input  logic [31:0] register_read_data,

  output logic        read_request_valid,
  output logic [7:0]  read_request_address,
  output logic [31:0] read_request_data,
  input  logic        read_request_ready,

  output logic        link_errors_valid,
  output logic [7:0]  link_malformed_count,
  output logic [7:0]  link_dropped_count
);

  localparam logic [1:0] KIND_EVENTS = 2'd0;
  localparam logic [1:0] KIND_ROI = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;
  localparam logic [1:0] KIND_READ = 2'd3;

  // command register
  // a register read waits at the fifo head while the previous read is still
  // pending at the framer, while every other kind is taken one per cycle
  logic        command_valid;
  logic [47:0] command_held;
  logic        head_is_read;
  logic        read_busy;
  logic        command_clock;

  assign head_is_read = command[47:46] == KIND_READ;
  assign read_busy = read_request_valid | (command_valid & command_held[47:46] == KIND_READ);
  assign command_pop = ~command_empty & ~(head_is_read & read_busy);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= command_pop;
    end
  end

  // the held command loads whenever the fifo is not empty, also with a read waiting at the
  // head. it is used only under command_valid, and the gate enable carries no fifo entry bits
  clock_gate u_command_gate (
    .clock       (clock),
    .enable      (~command_empty),
    .test_enable (scan_enable),
    .gated_clock (command_clock)
  );

  always_ff @(posedge command_clock) begin
    command_held <= command;
  end

  // roi push
  logic is_roi;

  assign is_roi = command_valid & command_held[47:46] == KIND_ROI;
  assign push = is_roi & ~full & ~queue_in_reset;
  assign push_descriptor = command_held[45:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      roi_dropped <= 1'b0;
    end else begin
      roi_dropped <= is_roi & (full | queue_in_reset);
    end
  end

  // register access
  assign register_write = command_valid & command_held[47:46] == KIND_WRITE;
  assign register_address = command_held[39:32];
  assign register_write_data = command_held[31:0];

  // register read request
  // a read is dropped while the framer is held in reset, so that it cannot block
  // the commands behind it
  logic read_take;
  logic request_clock;

  assign read_take = command_valid & command_held[47:46] == KIND_READ & ~queue_in_reset;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_request_valid <= 1'b0;
    end else if (read_take) begin
      read_request_valid <= 1'b1;
    end else if (read_request_ready || queue_in_reset) begin
      read_request_valid <= 1'b0;
    end
  end

  clock_gate u_request_gate (
    .clock       (clock),
    .enable      (read_take),
    .test_enable (scan_enable),
    .gated_clock (request_clock)
  );

  always_ff @(posedge request_clock) begin
    read_request_address <= command_held[39:32];
    read_request_data <= register_read_data;
  end

  // link error events
  assign link_errors_valid = command_valid & command_held[47:46] == KIND_EVENTS;
  assign link_malformed_count = command_held[7:0];
  assign link_dropped_count = command_held[15:8];

endmodule
