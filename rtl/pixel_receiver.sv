module pixel_receiver (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        pix_valid,
  input  logic        pix_sof,
  input  logic [31:0] pix_data,

  output logic        entry_valid,
  output logic        entry_overrun,
  output logic        entry_sof,
  output logic [1:0]  entry_word,
  output logic [63:0] entry_data,

  output logic        active
);

  localparam logic [9:0] LAST_ROW = 10'd767;

  // reset state seen by the core
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
    end else begin
      active <= 1'b1;
    end
  end

  // input registers
  logic        beat_valid;
  logic        beat_sof;
  logic [31:0] beat_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
      beat_sof <= 1'b0;
    end else begin
      beat_valid <= pix_valid;
      beat_sof <= pix_sof & pix_valid;
    end
  end

  always_ff @(posedge clock) begin
    beat_data <= pix_data;
  end

  // beat position
  // row and beat give the position of the next beat. past_end is set after the
  // last beat of row 767, and started after the first pix_sof since reset
  logic        started;
  logic        past_end;
  logic        overrun_sent;
  logic [9:0]  row;
  logic [2:0]  beat;
  logic [31:0] low_half;
  logic        low_half_sof;
  logic        low_half_clock;

  logic        take_beat;
  logic        drop_beat;
  logic [9:0]  beat_row;
  logic [2:0]  beat_index;

  assign take_beat = beat_valid & (beat_sof | (started & ~past_end));
  assign drop_beat = beat_valid & ~beat_sof & started & past_end;
  assign beat_row = beat_sof ? 10'd0 : row;
  assign beat_index = beat_sof ? 3'd0 : beat;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      started <= 1'b0;
      past_end <= 1'b0;
      overrun_sent <= 1'b0;
      row <= '0;
      beat <= '0;
      low_half_sof <= 1'b0;
    end else if (take_beat) begin
      started <= 1'b1;
      beat <= beat_index + 3'd1;
      if (beat_index == 3'd7) begin
        row <= beat_row + 10'd1;
        past_end <= beat_row == LAST_ROW;
      end else begin
        row <= beat_row;
        past_end <= 1'b0;
      end
      if (beat_sof) begin
        overrun_sent <= 1'b0;
      end
      if (!beat_index[0]) begin
        low_half_sof <= beat_sof;
      end
    end else if (drop_beat) begin
      overrun_sent <= 1'b1;
    end
  end

  clock_gate u_low_half_gate (
    .clock       (clock),
    .enable      (take_beat & ~beat_index[0]),
    .test_enable (scan_enable),
    .gated_clock (low_half_clock)
  );

  always_ff @(posedge low_half_clock) begin
    low_half <= beat_data;
  end

  // fifo entry
  // a pix_sof that meets an unpaired pix_sof beat flushes that half word, so the
  // frame writer sees every frame start even when a frame ends after one beat.
  // the fifo drops an entry that finds it full, because pixel writes never wait
  logic flush_sof_word;
  logic word_done;
  logic overrun_first;
  logic entry_clock;

  assign flush_sof_word = take_beat & beat_sof & low_half_sof & beat[0];
  assign word_done = take_beat & beat_index[0];
  assign overrun_first = drop_beat & ~overrun_sent;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      entry_valid <= 1'b0;
      entry_overrun <= 1'b0;
      entry_sof <= 1'b0;
      entry_word <= '0;
    end else begin
      entry_valid <= word_done | flush_sof_word | overrun_first;
      entry_overrun <= overrun_first;
      entry_sof <= flush_sof_word | (word_done & low_half_sof);
      entry_word <= (overrun_first | flush_sof_word) ? 2'd0 : beat_index[2:1];
    end
  end

  clock_gate u_entry_gate (
    .clock       (clock),
    .enable      (word_done | flush_sof_word | overrun_first),
    .test_enable (scan_enable),
    .gated_clock (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    if (overrun_first) begin
      entry_data <= '0;
    end else begin
      entry_data <= {beat_data, low_half};
    end
  end

endmodule
