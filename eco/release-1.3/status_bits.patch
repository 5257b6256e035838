diff -ruN a/model/knifefish_model.py b/model/knifefish_model.py
--- a/model/knifefish_model.py
+++ b/model/knifefish_model.py
@@ -1,5 +1,5 @@
 #!/usr/bin/env python3
-"""Reference model of the Knifefish-DHP ROI records and their CRC-32."""
+"""Reference model of the Knifefish-DHP ROI records, their CRC-32 and the STATUS register."""
 
 import argparse
 import random
@@ -19,6 +19,9 @@
 
 MARKER = 0xA55A
 
+STATUS_WAITING = 1 << 5
+STATUS_WAIT_LIMIT_SEEN = 1 << 6
+
 
 def pixel_value(sequence, row, column):
     """Pixel sent by the testbench in frame `sequence` (count of pix_sof since start).
@@ -100,6 +103,92 @@
     return words
 
 
+class StatusBits:
+    """STATUS bits 5 (waiting) and 6 (wait limit seen), from the extractor's events.
+
+    Both bits are new in release 1.3, and release 1.2 reads them as 0. Bit 6 shares the
+    counters' reset, so only rst_n and a core soft reset clear it. A BIST run resets the ROI
+    queue and the extractor, which drops a waiting ROI, but leaves bit 6 alone.
+    """
+
+    def __init__(self):
+        self.waiting = False
+        self.wait_limit_seen = False
+
+    def wait_decided(self):
+        """The ROI at the head of the queue is resolved to wait for its frame."""
+        self.waiting = True
+
+    def record_made(self, flags):
+        if flags & FLAG_WAIT_LIMIT:
+            self.wait_limit_seen = True
+
+    def record_started(self):
+        """The framer takes the record of the ROI at the head."""
+        self.waiting = False
+
+    def reset(self, kind):
+        # a pixel reset ends a wait only through the record that the aborted frame brings
+        if kind in ("rst_n", "core"):
+            self.waiting = False
+            self.wait_limit_seen = False
+        elif kind == "bist":
+            self.waiting = False
+        elif kind not in ("pixel", "link"):
+            raise ValueError(f"unknown reset {kind}")
+
+    def bits(self, release=(1, 3)):
+        if release < (1, 3):
+            return 0
+        return (STATUS_WAITING if self.waiting else 0) | (STATUS_WAIT_LIMIT_SEEN if self.wait_limit_seen else 0)
+
+
+def status_word(aligned, ring_holds, writing, writing_ring, ring_frames, occupancy, bits):
+    """STATUS (register 0x04); bits comes from StatusBits.bits()."""
+    return (int(aligned) | int(ring_holds[0]) << 1 | int(ring_holds[1]) << 2 | int(writing) << 3
+            | int(writing_ring) << 4 | bits | ring_frames[0] << 8 | ring_frames[1] << 16 | occupancy << 24)
+
+
+def status_check():
+    status = StatusBits()
+
+    # a wait that its frame ends
+    status.wait_decided()
+    assert status.bits() == STATUS_WAITING
+    status.record_made(0)
+    status.record_started()
+    assert status.bits() == 0
+
+    # a wait that runs to its limit; the record is made before the framer takes it
+    status.wait_decided()
+    status.record_made(FLAG_WAIT_LIMIT)
+    assert status.bits() == STATUS_WAITING | STATUS_WAIT_LIMIT_SEEN
+    status.record_started()
+    assert status.bits() == STATUS_WAIT_LIMIT_SEEN
+    assert status.bits(release=(1, 2)) == 0
+
+    # later records and the resets that leave bit 6 set
+    status.record_made(0)
+    status.record_started()
+    for kind in ("pixel", "link", "bist"):
+        status.wait_decided()
+        status.reset(kind)
+        assert status.bits() == (STATUS_WAITING if kind != "bist" else 0) | STATUS_WAIT_LIMIT_SEEN, kind
+        status.record_started()
+
+    # the resets that clear it
+    for kind in ("core", "rst_n"):
+        status.wait_decided()
+        status.record_made(FLAG_WAIT_LIMIT)
+        status.reset(kind)
+        assert status.bits() == 0, kind
+
+    # frame 1 written in ring 1 after frame 0, one ROI waiting
+    status.wait_decided()
+    assert status_word(True, (True, False), True, 1, (0, 1), 1, status.bits()) == 0x0101003B
+    assert status_word(True, (True, False), True, 1, (0, 1), 1, status.bits(release=(1, 2))) == 0x0101001B
+
+
 def self_check():
     assert crc32(b"123456789") == 0xCBF43926
     generator = random.Random(7)
@@ -117,6 +206,7 @@
     assert crc32(word_bytes(words[:-1])) == words[-1]
     # appending the CRC least significant byte first leaves the residue of IEEE 802.3
     assert crc32(word_bytes(words[:-1]) + words[-1].to_bytes(4, "little")) == 0x2144DF1C
+    status_check()
 
 
 def record_cases():
diff -ruN a/rtl/extractor.sv b/rtl/extractor.sv
--- a/rtl/extractor.sv
+++ b/rtl/extractor.sv
@@ -21,6 +21,7 @@
 
   output logic        record_valid,
   input  logic        record_ready,
+  output logic        waiting,
   output logic [3:0]  record_type,
   output logic [3:0]  record_flags,
   output logic [45:0] record_descriptor,
@@ -127,6 +128,10 @@
     end
   end
 
+  // STATUS bit 5, from release 1.3: the ROI at the head has waited for its frame and its
+  // record has not yet been taken by the framer
+  assign waiting = waited;
+
   assign handoff = state == HANDOFF && (!walking || walk_done);
   assign pop = state == RECORD && record_ready;
 
diff -ruN a/rtl/knifefish_core.sv b/rtl/knifefish_core.sv
--- a/rtl/knifefish_core.sv
+++ b/rtl/knifefish_core.sv
@@ -348,6 +348,8 @@
   logic [7:0]  link_malformed_count;
   logic [7:0]  link_dropped_count;
   logic        aligned;
+  logic        extract_waiting;
+  logic        wait_limit_record;
 
   command_decoder u_command_decoder (
     .clock                (core_clock),
@@ -398,6 +400,8 @@
     .writing              (writing),
     .writing_ring         (writing_ring),
     .occupancy            (roi_occupancy),
+    .waiting              (extract_waiting),
+    .wait_limit_record    (wait_limit_record),
     .roi_dropped          (roi_dropped),
     .link_errors_valid    (link_errors_valid),
     .link_malformed_count (link_malformed_count),
@@ -442,6 +446,9 @@
     .pop             (head_pop)
   );
 
+  // a record made with the wait-limit flag sets STATUS bit 6
+  assign wait_limit_record = record_flags[1];
+
   extractor u_extractor (
     .clock               (core_clock),
     .reset_n             (core_func_reset_n),
@@ -461,6 +468,7 @@
     .frame_finished      (frame_finished),
     .record_valid        (record_valid),
     .record_ready        (record_ready),
+    .waiting             (extract_waiting),
     .record_type         (record_type),
     .record_flags        (record_flags),
     .record_descriptor   (record_descriptor),
diff -ruN a/rtl/register_file.sv b/rtl/register_file.sv
--- a/rtl/register_file.sv
+++ b/rtl/register_file.sv
@@ -26,6 +26,8 @@
   input  logic        writing,
   input  logic        writing_ring,
   input  logic [5:0]  occupancy,
+  input  logic        waiting,
+  input  logic        wait_limit_record,
 
   input  logic        roi_dropped,
   input  logic        link_errors_valid,
@@ -170,13 +172,25 @@
     end
   end
 
+  // wait limit seen, STATUS bit 6 from release 1.3: set by a record made with the
+  // wait-limit flag and cleared only with the counters (rst_n and a core soft reset)
+  logic wait_limit_seen;
+
+  always_ff @(posedge clock or negedge reset_n) begin
+    if (!reset_n) begin
+      wait_limit_seen <= 1'b0;
+    end else if (wait_limit_record) begin
+      wait_limit_seen <= 1'b1;
+    end
+  end
+
   // read mux
   always_comb begin
     case (register_address)
       ADDRESS_ID: register_read_data = CHIP_ID;
       ADDRESS_SCRATCH: register_read_data = scratch;
       ADDRESS_FRAME_NEXT: register_read_data = {24'd0, frame_next_number};
-      ADDRESS_STATUS: register_read_data = {2'd0, occupancy, ring_frame1, ring_frame0, 3'd0, writing_ring, writing, ring_holds, aligned};
+      ADDRESS_STATUS: register_read_data = {2'd0, occupancy, ring_frame1, ring_frame0, 1'b0, wait_limit_seen, waiting, writing_ring, writing, ring_holds, aligned};
       ADDRESS_ROI_DROPPED: register_read_data = {16'd0, roi_dropped_count};
       ADDRESS_LINK_ERRORS: register_read_data = {command_dropped_count, malformed_count};
       ADDRESS_PIXEL_ERRORS: register_read_data = {short_count, overrun_count};
diff -ruN a/tb/knifefish_status_tb.sv b/tb/knifefish_status_tb.sv
--- a/tb/knifefish_status_tb.sv
+++ b/tb/knifefish_status_tb.sv
@@ -0,0 +1,826 @@
+`timescale 1ns/1ps
+
+module knifefish_status_tb;
+
+  import record_model_pkg::*;
+
+  localparam logic [7:0] REG_SOFT_RESET = 8'h02;
+  localparam logic [7:0] REG_FRAME_NEXT = 8'h03;
+  localparam logic [7:0] REG_STATUS = 8'h04;
+
+  localparam logic [2:0] RESET_CORE = 3'b001;
+  localparam logic [2:0] RESET_PIXEL = 3'b010;
+  localparam logic [2:0] RESET_LINK = 3'b100;
+
+  localparam logic [3:0] IR_IDCODE = 4'h1;
+  localparam logic [3:0] IR_MBIST_RUN = 4'h9;
+
+  // STATUS fields
+  localparam logic [31:0] ALIGNED = 32'h0000_0001;
+  localparam logic [31:0] RING0_HOLDS = 32'h0000_0002;
+  localparam logic [31:0] RING1_HOLDS = 32'h0000_0004;
+  localparam logic [31:0] WRITING = 32'h0000_0008;
+  localparam logic [31:0] WRITING_RING = 32'h0000_0010;
+  localparam logic [31:0] WAITING = 32'h0000_0020;
+  localparam logic [31:0] WAIT_LIMIT_SEEN = 32'h0000_0040;
+  localparam logic [31:0] RING0_FRAME = 32'h0000_FF00;
+  localparam logic [31:0] RING1_FRAME = 32'h00FF_0000;
+  localparam logic [31:0] OCCUPANCY = 32'h3F00_0000;
+  localparam logic [31:0] UNUSED = 32'hC000_0080;
+  localparam logic [31:0] RINGS = RING0_HOLDS | RING1_HOLDS | WRITING | WRITING_RING | RING0_FRAME | RING1_FRAME;
+
+  // the wait limit of two frame times at 120 MHz
+  localparam int WAIT_LIMIT_CYCLES = 14746;
+
+  // clocks
+
+  real core_period = 8.333;
+  real pix_period = 10.0;
+  real link_period = 20.0;
+  real tck_period = 100.0;
+
+  logic core_clk = 1'b0;
+  logic pix_clk = 1'b0;
+  logic link_clk = 1'b0;
+  logic tck = 1'b0;
+
+  initial begin
+    void'($value$plusargs("period_ns=%f", core_period));
+    #0.5;
+    forever #(core_period / 2.0) core_clk = ~core_clk;
+  end
+
+  initial begin
+    #1.3;
+    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
+  end
+
+  initial begin
+    #2.9;
+    forever #(link_period / 2.0) link_clk = ~link_clk;
+  end
+
+  initial begin
+    #7.0;
+    forever #(tck_period / 2.0) tck = ~tck;
+  end
+
+  realtime last_core_edge = 0;
+  realtime last_pix_edge = 0;
+  realtime last_link_edge = 0;
+  always @(posedge core_clk) last_core_edge = $realtime;
+  always @(posedge pix_clk) last_pix_edge = $realtime;
+  always @(posedge link_clk) last_link_edge = $realtime;
+
+  // chip
+
+  logic        rst_n = 1'b0;
+  logic        pix_valid = 1'b0;
+  logic        pix_sof = 1'b0;
+  logic [31:0] pix_data = '0;
+  logic        link_in_valid = 1'b0;
+  logic [7:0]  link_in_data = '0;
+  wire         link_out_clk;
+  wire         link_out_valid;
+  wire  [15:0] link_out_data;
+  logic        tms = 1'b1;
+  logic        tdi = 1'b0;
+  wire         tdo;
+  logic        trst_n = 1'b0;
+  logic        scan_en = 1'b0;
+
+  knifefish dut (
+    .core_clk       (core_clk),
+    .rst_n          (rst_n),
+    .pix_clk        (pix_clk),
+    .pix_valid      (pix_valid),
+    .pix_sof        (pix_sof),
+    .pix_data       (pix_data),
+    .link_clk       (link_clk),
+    .link_in_valid  (link_in_valid),
+    .link_in_data   (link_in_data),
+    .link_out_clk   (link_out_clk),
+    .link_out_valid (link_out_valid),
+    .link_out_data  (link_out_data),
+    .tck            (tck),
+    .tms            (tms),
+    .tdi            (tdi),
+    .tdo            (tdo),
+    .trst_n         (trst_n),
+    .scan_en        (scan_en)
+  );
+
+  // verdict
+
+  string test_name = "frame_end";
+  int error_count = 0;
+  int checks = 0;
+
+  function automatic void fail(string text);
+    error_count++;
+    $display("ERROR at %0.1f ns: %s", $realtime, text);
+  endfunction
+
+  task automatic finish_bench();
+    if (error_count == 0 && checks == 0) begin
+      fail("nothing was checked");
+    end
+    if (error_count != 0) begin
+      $display("BENCH FAIL %s: %0d errors, %0d checks", test_name, error_count, checks);
+    end else begin
+      $display("%s: %0d checks", test_name, checks);
+      $display("BENCH PASS");
+    end
+    $finish;
+  endtask
+
+  // STATUS bits 6:5 by the rule of StatusBits in model/knifefish_model.py
+
+  bit model_waiting = 0;
+  bit model_wait_limit_seen = 0;
+
+  function automatic void model_wait_decided();
+    model_waiting = 1;
+  endfunction
+
+  function automatic void model_record_made(logic [3:0] flags);
+    if ((flags & FLAG_WAIT_LIMIT) != 0) begin
+      model_wait_limit_seen = 1;
+    end
+  endfunction
+
+  function automatic void model_record_started();
+    model_waiting = 0;
+  endfunction
+
+  function automatic void model_reset(string kind);
+    case (kind)
+      "rst_n", "core": begin
+        model_waiting = 0;
+        model_wait_limit_seen = 0;
+      end
+      "bist": begin
+        model_waiting = 0;
+      end
+      "pixel", "link": begin
+      end
+      default: begin
+        fail($sformatf("unknown reset %s", kind));
+      end
+    endcase
+  endfunction
+
+  function automatic logic [31:0] model_bits();
+    return (model_waiting ? WAITING : 32'd0) | (model_wait_limit_seen ? WAIT_LIMIT_SEEN : 32'd0);
+  endfunction
+
+  // pixel bus: full-rate frames from a queue of row counts, beats driven 3 ns after a rising edge
+
+  int frame_rows[$];
+  realtime pixel_not_before = 1.0e12;
+  int pixel_sequence = -1;
+  int rows_sent = 0;
+  realtime frame_done [16];
+
+  function automatic logic [31:0] pixel_beat(int frame_index, int row, int beat);
+    return {pixel_value(frame_index, row, 4 * beat + 3), pixel_value(frame_index, row, 4 * beat + 2),
+            pixel_value(frame_index, row, 4 * beat + 1), pixel_value(frame_index, row, 4 * beat)};
+  endfunction
+
+  initial begin : pixel_driver
+    int beat;
+    int beats;
+    beat = 0;
+    beats = 0;
+    forever begin
+      @(posedge pix_clk);
+      #3;
+      if (beat == beats && $realtime + pix_period > pixel_not_before - 0.001 && frame_rows.size() > 0) begin
+        pixel_sequence++;
+        rows_sent = 0;
+        beat = 0;
+        beats = 8 * frame_rows.pop_front();
+      end
+      if (beat < beats) begin
+        pix_valid = 1'b1;
+        pix_sof = beat == 0;
+        pix_data = pixel_beat(pixel_sequence, beat / 8, beat % 8);
+        if (beat % 8 == 7) begin
+          rows_sent = beat / 8 + 1;
+          frame_done[pixel_sequence] = $realtime - 3.0 + pix_period;
+        end
+        beat++;
+      end else begin
+        pix_valid = 1'b0;
+        pix_sof = 1'b0;
+        pix_data = '0;
+      end
+    end
+  end
+
+  task automatic wait_rows(int frame_index, int rows);
+    while (pixel_sequence < frame_index || (pixel_sequence == frame_index && rows_sent < rows)) begin
+      @(posedge pix_clk);
+    end
+  endtask
+
+  // link input: bytes driven 5 ns after a rising edge, the first taken at an edge at or after not_before
+
+  typedef logic [7:0] byte_queue_t[$];
+
+  realtime last_byte_time = 0;
+
+  task automatic send_packet(byte_queue_t bytes, realtime not_before = 0);
+    @(posedge link_clk);
+    while ($realtime + link_period < not_before - 0.001) begin
+      @(posedge link_clk);
+    end
+    foreach (bytes[index]) begin
+      #5;
+      link_in_valid = 1'b1;
+      link_in_data = bytes[index];
+      @(posedge link_clk);
+    end
+    last_byte_time = $realtime;
+    #5;
+    link_in_valid = 1'b0;
+    link_in_data = '0;
+    @(posedge link_clk);
+  endtask
+
+  // link output: beats sampled 7 ns after each edge of link_out_clk
+
+  class Record;
+    word_queue_t words;
+    realtime start_time;
+  endclass
+
+  Record current;
+  Record roi_records[$];
+  Record replies[$];
+  bit monitor_on = 0;
+  bit in_record = 0;
+  int record_size = 0;
+  int roi_headers = 0;
+  int roi_headers_taken = 0;
+  realtime roi_header_times[$];
+
+  // The record was made and taken by the framer before its marker reached the port, so
+  // the model sees both events at its header.
+  function automatic void roi_header_seen(Record record);
+    model_record_made(record.words[0][27:24]);
+    model_record_started();
+    roi_headers++;
+    roi_header_times.push_back(record.start_time);
+    $display("%0.1f ns: record header %08h", $realtime, record.words[0]);
+  endfunction
+
+  function automatic void end_record(Record record);
+    int last;
+    last = record.words.size() - 1;
+    if (crc32_words(record.words, last) != record.words[last]) begin
+      fail($sformatf("record %08h: CRC %08h, expected %08h", record.words[0], record.words[last],
+                     crc32_words(record.words, last)));
+    end
+    if (record.words[0][31:28] == TYPE_REGISTER) begin
+      replies.push_back(record);
+    end else begin
+      roi_records.push_back(record);
+    end
+  endfunction
+
+  function automatic void take_cycle(logic high_valid, logic [15:0] high_data, logic low_valid, logic [15:0] low_data);
+    if (!high_valid && !low_valid) begin
+      return;
+    end
+    if (high_valid && !low_valid) begin
+      if (high_data != MARKER || low_data != 0) begin
+        fail($sformatf("rising beat alone with data %04h %04h is no marker", high_data, low_data));
+      end
+      if (in_record) begin
+        fail($sformatf("record %08h cut after %0d words", current.words.size() > 0 ? current.words[0] : 32'd0,
+                       current.words.size()));
+      end
+      current = new;
+      current.start_time = $realtime;
+      in_record = 1;
+      record_size = 0;
+      return;
+    end
+    if (!high_valid) begin
+      fail("falling beat valid alone");
+      return;
+    end
+    if (!in_record) begin
+      fail($sformatf("record word %04h%04h without a marker", high_data, low_data));
+      return;
+    end
+    current.words.push_back({high_data, low_data});
+    if (current.words.size() == 1 && current.words[0][31:28] != TYPE_REGISTER) begin
+      roi_header_seen(current);
+    end
+    if (current.words.size() == 2) begin
+      record_size = record_length(current.words[0], current.words[1]);
+    end
+    if (current.words.size() >= 2 && current.words.size() == record_size) begin
+      in_record = 0;
+      end_record(current);
+    end
+  endfunction
+
+  initial begin : link_monitor
+    logic high_valid;
+    logic [15:0] high_data;
+    logic low_valid;
+    logic [15:0] low_data;
+    forever begin
+      @(posedge link_out_clk);
+      #7;
+      high_valid = link_out_valid;
+      high_data = link_out_data;
+      @(negedge link_out_clk);
+      #7;
+      low_valid = link_out_valid;
+      low_data = link_out_data;
+      if (monitor_on) begin
+        take_cycle(high_valid, high_data, low_valid, low_data);
+      end
+    end
+  end
+
+  // registers
+
+  task automatic register_write(logic [7:0] address, logic [31:0] data, realtime not_before = 0);
+    send_packet('{8'h02, address, data[31:24], data[23:16], data[15:8], data[7:0]}, not_before);
+  endtask
+
+  task automatic read_register(logic [7:0] address, output logic [31:0] value, input realtime not_before = 0);
+    Record reply;
+    realtime start;
+    send_packet('{8'h03, address}, not_before);
+    start = $realtime;
+    while (replies.size() == 0 && $realtime - start < 50000.0) begin
+      #100;
+    end
+    if (replies.size() == 0) begin
+      fail($sformatf("no reply to the read of register 0x%02h", address));
+      finish_bench();
+    end
+    reply = replies.pop_front();
+    if (reply.words[0] != header_word(TYPE_REGISTER, 4'b0000, address, 8'h00, 0)) begin
+      fail($sformatf("reply header %08h, expected %08h", reply.words[0],
+                     header_word(TYPE_REGISTER, 4'b0000, address, 8'h00, 0)));
+    end
+    value = reply.words[1];
+  endtask
+
+  // Bits 6:5 are always checked, against the model, with the unused bits. The fields that
+  // the test knows at this point come in `fields` under `mask`.
+  task automatic check_status(string name, logic [31:0] fields, logic [31:0] mask, realtime not_before = 0);
+    logic [31:0] value;
+    logic [31:0] expected;
+    logic [31:0] checked;
+    expected = (fields & ~(WAITING | WAIT_LIMIT_SEEN)) | model_bits();
+    checked = mask | WAITING | WAIT_LIMIT_SEEN | UNUSED;
+    read_register(REG_STATUS, value, not_before);
+    checks++;
+    if ((value & checked) !== (expected & checked)) begin
+      fail($sformatf("%s: STATUS %08h, expected %08h under mask %08h (waiting %b, wait limit seen %b)", name, value,
+                     expected, checked, value[5], value[6]));
+    end else begin
+      $display("%0.1f ns: %s: STATUS %08h", $realtime, name, value);
+    end
+  endtask
+
+  function automatic logic [31:0] ring_frames(int ring0, int ring1);
+    return {8'd0, 8'(ring1), 8'(ring0), 8'd0};
+  endfunction
+
+  function automatic logic [31:0] queued(int count);
+    return {2'd0, 6'(count), 24'd0};
+  endfunction
+
+  task automatic soft_reset(logic [2:0] domains, output realtime allowed);
+    register_write(REG_SOFT_RESET, {29'd0, domains});
+    allowed = last_byte_time + 1000.0;
+  endtask
+
+  // ROIs
+
+  typedef struct {
+    int tag;
+    int frame;
+    int row_first;
+    int row_last;
+    int col_first;
+    int col_last;
+    realtime sent;
+  } roi_t;
+
+  int next_tag = 1;
+
+  task automatic send_roi(int frame, int row_first, int row_last, int col_first, int col_last, output roi_t roi);
+    roi.tag = next_tag;
+    next_tag++;
+    roi.frame = frame;
+    roi.row_first = row_first;
+    roi.row_last = row_last;
+    roi.col_first = col_first;
+    roi.col_last = col_last;
+    send_packet('{8'h01, 8'(roi.tag), 8'(frame), 8'(row_first >> 8), 8'(row_first), 8'(row_last >> 8),
+                  8'(row_last), 8'(col_first), 8'(col_last)});
+    roi.sent = last_byte_time;
+  endtask
+
+  // an ROI that must wait for its frame, at the head of an empty queue
+  task automatic send_waiting_roi(int frame, int row_first, int row_last, int col_first, int col_last,
+                                  output roi_t roi);
+    send_roi(frame, row_first, row_last, col_first, col_last, roi);
+    #1000;
+    model_wait_decided();
+  endtask
+
+  // the marker time of the next ROI record
+  task automatic wait_roi_header(realtime limit_ns, output realtime start_time);
+    realtime start;
+    start = $realtime;
+    while (roi_headers == roi_headers_taken && $realtime - start < limit_ns) begin
+      #20;
+    end
+    if (roi_headers == roi_headers_taken) begin
+      fail("no ROI record started");
+      finish_bench();
+    end
+    roi_headers_taken++;
+    start_time = roi_header_times.pop_front();
+  endtask
+
+  task automatic take_roi_record(output Record record);
+    realtime start;
+    start = $realtime;
+    while (roi_records.size() == 0 && $realtime - start < 50000.0) begin
+      #100;
+    end
+    if (roi_records.size() == 0) begin
+      fail("ROI record not completed");
+      finish_bench();
+    end
+    record = roi_records.pop_front();
+  endtask
+
+  // whole record against record_model_pkg, with every row lost or every row held
+  function automatic void check_roi_record(string name, Record record, roi_t roi, logic [3:0] flags, int frame_index,
+                                           bit all_lost);
+    bit lost [ROWS];
+    word_queue_t model;
+    for (int row = 0; row < ROWS; row++) begin
+      lost[row] = all_lost;
+    end
+    model = roi_record(8'(roi.tag), 8'(roi.frame), roi.row_first, roi.row_last, roi.col_first, roi.col_last,
+                       frame_index, lost, flags, 0);
+    checks++;
+    if (record.words[0][25] !== flags[1]) begin
+      fail($sformatf("%s: header %08h has the wait-limit flag (bit 25) at %b, expected %b", name, record.words[0],
+                     record.words[0][25], flags[1]));
+    end
+    if (record.words.size() != model.size()) begin
+      fail($sformatf("%s: record of %0d words, expected %0d", name, record.words.size(), model.size()));
+      return;
+    end
+    foreach (model[index]) begin
+      if (record.words[index] != model[index]) begin
+        fail($sformatf("%s: word %0d is %08h, expected %08h", name, index, record.words[index], model[index]));
+        return;
+      end
+    end
+    $display("%0.1f ns: %s: tag %0d, %0d words, header %08h", $realtime, name, roi.tag, record.words.size(),
+             record.words[0]);
+  endfunction
+
+  // the record of a wait that runs to its limit starts one limit after the wait began
+  function automatic void check_limit_time(string name, roi_t roi, realtime start_time);
+    realtime limit;
+    limit = WAIT_LIMIT_CYCLES * core_period;
+    $display("%0.1f ns: %s started %0.1f ns after the ROI, limit %0.1f ns", $realtime, name, start_time - roi.sent,
+             limit);
+    if (start_time - roi.sent < limit - 100.0 || start_time - roi.sent > limit + 3000.0) begin
+      fail($sformatf("%s started %0.1f ns after the ROI, not one wait limit (%0.1f ns) after it", name,
+                     start_time - roi.sent, limit));
+    end
+  endfunction
+
+  // test access port: TMS and TDI change on the falling edge, TDO is taken on the rising edge
+
+  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
+    @(negedge tck);
+    tms = tms_value;
+    tdi = tdi_value;
+    @(posedge tck);
+    tdo_value = tdo;
+  endtask
+
+  task automatic tap_reset();
+    logic unused;
+    repeat (5) tap_step(1'b1, 1'b0, unused);
+    tap_step(1'b0, 1'b0, unused);
+  endtask
+
+  // from Run-Test/Idle back to Run-Test/Idle
+  task automatic tap_instruction(logic [3:0] code);
+    logic out;
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    for (int index = 0; index < 4; index++) begin
+      tap_step(index == 3, code[index], out);
+    end
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+  endtask
+
+  task automatic tap_data(int length, output logic [31:0] data_out);
+    logic out;
+    data_out = '0;
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+    for (int index = 0; index < length; index++) begin
+      tap_step(index == length - 1, 1'b0, out);
+      data_out[index] = out;
+    end
+    tap_step(1'b1, 1'b0, out);
+    tap_step(1'b0, 1'b0, out);
+  endtask
+
+  // a whole run, with the BIST status polled every few microseconds until done
+  task automatic run_bist();
+    logic [31:0] status;
+    realtime start;
+    tap_instruction(IR_MBIST_RUN);
+    start = $realtime;
+    do begin
+      #2000;
+      tap_data(32, status);
+    end while (status[0] !== 1'b1 && $realtime - start < 200000.0);
+    $display("%0.1f ns: BIST status %08h after %0.1f ns", $realtime, status, $realtime - start);
+    checks++;
+    if (status[2:0] !== 3'b011) begin
+      fail($sformatf("BIST status %08h, expected done and pass", status));
+    end
+    tap_instruction(IR_IDCODE);
+  endtask
+
+  // rst_n
+
+  function automatic realtime nth_edge_after(realtime last_edge, real period, realtime after, int count);
+    realtime edge_time;
+    edge_time = last_edge;
+    while (edge_time <= after) begin
+      edge_time += period;
+    end
+    return edge_time + (count - 1) * period;
+  endfunction
+
+  function automatic bit near_edge(realtime now, realtime last_edge, real period);
+    return now - last_edge < 0.5 || last_edge + period - now < 0.5;
+  endfunction
+
+  // rst_n rises away from every clock edge. The first link byte and the first pixel beat are
+  // taken at the fourth edge of their clocks after it.
+  realtime link_ready = 0;
+
+  task automatic pulse_rst_n();
+    rst_n = 1'b0;
+    #203.7;
+    while (near_edge($realtime, last_core_edge, core_period) || near_edge($realtime, last_pix_edge, pix_period)
+           || near_edge($realtime, last_link_edge, link_period)) begin
+      #0.25;
+    end
+    rst_n = 1'b1;
+    link_ready = nth_edge_after(last_link_edge, link_period, $realtime, 4);
+    pixel_not_before = nth_edge_after(last_pix_edge, pix_period, $realtime, 4);
+    monitor_on = 1;
+    model_reset("rst_n");
+  endtask
+
+  task automatic start_chip();
+    #150;
+    trst_n = 1'b1;
+    pulse_rst_n();
+    tap_reset();
+  endtask
+
+  task automatic finish_test();
+    #5000;
+    if (in_record) begin
+      fail("a record is still open");
+    end
+    foreach (roi_records[index]) begin
+      fail($sformatf("unexpected record %08h", roi_records[index].words[0]));
+    end
+    if (roi_headers != roi_headers_taken) begin
+      fail("an ROI record started that the test did not expect");
+    end
+  endtask
+
+  // tests
+
+  // A wait that frame ends resolve: the ROI on frame 1 arrives during frame 0, is resolved
+  // again when frame 0 ends and is walked when frame 1 ends.
+  task automatic test_frame_end();
+    realtime start_time;
+    roi_t roi;
+    Record record;
+    frame_rows = '{ROWS, ROWS};
+    start_chip();
+
+    wait_rows(0, 20);
+    check_status("frame 0 written", ALIGNED | WRITING | ring_frames(0, 0),
+                 ALIGNED | (RINGS & ~RING1_FRAME) | OCCUPANCY);
+
+    wait_rows(0, 150);
+    send_waiting_roi(1, 700, 767, 8, 15, roi);
+    check_status("ROI on frame 1 waits", ALIGNED | WRITING | ring_frames(0, 0) | queued(1),
+                 ALIGNED | (RINGS & ~RING1_FRAME) | OCCUPANCY);
+
+    wait_rows(1, 100);
+    check_status("still waiting after frame 0 ends",
+                 ALIGNED | RING0_HOLDS | WRITING | WRITING_RING | ring_frames(0, 1) | queued(1),
+                 ALIGNED | RINGS | OCCUPANCY);
+    wait_rows(1, 750);
+    check_status("waiting at the end of frame 1",
+                 ALIGNED | RING0_HOLDS | WRITING | WRITING_RING | ring_frames(0, 1) | queued(1),
+                 ALIGNED | RINGS | OCCUPANCY);
+
+    wait_roi_header(20000.0, start_time);
+    if (start_time < frame_done[1]) begin
+      fail($sformatf("record started at %0.1f ns, before frame 1 ended at %0.1f ns", start_time, frame_done[1]));
+    end
+    check_status("record of the waited ROI started", ALIGNED | RING0_HOLDS | RING1_HOLDS | ring_frames(0, 1),
+                 ALIGNED | (RINGS & ~WRITING_RING) | OCCUPANCY);
+    take_roi_record(record);
+    check_roi_record("ROI resolved at the end of frame 1", record, roi, 4'b0000, 1, 0);
+
+    check_status("after the record", ALIGNED | RING0_HOLDS | RING1_HOLDS | ring_frames(0, 1),
+                 ALIGNED | (RINGS & ~WRITING_RING) | OCCUPANCY);
+    finish_test();
+  endtask
+
+  // A wait across two frame ends that runs to its limit while frame 2 is written, then the
+  // resets that leave bit 6 set: pixel reset mid-frame, link reset, and a BIST run that
+  // drops a waiting ROI.
+  task automatic test_limit_held();
+    realtime start_time;
+    realtime allowed;
+    roi_t roi;
+    Record record;
+    frame_rows = '{ROWS, ROWS, ROWS};
+    start_chip();
+
+    wait_rows(0, 100);
+    check_status("frame 0 written", ALIGNED | WRITING | ring_frames(0, 0),
+                 ALIGNED | (RINGS & ~RING1_FRAME) | OCCUPANCY);
+    wait_rows(0, 150);
+    send_waiting_roi(2, 600, 615, 0, 7, roi);
+    check_status("ROI on frame 2 waits", ALIGNED | WRITING | ring_frames(0, 0) | queued(1),
+                 ALIGNED | (RINGS & ~RING1_FRAME) | OCCUPANCY);
+    wait_rows(1, 50);
+    check_status("waiting during frame 1",
+                 ALIGNED | RING0_HOLDS | WRITING | WRITING_RING | ring_frames(0, 1) | queued(1),
+                 ALIGNED | RINGS | OCCUPANCY);
+    wait_rows(2, 40);
+    check_status("waiting during frame 2", ALIGNED | RING1_HOLDS | WRITING | ring_frames(2, 1) | queued(1),
+                 ALIGNED | RINGS | OCCUPANCY);
+
+    wait_roi_header(WAIT_LIMIT_CYCLES * core_period + 10000.0, start_time);
+    check_limit_time("wait-limit record", roi, start_time);
+    check_status("wait-limit record started", ALIGNED | RING1_HOLDS | WRITING | ring_frames(2, 1),
+                 ALIGNED | RINGS | OCCUPANCY);
+
+    // frame 2 is written while its ROI is walked, so no row is held
+    take_roi_record(record);
+    check_roi_record("wait-limit record", record, roi, FLAG_WAIT_LIMIT, 2, 1);
+
+    // The extractor keeps the flags of its last record until the next ROI is resolved, so a
+    // record without the flag comes first. A reset that clears bit 6 by mistake would
+    // otherwise be hidden by the old flags setting it again.
+    send_roi(1, 0, 3, 0, 7, roi);
+    wait_roi_header(20000.0, start_time);
+    take_roi_record(record);
+    check_roi_record("frame 1 after the wait-limit record", record, roi, 4'b0000, 1, 0);
+    check_status("after a record without the flag", ALIGNED | RING1_HOLDS | WRITING | ring_frames(2, 1),
+                 ALIGNED | RINGS | OCCUPANCY);
+
+    // pixel reset in the middle of frame 2; the bus goes on to the end of the frame
+    wait_rows(2, 300);
+    soft_reset(RESET_PIXEL, allowed);
+    model_reset("pixel");
+    check_status("after pixel reset", RING1_HOLDS | ring_frames(0, 1), ALIGNED | RING1_HOLDS | WRITING | RING1_FRAME
+                 | OCCUPANCY, allowed);
+    wait_rows(2, ROWS);
+    check_status("pixel bus idle", RING1_HOLDS | ring_frames(0, 1), ALIGNED | RING1_HOLDS | WRITING | RING1_FRAME
+                 | OCCUPANCY);
+
+    soft_reset(RESET_LINK, allowed);
+    model_reset("link");
+    check_status("after link reset", RING1_HOLDS | ring_frames(0, 1), ALIGNED | RING1_HOLDS | WRITING | RING1_FRAME
+                 | OCCUPANCY, allowed);
+
+    // realigned, an ROI on the frame that the next pix_sof takes waits while BIST runs
+    register_write(REG_FRAME_NEXT, 32'd3);
+    send_waiting_roi(3, 0, 3, 0, 3, roi);
+    check_status("ROI on frame 3 waits before BIST", ALIGNED | RING1_HOLDS | ring_frames(0, 1) | queued(1),
+                 ALIGNED | RING1_HOLDS | WRITING | RING1_FRAME | OCCUPANCY);
+    run_bist();
+    model_reset("bist");
+    #1000;
+    check_status("after BIST", 32'd0, ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY);
+    finish_test();
+  endtask
+
+  // Bit 6 cleared by a core reset and by rst_n, each after a wait that ran to its limit, and
+  // bit 5 cleared by each of them during a wait.
+  task automatic test_limit_cleared();
+    realtime start_time;
+    realtime allowed;
+    roi_t roi;
+    Record record;
+    start_chip();
+    check_status("after rst_n", ALIGNED, ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY, link_ready);
+
+    // the bus stays idle, so frame 0 is the one that the next pix_sof takes
+    send_waiting_roi(0, 10, 41, 4, 11, roi);
+    check_status("ROI on frame 0 waits", ALIGNED | queued(1),
+                 ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY);
+    wait_roi_header(WAIT_LIMIT_CYCLES * core_period + 10000.0, start_time);
+    check_limit_time("wait-limit record", roi, start_time);
+    check_status("wait-limit record started", ALIGNED, ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY);
+    take_roi_record(record);
+    check_roi_record("wait-limit record", record, roi, FLAG_WAIT_LIMIT, 0, 1);
+
+    soft_reset(RESET_CORE, allowed);
+    model_reset("core");
+    check_status("after core reset", 32'd0, ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY, allowed);
+
+    // set again after the clear
+    register_write(REG_FRAME_NEXT, 32'd9);
+    send_waiting_roi(9, 0, 0, 31, 31, roi);
+    check_status("ROI on frame 9 waits", ALIGNED | queued(1),
+                 ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY);
+    wait_roi_header(WAIT_LIMIT_CYCLES * core_period + 10000.0, start_time);
+    check_limit_time("second wait-limit record", roi, start_time);
+    take_roi_record(record);
+    check_roi_record("second wait-limit record", record, roi, FLAG_WAIT_LIMIT, 0, 1);
+    check_status("after the second record", ALIGNED, ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY);
+
+    // rst_n during a wait
+    send_waiting_roi(9, 5, 6, 0, 31, roi);
+    check_status("ROI waits before rst_n", ALIGNED | queued(1), ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING
+                 | OCCUPANCY);
+    pulse_rst_n();
+    check_status("after rst_n in a wait", ALIGNED, ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY,
+                 link_ready);
+
+    // core reset during a wait
+    send_waiting_roi(0, 5, 6, 0, 31, roi);
+    check_status("ROI waits before core reset", ALIGNED | queued(1), ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING
+                 | OCCUPANCY);
+    soft_reset(RESET_CORE, allowed);
+    model_reset("core");
+    check_status("after core reset in a wait", 32'd0, ALIGNED | RING0_HOLDS | RING1_HOLDS | WRITING | OCCUPANCY,
+                 allowed);
+    finish_test();
+  endtask
+
+  // dispatch and watchdog
+
+  initial begin
+    realtime watchdog_ns;
+    void'($value$plusargs("test=%s", test_name));
+    case (test_name)
+      "frame_end": watchdog_ns = 200000.0;
+      "limit_held": watchdog_ns = 450000.0;
+      "limit_cleared": watchdog_ns = 400000.0;
+      default: watchdog_ns = 1000.0;
+    endcase
+    fork
+      begin
+        #(watchdog_ns);
+        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
+        $finish;
+      end
+    join_none
+    case (test_name)
+      "frame_end": test_frame_end();
+      "limit_held": test_limit_held();
+      "limit_cleared": test_limit_cleared();
+      default: begin
+        $display("BENCH FAIL unknown test %s", test_name);
+        $finish;
+      end
+    endcase
+    finish_bench();
+  end
+
+endmodule
