rtl/clock_gate.sv
rtl/sync_cell.sv
rtl/reset_sync.sv
rtl/ddr_output.sv
rtl/async_fifo.sv
rtl/pixel_receiver.sv
rtl/frame_writer.sv
rtl/link_receiver.sv
rtl/command_decoder.sv
rtl/register_file.sv
rtl/roi_queue.sv
rtl/extractor.sv
rtl/hazard_unit.sv
rtl/sram_bank.sv
rtl/read_mux.sv
rtl/column_packer.sv
rtl/output_fifo.sv
rtl/crc32.sv
rtl/framer.sv
rtl/link_transmitter.sv
rtl/mbist.sv
rtl/tap_controller.sv
rtl/test_control.sv
rtl/scan_tail.sv
rtl/knifefish_core.sv
rtl/knifefish.sv
