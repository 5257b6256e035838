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
  // one cycle only, so a fifo emptied by a reset cannot leave a start word unmarked
  logic        head_start;
  logic [31:0] head_word;
  logic        marker_sent;
  logic        send_marker;
  logic        send_word;

  assign head_start = record_entry[32];
  assign head_word = record_entry[31:0];
  assign send_marker = ~record_empty & head_start & ~marker_sent;
  assign send_word = ~record_empty & (~head_start | marker_sent);
  assign record_pop = send_word;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      marker_sent <= 1'b0;
    end else begin
      marker_sent <= send_marker;
    end
  end

  // beats
  // both beats of a word are registered here, the rising beat is then taken on the
  // falling edge and the falling beat on the next rising edge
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

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      rise_beat_held <= '0;
      fall_beat_held <= '0;
    end else begin
      rise_beat_held <= rise_beat;
      fall_beat_held <= fall_beat;
    end
  end

  // ddr outputs
  ddr_output #(
    .WIDTH        (17),
    .DELAY_STAGES (3)
  ) u_ddr_data (
    .clock     (clock),
    .reset_n   (reset_n),
    .rise_data (rise_beat_held),
    .fall_data (fall_beat_held),
    .ddr_data  ({link_out_valid, link_out_data})
  );

  ddr_output #(
    .WIDTH (1)
  ) u_ddr_clock (
    .clock     (clock),
    .reset_n   (reset_n),
    .rise_data (1'b1),
    .fall_data (1'b0),
    .ddr_data  (link_out_clk)
  );

endmodule
