module crc32 (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        initialize,
  input  logic        update,
  input  logic [31:0] data,
  output logic [31:0] checksum,
  output logic        busy
);

  localparam logic [31:0] POLYNOMIAL_REFLECTED = 32'hEDB88320;

  logic [31:0] remainder;
  logic [31:0] data_term;
  logic        data_pending;

  // one word per cycle, bytes from the most significant, each byte from its bit 0
  // The update is linear, so the data's share is computed and registered one cycle
  // ahead of the remainder's, which halves the XOR depth of each stage.
  function automatic logic [31:0] advance(input logic [31:0] start, input logic [31:0] word);
    logic [31:0] value;
    logic        feedback;
    value = start;
    for (int index = 0; index < 32; index++) begin
      feedback = value[0] ^ word[24 - 8 * (index / 8) + index % 8];
      value = {1'b0, value[31:1]} ^ (POLYNOMIAL_REFLECTED & {32{feedback}});
    end
    return value;
  endfunction

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_term <= 32'd0;
      data_pending <= 1'b0;
    end else begin
      data_pending <= update && !initialize;
      if (update) begin
        data_term <= advance(32'd0, data);
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      remainder <= 32'hFFFFFFFF;
    end else if (initialize) begin
      remainder <= 32'hFFFFFFFF;
    end else if (data_pending) begin
      remainder <= advance(remainder, 32'd0) ^ data_term;
    end
  end

  assign checksum = ~remainder;
  assign busy = data_pending;

endmodule
