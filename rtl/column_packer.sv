module column_packer #(
  parameter int SLOT_COUNT = 16,
  parameter int STALL_LEVEL = 5,
  parameter int BOUND_COUNT = 4
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        column_valid,
  input  logic [4:0]  column_first,
  input  logic [4:0]  column_last,
  output logic        column_ready,

  input  logic        read_valid,
  input  logic [63:0] read_data,
  input  logic        read_lost,
  input  logic [1:0]  read_word,
  input  logic        read_row_last,
  input  logic        read_roi_last,
  output logic        read_stall,

  output logic        entry_push,
  output logic [31:0] entry_word,
  output logic [3:0]  entry_row_end,
  output logic [3:0]  entry_row_lost,
  output logic        entry_last,
  input  logic        entry_full
);

  localparam int SLOT_BITS = $clog2(SLOT_COUNT);
  localparam int BOUND_BITS = $clog2(BOUND_COUNT);
  localparam int SLOT_WIDTH = 69;

  // column bounds of the data records whose reads are still to arrive
  logic [4:0]            bound_first [BOUND_COUNT];
  logic [4:0]            bound_last [BOUND_COUNT];
  logic [BOUND_BITS-1:0] bound_write_pointer;
  logic [BOUND_BITS-1:0] bound_read_pointer;
  logic [BOUND_BITS:0]   bound_level;
  logic [BOUND_BITS:0]   bound_level_next;
  logic                  bound_pop;

  assign bound_pop = read_valid && read_roi_last;

  always_comb begin
    bound_level_next = bound_level;
    if (column_valid && !bound_pop) begin
      bound_level_next = bound_level + 1'b1;
    end else if (bound_pop && !column_valid) begin
      bound_level_next = bound_level - 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bound_write_pointer <= '0;
      bound_read_pointer <= '0;
      bound_level <= '0;
      column_ready <= 1'b0;
    end else begin
      if (column_valid) begin
        bound_write_pointer <= bound_write_pointer + 1'b1;
      end
      if (bound_pop) begin
        bound_read_pointer <= bound_read_pointer + 1'b1;
      end
      bound_level <= bound_level_next;
      column_ready <= bound_level_next != (BOUND_BITS + 1)'(BOUND_COUNT);
    end
  end

  always_ff @(posedge clock) begin
    if (column_valid) begin
      bound_first[bound_write_pointer] <= column_first;
      bound_last[bound_write_pointer] <= column_last;
    end
  end

  // column select
  // the selected bytes of a read move to the top of the word in column order,
  // and the bytes below them are zero
  logic [4:0]  current_first;
  logic [4:0]  current_last;
  logic [2:0]  byte_start;
  logic [2:0]  byte_end;
  logic [2:0]  byte_span;
  logic [63:0] aligned;
  logic [63:0] selected;

  // the bounds at the head are held in registers, so that the pointer's mux lies
  // ahead of them and not on the path from a read into its slot
  logic [BOUND_BITS-1:0] bound_head_next;

  assign bound_head_next = bound_read_pointer + BOUND_BITS'(bound_pop);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current_first <= 5'd0;
      current_last <= 5'd0;
    end else if (column_valid && bound_write_pointer == bound_head_next) begin
      current_first <= column_first;
      current_last <= column_last;
    end else begin
      current_first <= bound_first[bound_head_next];
      current_last <= bound_last[bound_head_next];
    end
  end

  assign byte_start = read_word == current_first[4:3] ? current_first[2:0] : 3'd0;
  assign byte_end = read_word == current_last[4:3] ? current_last[2:0] : 3'd7;
  assign byte_span = byte_end - byte_start;
  assign aligned = read_data >> {byte_start, 3'b000};

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (3'(lane) <= byte_span) begin
        selected[63 - 8 * lane -: 8] = aligned[8 * lane +: 8];
      end else begin
        selected[63 - 8 * lane -: 8] = 8'd0;
      end
    end
  end

  // read slots
  logic [SLOT_BITS-1:0]  slot_write_pointer;
  logic [SLOT_COUNT-1:0] slot_read_select;
  logic [SLOT_BITS:0]    slot_level;
  logic [SLOT_BITS:0]    slot_level_next;
  logic [SLOT_WIDTH-1:0] slot_input;
  logic [SLOT_WIDTH-1:0] slot_entry [SLOT_COUNT];
  logic [SLOT_WIDTH-1:0] head_entry;
  logic                  take;

  assign slot_input = {read_roi_last, read_row_last, byte_span, selected};

  for (genvar slot = 0; slot < SLOT_COUNT; slot++) begin : gen_slot
    logic                  slot_clock;
    logic [SLOT_WIDTH-1:0] slot_data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (read_valid && slot_write_pointer == SLOT_BITS'(slot)),
      .test_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      slot_data <= slot_input;
    end

    assign slot_entry[slot] = slot_data;
  end

  always_comb begin
    slot_level_next = slot_level;
    if (read_valid && !take) begin
      slot_level_next = slot_level + 1'b1;
    end else if (take && !read_valid) begin
      slot_level_next = slot_level - 1'b1;
    end
  end

  // read_stall is high in every cycle whose level is STALL_LEVEL or more. A read
  // requested while it was low arrives at most 9 cycles later (the extractor's
  // request register and 8 cycles of read latency), so at most STALL_LEVEL + 9
  // slots are ever filled and SLOT_COUNT must not be smaller
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_write_pointer <= '0;
      slot_read_select <= SLOT_COUNT'(1);
      slot_level <= '0;
      read_stall <= 1'b1;
    end else begin
      if (read_valid) begin
        slot_write_pointer <= slot_write_pointer + 1'b1;
      end
      if (take) begin
        slot_read_select <= {slot_read_select[SLOT_COUNT-2:0], slot_read_select[SLOT_COUNT-1]};
      end
      slot_level <= slot_level_next;
      read_stall <= slot_level_next >= (SLOT_BITS + 1)'(STALL_LEVEL);
    end
  end

  // row status, one entry for each row whose last read has arrived
  logic                  row_lost_seen;
  logic                  row_lost_now;
  logic                  row_push;
  logic                  row_pop;
  logic [SLOT_BITS-1:0]  row_write_pointer;
  logic [SLOT_BITS-1:0]  row_read_pointer;
  logic [SLOT_BITS:0]    row_level;
  logic [SLOT_COUNT-1:0] row_lost;
  logic                  head_lost;

  assign row_lost_now = row_lost_seen || read_lost;
  assign row_push = read_valid && read_row_last;
  assign head_lost = row_lost[row_read_pointer];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      row_lost_seen <= 1'b0;
      row_write_pointer <= '0;
      row_read_pointer <= '0;
      row_level <= '0;
      row_lost <= '0;
    end else begin
      if (read_valid) begin
        row_lost_seen <= row_lost_now && !read_row_last;
      end
      if (row_push) begin
        row_lost[row_write_pointer] <= row_lost_now;
        row_write_pointer <= row_write_pointer + 1'b1;
      end
      if (row_pop) begin
        row_read_pointer <= row_read_pointer + 1'b1;
      end
      if (row_push && !row_pop) begin
        row_level <= row_level + 1'b1;
      end else if (row_pop && !row_push) begin
        row_level <= row_level - 1'b1;
      end
    end
  end

  // byte packing
  // a read is taken only when its whole row has arrived, so the row is known lost
  // or kept before its first byte goes out. The last byte of every row carries
  // the row's mark into the output word that holds it.
  logic [63:0] head_bytes;
  logic [2:0]  head_span;
  logic        head_row_last;
  logic        head_roi_last;
  logic [3:0]  head_end_position;
  logic [87:0] pack_buffer;
  logic [87:0] pack_buffer_next;
  logic [10:0] pack_end;
  logic [10:0] pack_end_next;
  logic [10:0] pack_lost;
  logic [10:0] pack_lost_next;
  logic [3:0]  pack_fill;
  logic [3:0]  fill_after;
  logic        pack_tail;
  logic        emit;
  logic        final_word;

  // the read pointer is one-hot, so that the head select is one gate level per slot
  always_comb begin
    head_entry = '0;
    for (int slot = 0; slot < SLOT_COUNT; slot++) begin
      head_entry = head_entry | (slot_entry[slot] & {SLOT_WIDTH{slot_read_select[slot]}});
    end
  end

  assign head_roi_last = head_entry[68];
  assign head_row_last = head_entry[67];
  assign head_span = head_entry[66:64];
  assign head_bytes = head_lost ? 64'd0 : head_entry[63:0];

  assign emit = !entry_full && (pack_fill >= 4'd4 || (pack_tail && pack_fill != 4'd0));
  assign final_word = emit && pack_tail && pack_fill <= 4'd4;

  always_comb begin
    fill_after = pack_fill;
    if (emit && pack_fill >= 4'd4) begin
      fill_after = pack_fill - 4'd4;
    end else if (emit) begin
      fill_after = 4'd0;
    end
  end

  // the bytes of the next ROI wait until the last word of this one has gone
  assign take = row_level != '0 && !pack_tail && fill_after < 4'd4;
  assign row_pop = take && head_row_last;
  assign head_end_position = fill_after + {1'b0, head_span};

  always_comb begin
    pack_buffer_next = pack_buffer;
    pack_end_next = pack_end;
    pack_lost_next = pack_lost;
    if (emit) begin
      pack_buffer_next = pack_buffer << 32;
      pack_end_next = pack_end << 4;
      pack_lost_next = pack_lost << 4;
    end
    if (take) begin
      pack_buffer_next = pack_buffer_next | ({head_bytes, 24'd0} >> {fill_after[1:0], 3'b000});
    end
    if (row_pop) begin
      pack_end_next = pack_end_next | (11'h400 >> head_end_position);
      pack_lost_next = pack_lost_next | ({head_lost, 10'd0} >> head_end_position);
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pack_buffer <= '0;
      pack_end <= '0;
      pack_lost <= '0;
      pack_fill <= 4'd0;
      pack_tail <= 1'b0;
    end else begin
      pack_buffer <= pack_buffer_next;
      pack_end <= pack_end_next;
      pack_lost <= pack_lost_next;
      if (take) begin
        pack_fill <= fill_after + {1'b0, head_span} + 4'd1;
      end else begin
        pack_fill <= fill_after;
      end
      if (final_word) begin
        pack_tail <= 1'b0;
      end else if (take && head_roi_last) begin
        pack_tail <= 1'b1;
      end
    end
  end

  // output FIFO entry
  assign entry_push = emit;
  assign entry_word = pack_buffer[87:56];
  assign entry_row_end = pack_end[10:7];
  assign entry_row_lost = pack_lost[10:7];
  assign entry_last = final_word;

endmodule
