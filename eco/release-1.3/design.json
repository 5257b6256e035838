{
  "top": "knifefish",
  "files": [
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/async_fifo.sv",
    "build/eco/src/rtl/ddr_output.sv",
    "build/eco/src/rtl/pixel_receiver.sv",
    "build/eco/src/rtl/link_receiver.sv",
    "build/eco/src/rtl/command_decoder.sv",
    "build/eco/src/rtl/register_file.sv",
    "build/eco/src/rtl/link_transmitter.sv",
    "build/eco/src/rtl/frame_writer.sv",
    "build/eco/src/rtl/roi_queue.sv",
    "build/eco/src/rtl/extractor.sv",
    "build/eco/src/rtl/hazard_unit.sv",
    "build/eco/src/rtl/sram_bank.sv",
    "build/eco/src/rtl/read_mux.sv",
    "build/eco/src/rtl/column_packer.sv",
    "build/eco/src/rtl/output_fifo.sv",
    "build/eco/src/rtl/crc32.sv",
    "build/eco/src/rtl/framer.sv",
    "build/eco/src/rtl/mbist.sv",
    "build/eco/src/rtl/tap_controller.sv",
    "build/eco/src/rtl/test_control.sv",
    "build/eco/src/rtl/scan_tail.sv",
    "build/eco/src/rtl/knifefish_core.sv",
    "build/eco/src/rtl/knifefish.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
    {"port": "pix_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "link_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 100.0, "target_ns": 100.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "trst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "knifefish_tb",
    "files": ["tb/record_model_pkg.sv", "tb/sram_macro_model.sv", "tb/knifefish_tb.sv"],
    "inc": ["tb", "tests/cases"],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=workload", "+test=extract", "+test=registers", "+test=frames", "+test=boundary",
                 "+test=resets", "+test=link_reset", "+test=bist_pass",
                 "+test=bist_fault +sram_fault=9,77,5,1:4,77,60,1:2,200,0,1", "+test=bist_traffic",
                 "+test=sweep", "+test=grant_sweep"]
  },
  "spec": "doc/plan.rst",
  "model": "build/eco/src/model/knifefish_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["flow/sdc/func.sdc"]},
  "goal": {"figure": "bench_extract_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": ["March SS: A Test for All Static Simple RAM Faults"]}
}
