module knifefish (
  input  wire         core_clk,
  input  wire         rst_n,

  input  wire         pix_clk,
  input  wire         pix_valid,
  input  wire         pix_sof,
  input  wire  [31:0] pix_data,

  input  wire         link_clk,
  input  wire         link_in_valid,
  input  wire  [7:0]  link_in_data,

  output wire         link_out_clk,
  output wire         link_out_valid,
  output wire  [15:0] link_out_data,

  input  wire         tck,
  input  wire         tms,
  input  wire         tdi,
  output wire         tdo,
  input  wire         trst_n,

  input  wire         scan_en
);

  // pad nets
  // the pad models declare their pad pin inout, which an input port cannot drive
  // in Verilator, so every input reaches its pad through a net of its own
  wire          core_clk_pad;
  wire          rst_n_pad;
  wire          pix_clk_pad;
  wire          pix_valid_pad;
  wire          pix_sof_pad;
  wire   [31:0] pix_data_pad;
  wire          link_clk_pad;
  wire          link_in_valid_pad;
  wire   [7:0]  link_in_data_pad;
  wire          tck_pad;
  wire          tms_pad;
  wire          tdi_pad;
  wire          trst_n_pad;
  wire          scan_en_pad;

  assign core_clk_pad = core_clk;
  assign rst_n_pad = rst_n;
  assign pix_clk_pad = pix_clk;
  assign pix_valid_pad = pix_valid;
  assign pix_sof_pad = pix_sof;
  assign pix_data_pad = pix_data;
  assign link_clk_pad = link_clk;
  assign link_in_valid_pad = link_in_valid;
  assign link_in_data_pad = link_in_data;
  assign tck_pad = tck;
  assign tms_pad = tms;
  assign tdi_pad = tdi;
  assign trst_n_pad = trst_n;
  assign scan_en_pad = scan_en;

  // core side of the pads
  wire          core_clk_core;
  wire          rst_n_core;
  wire          pix_clk_core;
  wire          pix_valid_core;
  wire          pix_sof_core;
  wire   [31:0] pix_data_core;
  wire          link_clk_core;
  wire          link_in_valid_core;
  wire   [7:0]  link_in_data_core;
  wire          link_out_clk_core;
  wire          link_out_valid_core;
  wire   [15:0] link_out_data_core;
  wire          tck_core;
  wire          tms_core;
  wire          tdi_core;
  wire          tdo_core;
  wire          trst_n_core;
  wire          scan_en_core;
  wire          tdo_enable_core;

  // clocks, reset and test access
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk_pad),
    .p2c (core_clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n_pad),
    .p2c (rst_n_core)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad (tck_pad),
    .p2c (tck_core)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad (tms_pad),
    .p2c (tms_core)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad (tdi_pad),
    .p2c (tdi_core)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad (trst_n_pad),
    .p2c (trst_n_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en_pad),
    .p2c (scan_en_core)
  );

  sg13g2_IOPadTriOut16mA u_pad_tdo (
    .pad    (tdo),
    .c2p    (tdo_core),
    .c2p_en (tdo_enable_core)
  );

  // pixel bus
  sg13g2_IOPadIn u_pad_pix_clk (
    .pad (pix_clk_pad),
    .p2c (pix_clk_core)
  );

  sg13g2_IOPadIn u_pad_pix_valid (
    .pad (pix_valid_pad),
    .p2c (pix_valid_core)
  );

  sg13g2_IOPadIn u_pad_pix_sof (
    .pad (pix_sof_pad),
    .p2c (pix_sof_core)
  );

  for (genvar i = 0; i < 32; i++) begin : gen_pad_pix_data
    sg13g2_IOPadIn u_pad (
      .pad (pix_data_pad[i]),
      .p2c (pix_data_core[i])
    );
  end

  // link input
  sg13g2_IOPadIn u_pad_link_clk (
    .pad (link_clk_pad),
    .p2c (link_clk_core)
  );

  sg13g2_IOPadIn u_pad_link_in_valid (
    .pad (link_in_valid_pad),
    .p2c (link_in_valid_core)
  );

  for (genvar i = 0; i < 8; i++) begin : gen_pad_link_in_data
    sg13g2_IOPadIn u_pad (
      .pad (link_in_data_pad[i]),
      .p2c (link_in_data_core[i])
    );
  end

  // link output
  sg13g2_IOPadOut16mA u_pad_link_out_clk (
    .pad (link_out_clk),
    .c2p (link_out_clk_core)
  );

  sg13g2_IOPadOut16mA u_pad_link_out_valid (
    .pad (link_out_valid),
    .c2p (link_out_valid_core)
  );

  for (genvar i = 0; i < 16; i++) begin : gen_pad_link_out_data
    sg13g2_IOPadOut16mA u_pad (
      .pad (link_out_data[i]),
      .c2p (link_out_data_core[i])
    );
  end

  // supplies
  // six IOVDD and IOVSS pairs: four sit among the 18 link outputs, which switch
  // together on both edges into 5 pF, and two serve the west and south inputs
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_4 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_5 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_4 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_5 ();

  knifefish_core u_core (
    .core_clk       (core_clk_core),
    .rst_n          (rst_n_core),
    .pix_clk        (pix_clk_core),
    .pix_valid      (pix_valid_core),
    .pix_sof        (pix_sof_core),
    .pix_data       (pix_data_core),
    .link_clk       (link_clk_core),
    .link_in_valid  (link_in_valid_core),
    .link_in_data   (link_in_data_core),
    .link_out_clk   (link_out_clk_core),
    .link_out_valid (link_out_valid_core),
    .link_out_data  (link_out_data_core),
    .tck            (tck_core),
    .tms            (tms_core),
    .tdi            (tdi_core),
    .tdo            (tdo_core),
    .trst_n         (trst_n_core),
    .scan_en        (scan_en_core),
    .tdo_enable     (tdo_enable_core)
  );

endmodule
