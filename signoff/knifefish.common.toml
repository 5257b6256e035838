[files]
synth = "build/knifefish/1_synth.v"
odb = "build/knifefish/6_final.odb"
gds = "build/knifefish/6_final.gds"

# the power and IR workload; the other heavy load is run with -D as make power-loads does
[vars]
workload = "test=bist_pass"
power_mode = "bist"
power_from = "bist_start_ns"
power_to = "bist_end_ns"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# The kit's extra rules (fill and slit rules among them) run at every sign-off; a release
# leaves them out at this size. With them a grade's drc takes over an hour.
[decks]
extra_rules = true

# scan mode at RTL, where the chains are not stitched yet, checked at every clock gate
[[extra_bench]]
top = "knifefish_internal_tb"
files = ["tb/record_model_pkg.sv", "tb/sram_macro_model.sv", "tb/knifefish_tb.sv", "tb/knifefish_internal_tb.sv"]
inc = ["tb", "tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=modes"]

# the power gates of release 1.1, each against the loads due at its unit's ports
[[extra_bench]]
top = "knifefish_gating_tb"
files = ["tb/record_model_pkg.sv", "tb/sram_macro_model.sv", "tb/knifefish_tb.sv", "tb/knifefish_gating_tb.sv"]
inc = ["tb", "tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=registers", "+test=bist_pass"]

# register reads held behind a long record, so that packets are dropped at a full command FIFO
[[extra_bench]]
top = "knifefish_link_errors_tb"
files = ["tb/record_model_pkg.sv", "tb/sram_macro_model.sv", "tb/knifefish_link_errors_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=dropped_commands"]

# STATUS bits 5 and 6, from release 1.3
[[extra_bench]]
top = "knifefish_status_tb"
files = ["tb/record_model_pkg.sv", "tb/sram_macro_model.sv", "tb/knifefish_status_tb.sv"]
inc = ["tb", "tests/cases"]
timescale = "1ns/1ps"
plusargs = ["+test=frame_end", "+test=limit_held", "+test=limit_cleared"]

# the ROI wait limit against two frame periods, at the grade's core period
[[extra_bench]]
top = "knifefish_wait_limit_tb"
files = ["tb/record_model_pkg.sv", "tb/sram_macro_model.sv", "tb/knifefish_wait_limit_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=frame_end", "+test=stream_stopped"]

[power]
workload = "$workload"
mode = "$power_mode"
from_ns = "$power_from"
to_ns = "$power_to"
# corners, with the pad library beside the kit's cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[timing]
max_fanout = 8
max_slew_ns = 1.0

# output pads facing the board
[[timing.macro_pin]]
name = ["u_pad_link_out_clk/pad", "u_pad_link_out_valid/pad", "gen_pad_link_out_data[*].u_pad/pad", "u_pad_tdo/pad"]
reason = "the specification's 5 pF board load on every output is above the output pads' own capacitance limit (2.1 pF for sg13g2_IOPadOut16mA, 2.2 pF for sg13g2_IOPadTriOut16mA) and their 1.2 ns default transition, and inside their delay tables (1 to 15 pF)"

# levels into the core
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_receiver.active*"]
reason = "pixel reset state, taken into the core as a level through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_receiver.soft_reset_toggle*"]
reason = "toggle of a SOFT_RESET write, taken into the core through a two-flop synchronizer and an edge detector"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_receiver.soft_reset_domains*"]
reason = "domains of a SOFT_RESET write, held from the toggle until the next write, at least seven link cycles later, and read only in the cycle after the toggle has crossed"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap_controller.bist_mode_tck*"]
reason = "bist mode level, held by the TAP while MBIST_RUN or MBIST_STATUS is loaded, through a two-flop synchronizer"

[[crossing]]
scheme = "static"
from = ["u_core.u_tap_controller.scan_mode_tck*"]
reason = "scan mode level from the TAP, loaded with the functional clocks stopped and held for the whole scan test"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted asynchronously in every domain and released through each domain's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode rst_n drives every asynchronous reset directly through the synchronizer bypass, and the tester changes it only with the clocks stopped"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 test reset, which resets the TAP asynchronously and is released while tck is idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_register_file.pixel_soft_reset*", "u_core.u_register_file.link_soft_reset*"]
reason = "soft reset pulses of 32 core cycles (twelve link cycles at 133 MHz), taken into pix_clk and link_clk through two-flop synchronizers, so that each asserts at an edge of its own clock and then acts through the domain's reset synchronizer; the pixel pulse also carries a core reset"

# async FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_pixel_fifo.write_*", "u_core.u_pixel_fifo.read_*", "u_core.u_command_fifo.write_*", "u_core.u_command_fifo.read_*", "u_core.u_record_fifo.write_*", "u_core.u_record_fifo.read_*", "u_core.u_pixel_fifo.u_*_request_sync.data_out*", "u_core.u_command_fifo.u_*_request_sync.data_out*", "u_core.u_record_fifo.u_*_request_sync.data_out*"]
reason = "Gray-coded FIFO pointers, one bit changing per write or read, and the flush requests and their answers, levels of a four-phase handshake, through two-flop synchronizers (the names take in the binary counts too, because a pointer's top bit equals its count's and synthesis keeps either register for both)"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_pixel_fifo.gen_entry*", "u_core.u_command_fifo.gen_entry*", "u_core.u_record_fifo.gen_entry*"]
reason = "FIFO entries, read only once the write pointer that covers them has crossed"

# bist result into tck
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done*"]
reason = "BIST done flag into tck through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.failed*", "u_core.u_mbist.fail_bank*", "u_core.u_mbist.fail_address*", "u_core.u_mbist.fail_operation*", "u_core.u_mbist.observe*"]
reason = "BIST result fields, static while done is high and captured by the TAP only once done has crossed"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["pix_data[0]", "pix_data[1]", "pix_data[2]", "pix_data[3]", "pix_data[4]", "pix_data[5]", "pix_data[6]", "pix_data[7]", "link_out_data[0]", "link_out_data[1]", "link_out_data[2]", "link_out_data[3]", "link_out_data[4]", "link_out_data[5]", "link_out_data[6]", "link_out_data[7]"]
stage = "layout"
reason = "scan chains are stitched after global placement through the pixel and link output pads that they share with the data buses"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "sg13g2_dllrq_1 lockup latches where a scan chain passes from one clock to another"
