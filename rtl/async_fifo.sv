module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             scan_enable,

  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_flush,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_flush,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  logic [POINTER_WIDTH-1:0] write_binary;
  logic [POINTER_WIDTH-1:0] write_gray;
  logic [POINTER_WIDTH-1:0] write_binary_next;
  logic [POINTER_WIDTH-1:0] write_gray_next;
  logic [POINTER_WIDTH-1:0] read_gray_in_write;
  logic                     write_accept;
  logic                     full;

  logic [POINTER_WIDTH-1:0] read_binary;
  logic [POINTER_WIDTH-1:0] read_gray;
  logic [POINTER_WIDTH-1:0] read_binary_next;
  logic [POINTER_WIDTH-1:0] read_gray_next;
  logic [POINTER_WIDTH-1:0] write_gray_in_read;
  logic                     read_accept;
  logic                     empty;

  // flush handshake
  // a flush of either side empties the whole fifo. Each side clears its own pointer on its
  // own clock, and only while the other side is frozen, so that no pointer ever jumps under
  // a synchronizer whose output is in use. A frozen side reads full or empty from the
  // cycle after, and stays frozen for two cycles after the handshake ends, until its
  // synchronizers hold the other side's pointer again. The flags stay plain registers,
  // because the writer and the reader decide on them in one cycle.
  logic       write_request;
  logic       write_answered;
  logic       write_read_request_seen;
  logic [1:0] write_frozen_tail;
  logic       write_frozen;
  logic       write_clear;

  logic       read_request;
  logic       read_answered;
  logic       read_write_request_seen;
  logic [1:0] read_frozen_tail;
  logic       read_frozen;
  logic       read_clear;

  // handshake clocks
  // outside a flush every handshake register loads its own value, so each side clocks
  // them through a gate that is open while the side is frozen or its answer is high.
  // The gate closes only with the request, the answer and the frozen tail all low, and
  // then the answer synchronizer's input, the other side's echo of the request, is low
  // too, since the answer stays high until that echo has fallen.
  logic write_handshake_clock;
  logic read_handshake_clock;

  clock_gate u_write_handshake_gate (
    .clock       (write_clock),
    .enable      (write_frozen | write_answered),
    .test_enable (scan_enable),
    .gated_clock (write_handshake_clock)
  );

  clock_gate u_read_handshake_gate (
    .clock       (read_clock),
    .enable      (read_frozen | read_answered),
    .test_enable (scan_enable),
    .gated_clock (read_handshake_clock)
  );

  // write side handshake
  always_ff @(posedge write_handshake_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_request <= 1'b0;
      write_frozen_tail <= 2'b00;
    end else begin
      if (!write_request) begin
        write_request <= write_flush & ~write_answered;
      end else if (write_answered && !write_flush) begin
        write_request <= 1'b0;
      end
      write_frozen_tail <= {write_frozen_tail[0], write_flush | write_request | write_read_request_seen};
    end
  end

  assign write_frozen = write_flush | write_request | write_read_request_seen | (|write_frozen_tail);
  assign write_clear = (write_request & write_answered) | write_read_request_seen;

  // read side handshake
  always_ff @(posedge read_handshake_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_request <= 1'b0;
      read_frozen_tail <= 2'b00;
    end else begin
      if (!read_request) begin
        read_request <= read_flush & ~read_answered;
      end else if (read_answered && !read_flush) begin
        read_request <= 1'b0;
      end
      read_frozen_tail <= {read_frozen_tail[0], read_flush | read_request | read_write_request_seen};
    end
  end

  assign read_frozen = read_flush | read_request | read_write_request_seen | (|read_frozen_tail);
  assign read_clear = (read_request & read_answered) | read_write_request_seen;

  // requests and answers
  // each side answers a request by echoing it, since seeing it has frozen that side
  sync_cell #(
    .WIDTH (1)
  ) u_read_request_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_request),
    .data_out (write_read_request_seen)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_write_request_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_request),
    .data_out (read_write_request_seen)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_write_answer_sync (
    .clock    (write_handshake_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_write_request_seen),
    .data_out (write_answered)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_read_answer_sync (
    .clock    (read_handshake_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_read_request_seen),
    .data_out (read_answered)
  );

  // write pointer
  assign write_full = full;
  assign write_accept = write_enable & ~write_full;
  assign write_binary_next = write_binary + POINTER_WIDTH'(write_accept);
  assign write_gray_next = (write_binary_next >> 1) ^ write_binary_next;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= write_frozen
            | write_gray_next == {~read_gray_in_write[POINTER_WIDTH-1 -: 2], read_gray_in_write[POINTER_WIDTH-3:0]};
    end
  end

  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_in_write)
  );

  // storage
  // one gated clock per entry, so an entry needs no load-enable mux
  logic [WIDTH-1:0] storage [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic             entry_clock;
    logic [WIDTH-1:0] entry_data;

    clock_gate u_gate (
      .clock       (write_clock),
      .enable      (write_accept && write_binary[ADDRESS_WIDTH-1:0] == ADDRESS_WIDTH'(entry)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign storage[entry] = entry_data;
  end

  // read pointer
  assign read_empty = empty;
  assign read_accept = read_enable & ~read_empty;
  assign read_binary_next = read_binary + POINTER_WIDTH'(read_accept);
  assign read_gray_next = (read_binary_next >> 1) ^ read_binary_next;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= read_frozen | read_gray_next == write_gray_in_read;
    end
  end

  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];

  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_in_read)
  );

endmodule
