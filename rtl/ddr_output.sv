module ddr_output #(
  parameter int WIDTH = 1,
  parameter int DELAY_STAGES = 0
) (
  input  logic             clock,
  input  logic [WIDTH-1:0] rise_data,
  input  logic [WIDTH-1:0] fall_data,
  output logic [WIDTH-1:0] ddr_data
);

  logic             inverted_clock;
  logic [WIDTH-1:0] rise_held;
  logic [WIDTH-1:0] fall_held;

  assign inverted_clock = ~clock;

  // each beat is taken in the half cycle before its own, so that a register never
  // changes while the mux passes it and every port transition comes from the select.
  // The stage has no reset, because a reset at any other point than a whole cycle
  // would cut a word between its beats or shorten a pulse of the forwarded clock.
  always_ff @(posedge inverted_clock) begin
    rise_held <= rise_data;
  end

  always_ff @(posedge clock) begin
    fall_held <= fall_data;
  end

  // the clock selects the beat through a kit mux, so that the select path is the
  // same cell for data and the forwarded clock and is never restructured
  logic [WIDTH-1:0] selected;

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
    sg13g2_mux2_1 u_mux (
      .A0 (fall_held[bit_index]),
      .A1 (rise_held[bit_index]),
      .S  (clock),
      .X  (selected[bit_index])
    );
  end

  // data and forwarded clock leave through equal paths, so the receiver's hold at
  // the launching edge has no margin. Delay cells on the data side give it about
  // 2 ns at the slow corner and 0.9 ns at the fast one, which setup can spare.
  if (DELAY_STAGES == 0) begin : gen_direct
    assign ddr_data = selected;
  end else begin : gen_delayed
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : gen_bit
      logic [DELAY_STAGES:0] chain;

      assign chain[0] = selected[bit_index];
      assign ddr_data[bit_index] = chain[DELAY_STAGES];

      for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : gen_stage
        sg13g2_dlygate4sd3_1 u_delay (
          .A (chain[stage]),
          .X (chain[stage + 1])
        );
      end
    end
  end

endmodule
