module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 8
) (
  input  logic             scan_mode,
  input  logic             scan_enable,

  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int POINTER_WIDTH = ADDRESS_WIDTH + 1;

  // whole-fifo reset
  // each side is held until the other side's reset has been released and has
  // crossed, so that neither side can move a pointer the other still holds at zero
  logic read_reset_in_write_n;
  logic write_reset_in_read_n;
  logic write_side_reset_n;
  logic read_side_reset_n;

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

  reset_sync u_read_reset_in_write (
    .clock        (write_clock),
    .reset_n      (read_reset_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (read_reset_in_write_n)
  );

  reset_sync u_write_reset_in_read (
    .clock        (read_clock),
    .reset_n      (write_reset_n),
    .scan_mode    (scan_mode),
    .sync_reset_n (write_reset_in_read_n)
  );

  assign write_side_reset_n = write_reset_n & read_reset_in_write_n;
  assign read_side_reset_n = read_reset_n & write_reset_in_read_n;

  // write pointer

  assign write_accept = write_enable & ~full;
  assign write_binary_next = write_binary + POINTER_WIDTH'(write_accept);
  assign write_gray_next = (write_binary_next >> 1) ^ write_binary_next;

  always_ff @(posedge write_clock or negedge write_side_reset_n) begin
    if (!write_side_reset_n) begin
      write_binary <= '0;
      write_gray <= '0;
      full <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
      full <= write_gray_next == {~read_gray_in_write[POINTER_WIDTH-1 -: 2], read_gray_in_write[POINTER_WIDTH-3:0]};
    end
  end

  assign write_full = full;

  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .reset_n  (write_side_reset_n),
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

  assign read_accept = read_enable & ~empty;
  assign read_binary_next = read_binary + POINTER_WIDTH'(read_accept);
  assign read_gray_next = (read_binary_next >> 1) ^ read_binary_next;

  always_ff @(posedge read_clock or negedge read_side_reset_n) begin
    if (!read_side_reset_n) begin
      read_binary <= '0;
      read_gray <= '0;
      empty <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray <= read_gray_next;
      empty <= read_gray_next == write_gray_in_read;
    end
  end

  assign read_empty = empty;
  assign read_data = storage[read_binary[ADDRESS_WIDTH-1:0]];

  sync_cell #(
    .WIDTH (POINTER_WIDTH)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .reset_n  (read_side_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_in_read)
  );

endmodule
