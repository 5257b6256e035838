module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic scan_mode,
  output logic sync_reset_n
);

  logic [1:0] stage;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // in scan mode the raw reset drives the domain so that the flops stay controllable
  assign sync_reset_n = scan_mode ? reset_n : stage[1];

endmodule
