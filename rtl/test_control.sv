module test_control (
  input  logic       clock,
  input  logic       reset_n,
  input  logic       scan_mode_tck,
  input  logic       bist_mode_tck,
  input  logic       scan_en,
  output logic       scan_mode,
  output logic       scan_enable,
  output logic       bist_mode,
  input  logic [7:0] scan_out,
  input  logic [7:0] link_out_ddr,
  output logic [7:0] link_out_data
);

  // scan mode and shift enable
  assign scan_mode = scan_mode_tck;
  assign scan_enable = scan_en && scan_mode;

  // bist mode into the core clock
  sync_cell #(
    .WIDTH(1)
  ) u_bist_mode_sync (
    .clock(clock),
    .reset_n(reset_n),
    .data_in(bist_mode_tck),
    .data_out(bist_mode)
  );

  // scan outputs on the link output pads
  assign link_out_data = scan_mode ? scan_out : link_out_ddr;

endmodule
