module frame_writer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        pixel_available,
  output logic        pixel_pop,
  input  logic        pixel_overrun,
  input  logic        pixel_sof,
  input  logic [1:0]  pixel_word,
  input  logic [63:0] pixel_data,
  input  logic        pixel_in_reset,

  input  logic        frame_next_write,
  input  logic [7:0]  frame_next_value,
  output logic [7:0]  frame_next_number,

  output logic [1:0]  ring_holds,
  output logic [7:0]  ring_frame0,
  output logic [7:0]  ring_frame1,
  output logic [9:0]  ring_rows0,
  output logic [9:0]  ring_rows1,
  output logic        writing,
  output logic        writing_ring,
  output logic [9:0]  rows_begun,
  output logic        previous_valid,
  output logic [7:0]  previous_frame,
  output logic [9:0]  previous_rows,

  output logic        frame_started,
  output logic        frame_short,
  output logic        frame_overrun,
  output logic        frame_finished,

  output logic [11:0] write_bank_select,
  output logic [8:0]  write_address,
  output logic [63:0] write_data
);

  localparam logic [9:0] FRAME_ROWS = 10'd768;

  logic       entry;
  logic       take_overrun;
  logic       take_start;
  logic       take_word;
  logic       row_opens;
  logic       row_closes;
  logic       frame_complete;
  logic       frame_abort;
  logic [7:0] start_number;
  logic       start_ring;
  logic       target_ring;
  logic [5:0] bank;
  logic [6:0] bank_base;
  logic [5:0] target_bank;
  logic [6:0] target_base;
  logic       write_clock;

  // entry decode
  // the fifo is drained while the writer is in reset, so that stale rows never
  // reach a frame that starts after the release
  assign pixel_pop = pixel_available;

  assign entry = pixel_available && !pixel_in_reset;
  assign take_overrun = entry && pixel_overrun;
  assign take_start = entry && !pixel_overrun && pixel_sof;
  assign take_word = entry && !pixel_overrun && (pixel_sof || writing);
  assign row_opens = take_word && pixel_word == 2'd0;
  assign row_closes = take_word && pixel_word == 2'd3;
  assign frame_complete = row_closes && rows_begun == FRAME_ROWS;
  assign frame_abort = pixel_in_reset && writing;

  assign start_number = frame_next_write ? frame_next_value : frame_next_number;
  assign start_ring = start_number[0];
  assign target_ring = pixel_sof ? start_ring : writing_ring;

  // bank and address of this word
  assign target_bank = pixel_sof ? 6'b000001 : bank;
  assign target_base = pixel_sof ? 7'd0 : bank_base;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank <= 6'b000001;
      bank_base <= 7'd0;
    end else if (take_start) begin
      bank <= 6'b000001;
      bank_base <= 7'd0;
    end else if (row_closes) begin
      bank <= {bank[4:0], bank[5]};
      if (bank[5]) begin
        bank_base <= bank_base + 7'd1;
      end
    end
  end

  // write request
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_bank_select <= '0;
    end else if (!take_word) begin
      write_bank_select <= '0;
    end else if (target_ring) begin
      write_bank_select <= {target_bank, 6'b000000};
    end else begin
      write_bank_select <= {6'b000000, target_bank};
    end
  end

  // data and address matter only with a bank selected, so they load on every pop
  clock_gate u_write_gate (
    .clock       (clock),
    .enable      (pixel_pop),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address <= {target_base, pixel_word};
    write_data <= pixel_data;
  end

  // frame numbering
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_next_number <= 8'd0;
    end else if (take_start) begin
      frame_next_number <= start_number + 8'd1;
    end else if (frame_next_write) begin
      frame_next_number <= frame_next_value;
    end
  end

  // ring being written
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writing <= 1'b0;
      writing_ring <= 1'b0;
      rows_begun <= 10'd0;
    end else if (frame_abort) begin
      writing <= 1'b0;
    end else if (take_start) begin
      writing <= 1'b1;
      writing_ring <= start_ring;
      rows_begun <= 10'd1;
    end else if (frame_complete) begin
      writing <= 1'b0;
    end else if (row_opens) begin
      rows_begun <= rows_begun + 10'd1;
    end
  end

  // frame that the started ring held before
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      previous_valid <= 1'b0;
      previous_frame <= 8'd0;
      previous_rows <= 10'd0;
    end else if (frame_abort) begin
      previous_valid <= 1'b0;
    end else if (take_start) begin
      if (start_ring) begin
        previous_valid <= ring_holds[1] || (writing && writing_ring);
        previous_frame <= ring_frame1;
        previous_rows <= ring_rows1;
      end else begin
        previous_valid <= ring_holds[0] || (writing && !writing_ring);
        previous_frame <= ring_frame0;
        previous_rows <= ring_rows0;
      end
    end else if (frame_complete) begin
      previous_valid <= 1'b0;
    end
  end

  // ring contents
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_holds <= 2'b00;
      ring_frame0 <= 8'd0;
      ring_frame1 <= 8'd0;
      ring_rows0 <= 10'd0;
      ring_rows1 <= 10'd0;
    end else if (frame_abort) begin
      ring_holds[writing_ring] <= 1'b1;
    end else if (take_start) begin
      if (writing) begin
        ring_holds[writing_ring] <= 1'b1;
      end
      ring_holds[start_ring] <= 1'b0;
      if (start_ring) begin
        ring_frame1 <= start_number;
        ring_rows1 <= 10'd0;
      end else begin
        ring_frame0 <= start_number;
        ring_rows0 <= 10'd0;
      end
    end else if (row_closes) begin
      if (frame_complete) begin
        ring_holds[target_ring] <= 1'b1;
      end
      if (target_ring) begin
        ring_rows1 <= rows_begun;
      end else begin
        ring_rows0 <= rows_begun;
      end
    end
  end

  // events
  // every pixel reset is a frame event, also with no frame being written, so that a
  // waiting roi is resolved again at once
  logic pixel_in_reset_previous;
  logic pixel_reset_start;

  assign pixel_reset_start = pixel_in_reset && !pixel_in_reset_previous;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_in_reset_previous <= 1'b1;
      frame_started <= 1'b0;
      frame_short <= 1'b0;
      frame_overrun <= 1'b0;
      frame_finished <= 1'b0;
    end else begin
      pixel_in_reset_previous <= pixel_in_reset;
      frame_started <= take_start;
      frame_short <= take_start && writing;
      frame_overrun <= take_overrun;
      frame_finished <= frame_abort || pixel_reset_start || frame_complete || (take_start && writing);
    end
  end

endmodule
