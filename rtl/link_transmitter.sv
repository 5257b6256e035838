module link_transmitter (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        record_empty,
  input  logic [32:0] record_entry,
  output logic        record_pop,

  output logic        link_out_clk,
  output logic        link_out_valid,
  output logic [15:0] link_out_data
);

  localparam logic [15:0] MARKER = 16'hA55A;

  // beat selection
  // the marker is sent in the cycle before a start word, and marker_sent lasts
  // one cycle only, so a fifo emptied by a flush cannot leave a start word unmarked.
  // After a reset the words up to the next start word belong to the record that the
  // reset cut, so they are popped and dropped.
  logic        active;
  logic        discarding;
  logic        head_valid;
  logic        head_start;
  logic [31:0] head_word;
  logic        head_dropped;
  logic        marker_sent;
  logic        send_marker;
  logic        send_word;

  assign head_valid = active & ~record_empty;
  assign head_start = record_entry[32];
  assign head_word = record_entry[31:0];
  assign head_dropped = discarding & ~head_start;
  assign send_marker = head_valid & head_start & ~marker_sent;
  assign send_word = head_valid & ~head_dropped & (~head_start | marker_sent);
  assign record_pop = send_word | (head_valid & head_dropped);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      active <= 1'b0;
      discarding <= 1'b1;
      marker_sent <= 1'b0;
    end else begin
      active <= 1'b1;
      if (head_valid && head_start) begin
        discarding <= 1'b0;
      end
      marker_sent <= send_marker;
    end
  end

  // beats
  // both beats of a word are registered here, the rising beat is then taken on the
  // falling edge and the falling beat on the next rising edge. These registers have no
  // reset: the logic in front of them is cleared instead, so that they take an idle
  // beat pair at the next rising edge and a reset always falls between two words.
  logic [16:0] rise_beat;
  logic [16:0] fall_beat;
  logic [16:0] rise_beat_held;
  logic [16:0] fall_beat_held;

  always_comb begin
    if (send_marker) begin
      rise_beat = {1'b1, MARKER};
    end else if (send_word) begin
      rise_beat = {1'b1, head_word[31:16]};
    end else begin
      rise_beat = '0;
    end
  end

  assign fall_beat = send_word ? {1'b1, head_word[15:0]} : 17'd0;

  always_ff @(posedge clock) begin
    rise_beat_held <= rise_beat;
    fall_beat_held <= fall_beat;
  end

  // ddr outputs
  ddr_output #(
    .WIDTH        (17),
    .DELAY_STAGES (3)
  ) u_ddr_data (
    .clock     (clock),
    .rise_data (rise_beat_held),
    .fall_data (fall_beat_held),
    .ddr_data  ({link_out_valid, link_out_data})
  );

  ddr_output #(
    .WIDTH (1)
  ) u_ddr_clock (
    .clock     (clock),
    .rise_data (1'b1),
    .fall_data (1'b0),
    .ddr_data  (link_out_clk)
  );

endmodule
