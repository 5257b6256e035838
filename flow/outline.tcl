# frozen outline
# The die, core and pad positions are fixed at RTL freeze, from the floorplan of R09, and
# the pad order is an interface of chip integration. Pad locations are the lower edge of
# each pad along its side, in um.
set outline(die_um) {6761.00 1587.00}
set outline(core_um) {350.40 351.54 6410.40 1236.06}
set outline(south_pads) {
  u_pad_vdd_0 916
  gen_pad_pix_data[31].u_pad 1191
  gen_pad_pix_data[30].u_pad 1291
  gen_pad_pix_data[29].u_pad 1391
  u_pad_iovdd_0 1491
  gen_pad_pix_data[28].u_pad 1591
  gen_pad_pix_data[27].u_pad 1691
  gen_pad_pix_data[26].u_pad 1791
  gen_pad_pix_data[25].u_pad 1891
  gen_pad_pix_data[24].u_pad 1991
  u_pad_vss_1 2091
  gen_pad_pix_data[23].u_pad 2191
  u_pad_iovss_0 2291
  gen_pad_pix_data[22].u_pad 2391
  gen_pad_pix_data[21].u_pad 2491
  gen_pad_pix_data[20].u_pad 2591
  gen_pad_pix_data[19].u_pad 2691
  gen_pad_pix_data[18].u_pad 2791
  gen_pad_pix_data[17].u_pad 2891
  u_pad_iovdd_1 2991
  gen_pad_pix_data[16].u_pad 3091
  u_pad_pix_valid 3191
  u_pad_vdd_2 3291
  u_pad_pix_clk 3391
  u_pad_pix_sof 3491
  gen_pad_pix_data[15].u_pad 3591
  u_pad_iovss_1 3691
  gen_pad_pix_data[14].u_pad 3791
  gen_pad_pix_data[13].u_pad 3891
  gen_pad_pix_data[12].u_pad 3991
  gen_pad_pix_data[11].u_pad 4091
  gen_pad_pix_data[10].u_pad 4191
  gen_pad_pix_data[9].u_pad 4291
  u_pad_iovdd_2 4391
  gen_pad_pix_data[8].u_pad 4491
  u_pad_vss_3 4591
  gen_pad_pix_data[7].u_pad 4691
  gen_pad_pix_data[6].u_pad 4791
  gen_pad_pix_data[5].u_pad 4891
  gen_pad_pix_data[4].u_pad 4991
  gen_pad_pix_data[3].u_pad 5091
  u_pad_iovss_2 5191
  gen_pad_pix_data[2].u_pad 5291
  gen_pad_pix_data[1].u_pad 5391
  gen_pad_pix_data[0].u_pad 5491
  u_pad_vdd_4 5764
}
set outline(north_pads) {
  u_pad_vss_0 916
  gen_pad_link_in_data[7].u_pad 1641
  gen_pad_link_in_data[6].u_pad 1741
  gen_pad_link_in_data[5].u_pad 1841
  gen_pad_link_in_data[4].u_pad 1941
  u_pad_iovdd_3 2041
  u_pad_vdd_1 2141
  gen_pad_link_in_data[3].u_pad 2241
  gen_pad_link_in_data[2].u_pad 2341
  gen_pad_link_in_data[1].u_pad 2441
  gen_pad_link_in_data[0].u_pad 2541
  u_pad_link_in_valid 2641
  u_pad_link_clk 2741
  u_pad_link_out_valid 2841
  u_pad_iovss_3 2941
  gen_pad_link_out_data[15].u_pad 3041
  gen_pad_link_out_data[14].u_pad 3141
  gen_pad_link_out_data[13].u_pad 3241
  u_pad_vss_2 3341
  gen_pad_link_out_data[12].u_pad 3441
  gen_pad_link_out_data[11].u_pad 3541
  gen_pad_link_out_data[10].u_pad 3641
  gen_pad_link_out_data[9].u_pad 3741
  u_pad_iovdd_4 3841
  gen_pad_link_out_data[8].u_pad 3941
  u_pad_link_out_clk 4041
  gen_pad_link_out_data[7].u_pad 4141
  gen_pad_link_out_data[6].u_pad 4241
  gen_pad_link_out_data[5].u_pad 4341
  gen_pad_link_out_data[4].u_pad 4441
  u_pad_vdd_3 4541
  gen_pad_link_out_data[3].u_pad 4641
  u_pad_iovss_4 4741
  gen_pad_link_out_data[2].u_pad 4841
  gen_pad_link_out_data[1].u_pad 4941
  gen_pad_link_out_data[0].u_pad 5041
  u_pad_vss_4 5764
}
set outline(west_pads) {
  u_pad_core_clk 349
  u_pad_rst_n 439
  u_pad_iovdd_5 529
  u_pad_scan_en 619
  u_pad_trst_n 709
  u_pad_tck 799
  u_pad_tms 889
  u_pad_iovss_5 979
  u_pad_tdi 1069
  u_pad_tdo 1159
}
