module crc32 (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        initialize,
  input  logic        update,
  input  logic [31:0] data,
  output logic [31:0] checksum
);

  localparam logic [31:0] POLYNOMIAL_REFLECTED = 32'hEDB88320;

  logic [31:0] remainder;
  logic [31:0] remainder_next;
  logic        feedback;

  // one word per cycle, bytes from the most significant, each byte from its bit 0
  always_comb begin
    remainder_next = remainder;
    feedback = 1'b0;
    for (int index = 0; index < 32; index++) begin
      feedback = remainder_next[0] ^ data[24 - 8 * (index / 8) + index % 8];
      remainder_next = {1'b0, remainder_next[31:1]} ^ (POLYNOMIAL_REFLECTED & {32{feedback}});
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= 32'hFFFFFFFF;
    end else if (initialize) begin
      remainder <= 32'hFFFFFFFF;
    end else if (update) begin
      remainder <= remainder_next;
    end
  end

  assign checksum = ~remainder;

endmodule
