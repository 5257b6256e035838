`timescale 1ns/1ps

module knifefish_link_errors_tb;

  import record_model_pkg::*;

  localparam logic [7:0] REG_LINK_ERRORS = 8'h06;
  localparam logic [7:0] BURST_BASE = 8'h40;
  localparam int BURST = 16;

  // an ROI of frame 0, which holds row 0 alone, long enough to outlast each burst
  localparam int ROI_ROWS = 64;
  localparam int ROI_COLUMNS = 8;

  // clocks

  real core_period = 8.333;
  real pix_period = 10.0;
  real link_period = 20.0;
  real tck_period = 100.0;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.5;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(pix_period / 2.0) pix_clk = ~pix_clk;
  end

  initial begin
    #2.9;
    forever #(link_period / 2.0) link_clk = ~link_clk;
  end

  initial begin
    #7.0;
    forever #(tck_period / 2.0) tck = ~tck;
  end

  // chip

  logic        rst_n = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic [31:0] pix_data = '0;
  logic        link_in_valid = 1'b0;
  logic [7:0]  link_in_data = '0;
  wire         link_out_clk;
  wire         link_out_valid;
  wire  [15:0] link_out_data;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  logic        trst_n = 1'b0;
  logic        scan_en = 1'b0;

  knifefish dut (
    .core_clk       (core_clk),
    .rst_n          (rst_n),
    .pix_clk        (pix_clk),
    .pix_valid      (pix_valid),
    .pix_sof        (pix_sof),
    .pix_data       (pix_data),
    .link_clk       (link_clk),
    .link_in_valid  (link_in_valid),
    .link_in_data   (link_in_data),
    .link_out_clk   (link_out_clk),
    .link_out_valid (link_out_valid),
    .link_out_data  (link_out_data),
    .tck            (tck),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .trst_n         (trst_n),
    .scan_en        (scan_en)
  );

  // verdict

  string test_name = "dropped_commands";
  int error_count = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // link input: bytes driven 5 ns after a rising edge, one idle cycle after each packet

  typedef logic [7:0] byte_queue_t[$];

  task automatic send_packet(byte_queue_t bytes);
    foreach (bytes[index]) begin
      @(posedge link_clk);
      #5;
      link_in_valid = 1'b1;
      link_in_data = bytes[index];
    end
    @(posedge link_clk);
    #5;
    link_in_valid = 1'b0;
    link_in_data = '0;
  endtask

  // link output: beats sampled 7 ns after each edge of link_out_clk

  word_queue_t record_words;
  bit in_record = 0;
  int record_length_expected = 0;
  word_queue_t roi_records[$];
  logic [7:0] reply_addresses[$];
  logic [31:0] reply_values[$];
  realtime last_record_end = 0;

  function automatic void end_record();
    if (record_words[0][31:28] == TYPE_REGISTER) begin
      reply_addresses.push_back(record_words[0][23:16]);
      reply_values.push_back(record_words[1]);
    end else begin
      roi_records.push_back(record_words);
    end
    if (crc32_words(record_words, record_words.size() - 1) != record_words[record_words.size() - 1]) begin
      fail($sformatf("record %08h: bad CRC", record_words[0]));
    end
    last_record_end = $realtime;
  endfunction

  initial begin : link_monitor
    logic high_valid;
    logic [15:0] high_data;
    logic low_valid;
    logic [15:0] low_data;
    forever begin
      @(posedge link_out_clk);
      #7;
      high_valid = link_out_valid;
      high_data = link_out_data;
      @(negedge link_out_clk);
      #7;
      low_valid = link_out_valid;
      low_data = link_out_data;
      if (rst_n !== 1'b1 || (!high_valid && !low_valid)) begin
        continue;
      end
      if (high_valid && !low_valid) begin
        if (in_record) begin
          fail($sformatf("record %08h cut after %0d words", record_words[0], record_words.size()));
        end
        in_record = 1;
        record_words = {};
        record_length_expected = 0;
      end else if (!in_record) begin
        fail($sformatf("record word %04h%04h without a marker", high_data, low_data));
      end else begin
        record_words.push_back({high_data, low_data});
        if (record_words.size() == 2) begin
          record_length_expected = record_length(record_words[0], record_words[1]);
        end
        if (record_words.size() >= 2 && record_words.size() == record_length_expected) begin
          end_record();
          in_record = 0;
        end
      end
    end
  end

  // checks

  function automatic byte_queue_t roi_packet(logic [7:0] tag);
    return '{8'h01, tag, 8'h00, 8'h00, 8'h00, 8'h00, 8'(ROI_ROWS - 1), 8'h00, 8'(ROI_COLUMNS - 1)};
  endfunction

  function automatic void check_roi(logic [7:0] tag);
    word_queue_t model;
    bit lost [ROWS];
    if (roi_records.size() == 0) begin
      fail($sformatf("no record for ROI tag %0d", tag));
      return;
    end
    for (int row = 0; row < ROWS; row++) begin
      lost[row] = row > 0;
    end
    model = roi_record(tag, 8'h00, 0, ROI_ROWS - 1, 0, ROI_COLUMNS - 1, 0, lost, 4'b0000, 0);
    if (roi_records[0] != model) begin
      fail($sformatf("ROI tag %0d: record of %0d words differs from the expected %0d words", tag,
                     roi_records[0].size(), model.size()));
    end
    void'(roi_records.pop_front());
  endfunction

  task automatic wait_for_roi_marker();
    while (!in_record || record_words.size() < 1 || record_words[0][31:28] != TYPE_DATA) begin
      @(posedge link_clk);
    end
  endtask

  // every reply due has been sent once the output has been quiet for 1 us after a record
  task automatic wait_quiet(realtime since);
    while (in_record || last_record_end < since || $realtime - last_record_end < 1000.0) begin
      #100;
    end
  endtask

  // Reads of the burst that were answered, which must come in the order sent. A reply
  // out of order or repeated counts as taken, so that the count check does not hide it.
  function automatic int take_burst_replies(int first);
    int taken;
    int next;
    taken = 0;
    next = first;
    while (reply_addresses.size() > 0) begin
      if (reply_addresses[0] < BURST_BASE + 8'(next) || reply_addresses[0] >= BURST_BASE + 8'(first + BURST)) begin
        fail($sformatf("reply for register 0x%02h out of order", reply_addresses[0]));
      end else begin
        next = int'(reply_addresses[0] - BURST_BASE) + 1;
      end
      if (reply_values[0] != 32'd0) begin
        fail($sformatf("unused register 0x%02h read %08h", reply_addresses[0], reply_values[0]));
      end
      void'(reply_addresses.pop_front());
      void'(reply_values.pop_front());
      taken++;
    end
    return taken;
  endfunction

  task automatic check_link_errors(int malformed, int dropped);
    realtime since;
    since = $realtime;
    send_packet('{8'h03, REG_LINK_ERRORS});
    wait_quiet(since);
    if (reply_addresses.size() != 1 || reply_addresses[0] != REG_LINK_ERRORS) begin
      fail("no single reply for LINK_ERRORS");
    end else if (reply_values[0] != {16'(dropped), 16'(malformed)}) begin
      fail($sformatf("LINK_ERRORS %08h, expected %0d dropped and %0d malformed packets", reply_values[0], dropped,
                     malformed));
    end else begin
      $display("%0.1f ns: LINK_ERRORS %08h", $realtime, reply_values[0]);
    end
    reply_addresses = {};
    reply_values = {};
  endtask

  // test

  int taken;
  int dropped = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #20000;
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none

    #150;
    trst_n = 1'b1;
    #53.7;
    rst_n = 1'b1;
    #200;

    // frame 0 of one row, ended short by frame 1
    @(posedge pix_clk);
    for (int beat = 0; beat < 16; beat++) begin
      #3;
      pix_valid = 1'b1;
      pix_sof = beat % 8 == 0;
      pix_data = {pixel_value(beat / 8, 0, 4 * (beat % 8) + 3), pixel_value(beat / 8, 0, 4 * (beat % 8) + 2),
                  pixel_value(beat / 8, 0, 4 * (beat % 8) + 1), pixel_value(beat / 8, 0, 4 * (beat % 8))};
      @(posedge pix_clk);
    end
    #3;
    pix_valid = 1'b0;
    pix_sof = 1'b0;
    pix_data = '0;
    #200;

    // reads dropped with nothing else pending
    // Register reads are answered only after the record being sent, so reads sent during the
    // ROI record fill the command FIFO. Each goes to its own unused address, which its reply
    // carries as the tag, so the replies tell exactly which reads were dropped.
    send_packet(roi_packet(8'd1));
    wait_for_roi_marker();
    for (int index = 0; index < BURST; index++) begin
      send_packet('{8'h03, BURST_BASE + 8'(index)});
    end
    wait_quiet($realtime);
    check_roi(8'd1);
    taken = take_burst_replies(0);
    dropped += BURST - taken;
    $display("%0.1f ns: %0d of %0d reads taken", $realtime, taken, BURST);
    if (taken == BURST) begin
      fail("no read was dropped, so the full command FIFO was not reached");
    end
    check_link_errors(0, dropped);

    // the same with a malformed packet among the dropped reads
    send_packet(roi_packet(8'd2));
    wait_for_roi_marker();
    for (int index = BURST; index < 2 * BURST; index++) begin
      send_packet('{8'h03, BURST_BASE + 8'(index)});
      if (index == BURST + BURST * 3 / 4) begin
        send_packet('{8'h03, 8'h00, 8'h00});
      end
    end
    wait_quiet($realtime);
    check_roi(8'd2);
    taken = take_burst_replies(BURST);
    dropped += BURST - taken;
    $display("%0.1f ns: %0d of %0d reads taken", $realtime, taken, BURST);
    if (taken == BURST) begin
      fail("no read was dropped, so the full command FIFO was not reached");
    end
    check_link_errors(1, dropped);

    finish_bench();
  end

endmodule
