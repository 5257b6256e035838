module output_fifo #(
  parameter int DEPTH = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        push,
  input  logic [31:0] push_word,
  input  logic [3:0]  push_row_end,
  input  logic [3:0]  push_row_lost,
  input  logic        push_last,
  output logic        full,

  output logic        available,
  input  logic        pop,
  output logic [31:0] head_word,
  output logic [3:0]  head_row_end,
  output logic [3:0]  head_row_lost,
  output logic        head_last
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);
  localparam int ENTRY_WIDTH = 41;

  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   level;
  logic [POINTER_WIDTH:0]   level_next;
  logic                     write_accept;
  logic                     read_accept;
  logic                     stored;
  logic [ENTRY_WIDTH-1:0]   push_entry;
  logic [ENTRY_WIDTH-1:0]   head_entry;
  logic [ENTRY_WIDTH-1:0]   storage [DEPTH];

  // the head entry sits in its own register, so the framer sees it straight
  // from flip-flops and not through the storage read mux
  assign write_accept = push && !full;
  assign read_accept = stored && (!available || pop);

  always_comb begin
    level_next = level;
    if (write_accept && !read_accept) begin
      level_next = level + 1'b1;
    end else if (read_accept && !write_accept) begin
      level_next = level - 1'b1;
    end
  end

  // pointers and flags
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      full <= 1'b0;
      stored <= 1'b0;
      available <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read_accept) begin
        read_pointer <= read_pointer + 1'b1;
      end
      level <= level_next;
      full <= level_next == (POINTER_WIDTH + 1)'(DEPTH);
      stored <= level_next != '0;
      if (read_accept) begin
        available <= 1'b1;
      end else if (pop) begin
        available <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (read_accept) begin
      head_entry <= storage[read_pointer];
    end
  end

  // storage, one gated clock per entry
  assign push_entry = {push_last, push_row_lost, push_row_end, push_word};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic                   entry_clock;
    logic [ENTRY_WIDTH-1:0] entry_data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (write_accept && write_pointer == POINTER_WIDTH'(entry)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= push_entry;
    end

    assign storage[entry] = entry_data;
  end

  assign head_word = head_entry[31:0];
  assign head_row_end = head_entry[35:32];
  assign head_row_lost = head_entry[39:36];
  assign head_last = head_entry[40];

endmodule
