set design knifefish
set build build/$design
# the metal-only change of release 1.3 synthesizes its patched RTL into a folder of its own
if {[info exists ::env(FLOW_BUILD)]} {
  set build $::env(FLOW_BUILD)
}

# kit
set kit_ref $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit(tech_lef) $kit_ref/sg13g2_stdcell/lef/sg13g2_tech.lef
set kit(lefs) [list \
  $kit_ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
  $kit_ref/sg13g2_io/lef/sg13g2_io.lef \
  $kit_ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/bondpad_70x70.lef]
set kit(slow_libs) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set kit(fast_libs) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set kit(typ_libs) [list \
  $kit_ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit_ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit_ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]
set kit(site) CoreSite
set kit(tie_high) {sg13g2_tiehi L_HI}
set kit(tie_low) {sg13g2_tielo L_LO}

# synthesis
set synth(clock_period_ps) 7500
# pads would serve ABC as buffers, probe and multi-supply cells are not for logic
set synth(dont_use) {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp}
set synth(abc_driver) sg13g2_buf_4
set synth(abc_load_ff) 6.0
set synth(units) {
  u_core.u_pixel_receiver u_core.u_pixel_fifo u_core.u_frame_writer u_core.u_link_receiver
  u_core.u_command_fifo u_core.u_command_decoder u_core.u_register_file u_core.u_roi_queue
  u_core.u_extractor u_core.u_hazard_unit u_core.gen_bank u_core.u_read_mux u_core.u_column_packer
  u_core.u_output_fifo u_core.u_framer u_core.u_record_fifo u_core.u_link_transmitter u_core.u_mbist
  u_core.u_tap_controller u_core.u_test_control u_core.u_reset u_core.gen_scan_tail
}

# floorplan
set floorplan(sealring_um) 70.0
set floorplan(bondpad_um) 70.0
set floorplan(pad_height_um) 180.0
set floorplan(utilization_pct) 52.0
# standard-cell area grows from the scan netlist to the placed database by one tie for every
# pin placed, shared after placement, and by repair buffers
set floorplan(cell_growth) 1.15
# and again from placement to the routed database by the clock tree, hold buffers and the
# repair after global routing (R02 to the first routed pass: 0.870 to 0.998 mm2); the frozen
# core was sized with both for the specification's utilization on the routed database
set floorplan(route_growth) 1.16
set floorplan(centre_gap_um) 500.0
set floorplan(macro_master) RM_IHPSG13_1P_512x64_c2_bm_bist
set floorplan(macro_gap_um) 20.0
set floorplan(macro_halo_um) 20.0
set floorplan(register_rows) 6
set floorplan(fence_density) 0.5
set floorplan(pad_driver) sg13g2_buf_8
set floorplan(terminal_layer) Metal5
set floorplan(south_pads) {pix_data[31:16] pix_valid pix_clk pix_sof pix_data[15:0]}
set floorplan(north_pads) {link_in_data[7:0] link_in_valid link_clk link_out_valid link_out_data[15:8] link_out_clk link_out_data[7:0]}
set floorplan(west_pads) {core_clk rst_n scan_en trst_n tck tms tdi tdo}
set floorplan(core_supply_pads) {vdd vss}
set floorplan(io_supply_pads) {iovdd iovss}
set floorplan(io_fillers) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set floorplan(tie_separation_um) 5.0

# power grid
set pdn(ring_width_um) 10.0
set pdn(ring_spacing_um) 5.0
set pdn(ring_offset_um) 4.0
set pdn(strap_width_um) 6.0
set pdn(strap_pitch_um) 75.6
set pdn(rail_width_um) 0.44
# straps from the supply pads on the long edges to the core ring
set pdn(pad_strap_spacing_um) 3.0
set pdn(pad_strap_min_um) 5.0
# Metal wider than 30 um needs slits (the kit's slit rules, Slt.c), so a wider pad pin gets
# straps of at most 29.5 um, at least 5 um apart (TopMetal2 space of wide lines, TM2.bR).
set pdn(pad_strap_max_um) 29.5
set pdn(pad_strap_gap_um) 5.0
set pdn(macro_strap_offset_um) 4.0
set pdn(macro_grid_inset_um) 2.0
set pdn(macro_strap_width_um) 3.0
set pdn(macro_strap_spacing_um) 3.0
set pdn(macro_strap_pitch_um) 24.0

# placement
set place(density) 0.60
set place(signal_layers) Metal1-Metal5
set place(min_route_layer) Metal2
set place(max_route_layer) Metal5
set place(route_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place(tie_bin_um) 30.0
set place(tie_fanout) 8
# the case analysis of the functional constraints, lifted while the design is repaired
set place(repair_free) {ports scan_en 0 pins u_core.u_tap_controller.scan_mode_tck_reg/Q 0}
set place(max_utilization_pct) 60
# repeaters on the long bank buses; the fanout repair alone left 4 mm wires
# Repair gives about 1,500 um as the repeater spacing of least delay on these layers. At
# 600 um, placement put 2,186 buf_8 repeaters on the bank buses, which toggle in every
# readout cycle; 1,000 um with buffers up to buf_4 took 0.87 mW off the readout estimate at
# the tree stage, for 0.05 ns of slow-corner setup before the routed repairs.
set place(max_wire_length_um) 1000
# cells that placement's electrical repair leaves out: the strong buffers, which it sizes
# long-wire repeaters to, and the delay cells, which it would take as its weakest buffer for
# fanout repair once a cell is left out
set place(repair_dont_use) {sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1
  sg13g2_dlygate4sd3_1}
# the kit's fanout limit, which a moved observation tap must keep, and the buffer that carries
# a moved tap from beside the driver of the macro pin's net
set place(max_fanout) 8
set place(tap_buffer) sg13g2_buf_2
set place(derate) 0.05
set place(worst_paths) 10

# spare cells
# One cluster holds what a metal-only change of a register field, a counter compare, a state
# transition, a mux select or an output's polarity needs; inputs are tied low through ties of
# the kit's fanout, outputs are open. Spare flops are scan flops, so that a change can stitch
# a used one into the nearest chain.
set spare(prefix) spare
set spare(cells) {
  sg13g2_inv_2 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_1 1
  sg13g2_xor2_1 1
  sg13g2_buf_2 1
  sg13g2_sdfrbpq_1 2
}
set spare(tie) sg13g2_tielo
set spare(tie_port) L_LO
set spare(clusters) 30
set spare(port_groups) {south north west}
set spare(iterations) 30
set spare(max_distance_um) 350

# clock tree
set cts(max_fanout) 8
set cts(buffer_distance_um) 400
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8}
set cts(root_buffer) sg13g2_buf_8
set cts(tree_buffer) sg13g2_buf_8
set cts(leaf_buffer) sg13g2_buf_4
set cts(head_inverter) sg13g2_inv_16
set cts(hold_margin) 0.1

# scan
set scan(chains) 8
set scan(balance_flops) 10
set scan(in_port) {pix_data[%d]}
set scan(out_port) {link_out_data[%d]}
set scan(end_regexp) {^u_core\.u_link_transmitter\.u_ddr_data\.fall_held\\?\[(\d+)\\?\]_reg$}
set scan(tail_regexp) {^u_core\.gen_scan_tail\\?\[(\d+)\\?\]\.u_scan_tail\.}
# the tck domain stays out of the chains, since tck does not run with the shift clocks: the
# TAP, the BIST status crossing and its reset synchronizer
set scan(excluded_regexp) {^u_core\.(u_tap_controller\.|u_reset_test\.|u_mbist\.(status_open|u_done_sync\.))}
set scan(first_stage_regexp) {^u_core\.u_reset_\w+\.stage\\?\[0\\?\]}
set scan(lockup_master) sg13g2_dllrq_1
set scan(head_master) sg13g2_dfrbpq_1
set scan(head_inverter) sg13g2_inv_2
set scan(head_clock_port) pix_clk
