`timescale 1ns/1ps

module knifefish_reset_tb;

  import record_model_pkg::*;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_SOFT_RESET = 8'h02;
  localparam logic [7:0] REG_FRAME_NEXT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ROI_DROPPED = 8'h05;
  localparam logic [7:0] REG_LINK_ERRORS = 8'h06;

  localparam logic [2:0] RESET_CORE = 3'b001;
  localparam logic [2:0] RESET_PIXEL = 3'b010;
  localparam logic [2:0] RESET_LINK = 3'b100;

  localparam logic [31:0] ID_VALUE = 32'h4B46_0001;
  localparam logic [31:0] SCRATCH_VALUE = 32'h6D3A_01C5;

  localparam int WAIT_LIMIT_CYCLES = 16400;

  // a soft reset ends this long after the last byte of its packet
  localparam real SOFT_RESET_NS = 1000.0;

  // A soft reset is timed from inside the core and reaches the output through the link
  // domain, so a few link cycles more are allowed for the record on the link to stop.
  localparam int CUT_ALLOWANCE_CYCLES = 5;

  // rst_n is asynchronous, but the output may still finish the cycle it is in
  localparam int RST_N_CUT_ALLOWANCE_CYCLES = 4;

  // shortest high or low phase of link_out_clk
  localparam real MIN_PHASE_NS = 8.0;

  // what is left of a record cut by a link reset is still walked, at most one long record
  localparam real LINK_DISCARD_NS = 130000.0;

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

  realtime last_core_edge = 0;
  realtime last_pix_edge = 0;
  realtime last_link_edge = 0;
  always @(posedge core_clk) last_core_edge = $realtime;
  always @(posedge pix_clk) last_pix_edge = $realtime;
  always @(posedge link_clk) last_link_edge = $realtime;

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

  string test_name = "link_cut";
  int error_count = 0;
  int checks = 0;
  int phases_measured = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (error_count == 0 && checks == 0) begin
      fail("nothing was checked");
    end
    if (phases_measured == 0) begin
      fail("link_out_clk never toggled");
    end
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors, %0d checks", test_name, error_count, checks);
    end else begin
      $display("%s: %0d checks, %0d link_out_clk phases measured", test_name, checks, phases_measured);
      $display("BENCH PASS");
    end
    $finish;

    // the caller stops here, since $finish ends the run only after this time step
    #1;
  endtask

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  task automatic wait_until(realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // pixel bus: full-rate frames from a queue of row counts, beats driven 3 ns after a rising
  // edge; a frame shorter than 768 rows stays open until the next one starts

  int frame_rows[$];
  realtime pixel_not_before = 1.0e12;
  int pixel_sequence = -1;
  int rows_sent = 0;
  realtime sof_time[int];
  realtime frame_done[int];

  function automatic logic [31:0] pixel_beat(int frame_index, int row, int beat);
    return {pixel_value(frame_index, row, 4 * beat + 3), pixel_value(frame_index, row, 4 * beat + 2),
            pixel_value(frame_index, row, 4 * beat + 1), pixel_value(frame_index, row, 4 * beat)};
  endfunction

  initial begin : pixel_driver
    int beat;
    int beats;
    beat = 0;
    beats = 0;
    forever begin
      @(posedge pix_clk);
      #3;
      if (beat == beats && $realtime + pix_period > pixel_not_before - 0.001 && frame_rows.size() > 0) begin
        pixel_sequence++;
        rows_sent = 0;
        beat = 0;
        beats = 8 * frame_rows.pop_front();
        sof_time[pixel_sequence] = $realtime - 3.0 + pix_period;
      end
      if (beat < beats) begin
        pix_valid = 1'b1;
        pix_sof = beat == 0;
        pix_data = pixel_beat(pixel_sequence, beat / 8, beat % 8);
        if (beat % 8 == 7) begin
          rows_sent = beat / 8 + 1;
          frame_done[pixel_sequence] = $realtime - 3.0 + pix_period;
        end
        beat++;
      end else begin
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_data = '0;
      end
    end
  end

  task automatic wait_rows(int frame_index, int rows);
    while (pixel_sequence < frame_index || (pixel_sequence == frame_index && rows_sent < rows)) begin
      @(posedge pix_clk);
    end
  endtask

  // two more pix_clk edges end the frame in the core
  task automatic wait_frame_complete(int frame_index);
    wait_rows(frame_index, ROWS);
    repeat (3) @(posedge pix_clk);
  endtask

  // link input: bytes driven 5 ns after a rising edge, the first taken at an edge at or after
  // not_before; the earliest next packet leaves one idle cycle

  typedef logic [7:0] byte_queue_t[$];

  realtime first_byte_time = 0;
  realtime last_byte_time = 0;

  task automatic send_packet(byte_queue_t bytes, realtime not_before = 0);
    @(posedge link_clk);
    while ($realtime + link_period < not_before - 0.001) begin
      @(posedge link_clk);
    end
    foreach (bytes[index]) begin
      #5;
      link_in_valid = 1'b1;
      link_in_data = bytes[index];
      @(posedge link_clk);
      if (index == 0) begin
        first_byte_time = $realtime;
      end
    end
    last_byte_time = $realtime;
    #5;
    link_in_valid = 1'b0;
    link_in_data = '0;
  endtask

  // a packet whose first byte is due at a fixed time, one link cycle late at most
  task automatic send_planned(string name, byte_queue_t bytes, realtime first_byte);
    send_packet(bytes, first_byte);
    check(first_byte_time < first_byte + link_period, $sformatf("%s sent at %0.1f ns, later than planned (%0.1f ns)",
                                                                name, first_byte_time, first_byte));
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data, realtime not_before = 0);
    send_packet('{8'h02, address, data[31:24], data[23:16], data[15:8], data[7:0]}, not_before);
  endtask

  task automatic register_read(logic [7:0] address, realtime not_before = 0);
    send_packet('{8'h03, address}, not_before);
  endtask

  function automatic byte_queue_t soft_reset_packet(logic [2:0] domains);
    return '{8'h02, REG_SOFT_RESET, 8'h00, 8'h00, 8'h00, {5'd0, domains}};
  endfunction

  // ROIs

  typedef struct {
    int tag;
    int frame;
    int row_first;
    int row_last;
    int col_first;
    int col_last;
    realtime first_byte;
    realtime sent;
  } roi_t;

  int next_tag = 1;

  function automatic roi_t make_roi(int frame, int row_first, int row_last, int col_first, int col_last);
    roi_t roi;
    roi.tag = next_tag % 256;
    next_tag++;
    roi.frame = frame % 256;
    roi.row_first = row_first;
    roi.row_last = row_last;
    roi.col_first = col_first;
    roi.col_last = col_last;
    return roi;
  endfunction

  function automatic byte_queue_t roi_packet(roi_t roi);
    return '{8'h01, 8'(roi.tag), 8'(roi.frame), 8'(roi.row_first >> 8), 8'(roi.row_first), 8'(roi.row_last >> 8),
             8'(roi.row_last), 8'(roi.col_first), 8'(roi.col_last)};
  endfunction

  task automatic send_roi(int frame, int row_first, int row_last, int col_first, int col_last, output roi_t roi,
                          input realtime not_before = 0);
    roi = make_roi(frame, row_first, row_last, col_first, col_last);
    send_packet(roi_packet(roi), not_before);
    roi.first_byte = first_byte_time;
    roi.sent = last_byte_time;
  endtask

  // the data record of an ROI on a frame whose first rows_written rows were stored
  function automatic word_queue_t data_model(roi_t roi, int frame_index, int rows_written);
    bit lost [ROWS];
    for (int row = 0; row < ROWS; row++) begin
      lost[row] = roi.row_first + row >= rows_written;
    end
    return roi_record(8'(roi.tag), 8'(roi.frame), roi.row_first, roi.row_last, roi.col_first, roi.col_last,
                      frame_index, lost, 4'b0000, 0);
  endfunction

  function automatic word_queue_t expired_model(roi_t roi, logic [3:0] flags);
    return short_record(TYPE_EXPIRED, flags, 8'(roi.tag), 8'(roi.frame), 0,
                        bounds_word(roi.row_first, roi.row_last, roi.col_first, roi.col_last));
  endfunction

  // link output: beats sampled 7 ns after each edge of link_out_clk

  class Record;
    word_queue_t words;
    realtime start_time;
    realtime end_time;
    bit went_on;
  endclass

  Record current;
  Record records[$];
  Record cut_records[$];
  bit monitor_on = 1'b0;
  bit in_record = 1'b0;
  int record_size = 0;
  int markers = 0;
  realtime last_beat_time = 0;

  // The last reset: when it was given (rst_n asserted or the last byte of a SOFT_RESET packet)
  // and when the record on the link must have stopped. It may cut one record, which started
  // before the deadline and was still open when the reset was given.
  realtime reset_given = -1.0;
  realtime reset_deadline = -1.0;
  int reset_cuts = 0;

  function automatic void note_reset(realtime given, realtime deadline);
    reset_given = given;
    reset_deadline = deadline;
    reset_cuts = 0;
  endfunction

  function automatic logic [31:0] first_word(Record record);
    return record.words.size() > 0 ? record.words[0] : 32'd0;
  endfunction

  function automatic void record_cut();
    current.end_time = $realtime;
    if (reset_given < 0.0 || current.start_time >= reset_deadline || $realtime < reset_given) begin
      fail($sformatf("record %08h started at %0.1f ns cut after %0d words with no reset", first_word(current),
                     current.start_time, current.words.size()));
    end else if (reset_cuts != 0) begin
      fail($sformatf("record %08h cut after %0d words, the second cut by the reset at %0.1f ns", first_word(current),
                     current.words.size(), reset_given));
    end
    reset_cuts++;
    cut_records.push_back(current);
  endfunction

  // A record cut by a reset stays open in the receiver until the next marker. Once the output
  // has been quiet past the reset, the test closes it here as cut.
  function automatic void close_cut_record();
    if (in_record) begin
      record_cut();
      in_record = 1'b0;
    end
  endfunction

  function automatic void take_cycle(logic high_valid, logic [15:0] high_data, logic low_valid, logic [15:0] low_data);
    if (!high_valid && !low_valid) begin
      return;
    end
    last_beat_time = $realtime;
    if (high_valid && !low_valid) begin
      if (high_data != MARKER) begin
        fail($sformatf("link_out_valid high on the rising beat alone with data %04h, which is no marker", high_data));
        return;
      end
      if (in_record) begin
        record_cut();
      end
      current = new;
      current.start_time = $realtime;
      in_record = 1'b1;
      record_size = 0;
      markers++;
      return;
    end
    if (!high_valid) begin
      fail($sformatf("link_out_valid high on the falling beat alone with data %04h", low_data));
      return;
    end
    if (!in_record) begin
      fail($sformatf("record word %04h%04h without a marker", high_data, low_data));
      return;
    end
    if (!current.went_on && reset_given > current.start_time && $realtime > reset_deadline) begin
      current.went_on = 1'b1;
      fail($sformatf("record %08h goes on at word %0d (%04h%04h), after the reset at %0.1f ns", first_word(current),
                     current.words.size(), high_data, low_data, reset_given));
    end
    current.words.push_back({high_data, low_data});
    if (current.words.size() == 2) begin
      record_size = record_length(current.words[0], current.words[1]);
    end
    if (current.words.size() >= 2 && current.words.size() == record_size) begin
      in_record = 1'b0;
      current.end_time = $realtime;
      records.push_back(current);
    end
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
      if (monitor_on) begin
        take_cycle(high_valid, high_data, low_valid, low_data);
      end
    end
  end

  // link_out_clk may stop low through a reset, but no phase may be cut short
  realtime out_clock_edge = -1.0;

  always @(link_out_clk) begin
    if (monitor_on && out_clock_edge >= 0.0) begin
      phases_measured++;
      if ($realtime - out_clock_edge < MIN_PHASE_NS) begin
        fail($sformatf("link_out_clk %s for %0.3f ns only, from %0.3f ns", link_out_clk ? "low" : "high",
                       $realtime - out_clock_edge, out_clock_edge));
      end
    end
    out_clock_edge = $realtime;
  end

  task automatic wait_marker(realtime limit_ns, output realtime marker_time);
    int seen;
    realtime start;
    seen = markers;
    start = $realtime;
    while (markers == seen && $realtime - start < limit_ns) begin
      #20;
    end
    if (markers == seen) begin
      fail("no record started");
      finish_bench();
    end
    marker_time = current.start_time;
  endtask

  task automatic take_record(string name, realtime deadline, output Record record);
    while (records.size() == 0 && $realtime < deadline) begin
      #20;
    end
    if (records.size() == 0) begin
      fail($sformatf("%s not received by %0.1f ns", name, deadline));
      finish_bench();
    end
    record = records.pop_front();
  endtask

  // the output has carried nothing for quiet_ns, and not_before has passed
  task automatic wait_quiet(realtime not_before, realtime quiet_ns);
    while ($realtime < not_before || $realtime - last_beat_time < quiet_ns) begin
      #100;
    end
  endtask

  function automatic void check_words(string name, Record record, word_queue_t model);
    checks++;
    if (record.words.size() != model.size()) begin
      fail($sformatf("%s: record %08h of %0d words, expected %0d", name, record.words[0], record.words.size(),
                     model.size()));
      return;
    end
    foreach (model[index]) begin
      if (record.words[index] != model[index]) begin
        fail($sformatf("%s: word %0d is %08h, expected %08h", name, index, record.words[index], model[index]));
        return;
      end
    end
  endfunction

  // every word that a cut record carried is the word that its whole record has there
  function automatic void check_cut(string name, Record record, word_queue_t model);
    checks++;
    if (record.words.size() >= model.size()) begin
      fail($sformatf("%s: cut record of %0d words, the whole record has %0d", name, record.words.size(),
                     model.size()));
      return;
    end
    foreach (record.words[index]) begin
      if (record.words[index] != model[index]) begin
        fail($sformatf("%s: word %0d of the cut record is %08h, expected %08h", name, index, record.words[index],
                       model[index]));
        return;
      end
    end
    $display("%0.1f ns: %s: cut after %0d of %0d words, at %0.1f ns", $realtime, name, record.words.size(),
             model.size(), record.end_time);
  endfunction

  function automatic bit is_reply(Record record, logic [7:0] address);
    return record.words[0][31:28] == TYPE_REGISTER && record.words[0][23:16] == address;
  endfunction

  function automatic void check_reply(string name, Record record, logic [7:0] address, logic [31:0] value,
                                      logic [31:0] mask);
    word_queue_t model;
    model = short_record(TYPE_REGISTER, 4'b0000, address, 8'h00, 0, record.words[1]);
    check_words(name, record, model);
    checks++;
    if ((record.words[1] & mask) != (value & mask)) begin
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h", name, address, record.words[1],
                     value, mask));
    end else begin
      $display("%0.1f ns: %s: register 0x%02h reads %08h, marker at %0.1f ns", $realtime, name, address,
               record.words[1], record.start_time);
    end
  endfunction

  task automatic read_reply(string name, logic [7:0] address, logic [31:0] value, logic [31:0] mask,
                            realtime not_before, realtime limit_ns);
    Record reply;
    register_read(address, not_before);
    take_record(name, last_byte_time + limit_ns, reply);
    if (!is_reply(reply, address)) begin
      fail($sformatf("%s: record %08h in place of the reply", name, reply.words[0]));
      return;
    end
    check_reply(name, reply, address, value, mask);
  endtask

  // rst_n

  function automatic realtime nth_edge_after(realtime last_edge, real period, realtime after, int count);
    realtime edge_time;
    edge_time = last_edge;
    while (edge_time <= after) begin
      edge_time += period;
    end
    return edge_time + (count - 1) * period;
  endfunction

  function automatic bit near_edge(realtime now, realtime last_edge, real period);
    return now - last_edge < 0.5 || last_edge + period - now < 0.5;
  endfunction

  // rst_n rises away from every clock edge; each port takes its first transfer at the fourth
  // rising edge of its clock after that
  realtime link_ready = 0;
  realtime rst_n_rise = 0;

  task automatic release_rst_n();
    while (near_edge($realtime, last_core_edge, core_period) || near_edge($realtime, last_pix_edge, pix_period)
           || near_edge($realtime, last_link_edge, link_period)) begin
      #0.25;
    end
    rst_n = 1'b1;
    rst_n_rise = $realtime;
    link_ready = nth_edge_after(last_link_edge, link_period, $realtime, 4);
    pixel_not_before = nth_edge_after(last_pix_edge, pix_period, $realtime, 4);
  endtask

  task automatic start_chip();
    #150;
    trst_n = 1'b1;
    #53.7;
    release_rst_n();
    monitor_on = 1'b1;
    $display("core_clk period %0.3f ns", core_period);
  endtask

  task automatic finish_test();
    #3000;
    if (in_record) begin
      fail($sformatf("record %08h is still open with %0d words", first_word(current), current.words.size()));
    end
    foreach (records[index]) begin
      fail($sformatf("unexpected record %08h", records[index].words[0]));
    end
    foreach (cut_records[index]) begin
      fail($sformatf("unexpected cut record %08h", first_word(cut_records[index])));
    end
  endtask

  // the fraction of a core_clk period from the last rising core edge to edge_time
  function automatic real core_phase(realtime edge_time);
    real cycles;
    cycles = (edge_time - last_core_edge) / core_period;
    return cycles - $floor(cycles);
  endfunction

  // Of the next 15 link_clk edges after `after`, the one nearest to a core_clk phase. Only 3
  // phases occur at 133.3 MHz, where 3 link cycles are 8 core cycles, and 5 at 120 MHz.
  function automatic realtime edge_at_core_phase(realtime after, real fraction);
    realtime edge_time;
    realtime best_edge;
    real distance;
    real best_distance;
    edge_time = nth_edge_after(last_link_edge, link_period, after, 1);
    best_edge = edge_time;
    best_distance = 1.0;
    for (int step = 0; step < 15; step++) begin
      distance = core_phase(edge_time) - fraction;
      distance = distance < 0.0 ? -distance : distance;
      distance = distance > 0.5 ? 1.0 - distance : distance;
      if (distance < best_distance) begin
        best_distance = distance;
        best_edge = edge_time;
      end
      edge_time += link_period;
    end
    return best_edge;
  endfunction

  // tests

  // A link reset at points 5 to 35 us into a record of all of frame 0, each with its last
  // byte at another phase of core_clk. The read sent when the reset has ended is answered
  // after the discarded rest of the walk, with nothing on the output before it.
  task automatic test_link_cut();
    realtime offsets[5] = '{5000.0, 12500.0, 20000.0, 27500.0, 35000.0};
    realtime marker;
    realtime deadline;
    roi_t roi;
    Record record;
    word_queue_t model;
    frame_rows = '{ROWS};
    start_chip();
    register_write(REG_SCRATCH, SCRATCH_VALUE, link_ready);
    wait_frame_complete(0);

    foreach (offsets[index]) begin
      send_roi(0, 0, ROWS - 1, 0, COLUMNS - 1, roi);
      model = data_model(roi, 0, ROWS);
      wait_marker(5000.0, marker);
      wait_until(marker + offsets[index] - 6 * link_period);
      send_packet(soft_reset_packet(RESET_LINK),
                  edge_at_core_phase($realtime + 6 * link_period, (index + 0.5) / $size(offsets)) - 5 * link_period);
      deadline = last_byte_time + SOFT_RESET_NS + CUT_ALLOWANCE_CYCLES * link_period;
      note_reset(last_byte_time, deadline);
      $display("%0.1f ns: link reset %0.1f ns into the record of tag %0d, at %0.2f of a core_clk period", $realtime,
               last_byte_time - marker, roi.tag, core_phase(last_byte_time));

      read_reply($sformatf("read after link reset %0d", index + 1), REG_SCRATCH, SCRATCH_VALUE, 32'hFFFFFFFF,
                 last_byte_time + SOFT_RESET_NS, LINK_DISCARD_NS);
      if (cut_records.size() != 1) begin
        fail($sformatf("record of tag %0d not cut by link reset %0d", roi.tag, index + 1));
      end else begin
        check_cut($sformatf("record of tag %0d", roi.tag), cut_records.pop_front(), model);
      end
      foreach (records[other]) begin
        fail($sformatf("record %08h of %0d words after link reset %0d", records[other].words[0],
                       records[other].words.size(), index + 1));
      end
      records = {};
    end

    // whole records once more
    send_roi(0, 100, 103, 5, 12, roi);
    take_record("ROI after the link resets", roi.sent + 10000.0, record);
    check_words("ROI after the link resets", record, data_model(roi, 0, ROWS));
    read_reply("ID after the link resets", REG_ID, ID_VALUE, 32'hFFFFFFFF, 0, 10000.0);
    finish_test();
  endtask

  // rst_n during a record of every row of a one-row frame at eight phases of link_clk, each
  // at its own point of the record.
  task automatic test_rst_n_cut();
    realtime marker;
    roi_t roi;
    word_queue_t model;
    int first_frame;
    start_chip();

    for (int index = 0; index < 8; index++) begin
      // frame 0 of one row, ended short by frame 1
      first_frame = pixel_sequence + 1;
      frame_rows.push_back(1);
      frame_rows.push_back(1);
      wait_rows(first_frame + 1, 1);
      #200;

      send_roi(0, 0, ROWS - 1, 0, COLUMNS - 1, roi, link_ready);
      model = data_model(roi, first_frame, 1);
      wait_marker(5000.0, marker);
      wait_until(marker + 2000.0 + index * 1130.0);
      @(posedge link_clk);
      #(1.25 + 2.5 * index);
      rst_n = 1'b0;
      note_reset($realtime, $realtime + RST_N_CUT_ALLOWANCE_CYCLES * link_period);
      $display("%0.1f ns: rst_n asserted %0.2f ns after a link_clk edge, %0.1f ns into the record of tag %0d",
               $realtime, $realtime - last_link_edge, $realtime - marker, roi.tag);
      repeat (4) @(posedge link_clk);
      #3.1;
      release_rst_n();

      read_reply($sformatf("ID after rst_n %0d", index + 1), REG_ID, ID_VALUE, 32'hFFFFFFFF, link_ready, 10000.0);
      if (cut_records.size() != 1) begin
        fail($sformatf("record of tag %0d not cut by rst_n %0d", roi.tag, index + 1));
      end else begin
        check_cut($sformatf("record of tag %0d", roi.tag), cut_records.pop_front(), model);
      end
      foreach (records[other]) begin
        fail($sformatf("record %08h of %0d words after rst_n %0d", records[other].words[0],
                       records[other].words.size(), index + 1));
      end
      records = {};
    end
    finish_test();
  endtask

  // Reads of ROI_DROPPED and LINK_ERRORS are held behind a record of all of frame 0 when a
  // SOFT_RESET write arrives, and one more read follows 1.0 us after its last byte. Every
  // packet has a fixed time at the pins.
  task automatic test_reset_behind_reads(logic [2:0] domain);
    realtime marker;
    realtime reset_byte;
    realtime natural_end;
    realtime reply_deadline;
    logic [7:0] last_address;
    roi_t roi;
    Record record;
    Record long_record;
    Record replies[$];
    word_queue_t model;
    logic [7:0] read_order[3];
    int order;
    int position;
    frame_rows = '{ROWS};
    start_chip();
    register_write(REG_SCRATCH, SCRATCH_VALUE, link_ready);
    wait_frame_complete(0);
    check(frame_done[0] < 63800.0, $sformatf("frame 0 complete at %0.1f ns, after the ROI", frame_done[0]));

    roi = make_roi(0, 0, ROWS - 1, 0, COLUMNS - 1);
    send_planned("ROI", roi_packet(roi), 63800.0);
    roi.sent = last_byte_time;
    model = data_model(roi, 0, ROWS);
    wait_marker(5000.0, marker);
    natural_end = marker + model.size() * link_period;
    send_planned("read of ROI_DROPPED", '{8'h03, REG_ROI_DROPPED}, 69300.0);
    send_planned("read of LINK_ERRORS", '{8'h03, REG_LINK_ERRORS}, 69400.0);
    send_planned("SOFT_RESET", soft_reset_packet(domain), 85300.0 - 5 * link_period);
    reset_byte = last_byte_time;
    if (domain != RESET_PIXEL) begin
      note_reset(reset_byte, reset_byte + SOFT_RESET_NS + CUT_ALLOWANCE_CYCLES * link_period);
    end else begin
      // A frame begun once the reset has ended must still be open when STATUS is read, which
      // a pixel reset that acted any later would have aborted.
      pixel_not_before = reset_byte + SOFT_RESET_NS;
      frame_rows.push_back(16);
    end
    last_address = domain == RESET_PIXEL ? REG_STATUS : REG_SCRATCH;
    read_order = '{REG_ROI_DROPPED, REG_LINK_ERRORS, last_address};
    register_read(last_address, reset_byte + SOFT_RESET_NS);
    $display("%0.1f ns: SOFT_RESET %b at %0.1f ns, read of 0x%02h at %0.1f ns, record of tag %0d from %0.1f ns",
             $realtime, domain, reset_byte, last_address, first_byte_time, roi.tag, marker);

    // gather every record until the last read is answered
    case (domain)
      RESET_CORE: reply_deadline = natural_end;
      RESET_LINK: reply_deadline = last_byte_time + LINK_DISCARD_NS;
      default: reply_deadline = natural_end + 10000.0;
    endcase
    long_record = null;
    forever begin
      take_record($sformatf("reply to the read of 0x%02h", last_address), reply_deadline, record);
      if (record.words[0][31:28] == TYPE_REGISTER) begin
        replies.push_back(record);
        if (is_reply(record, last_address)) begin
          break;
        end
      end else if (record.words[0][23:16] == 8'(roi.tag) && long_record == null) begin
        long_record = record;
      end else begin
        fail($sformatf("unexpected record %08h", record.words[0]));
      end
    end
    wait_quiet(0, 2000.0);

    // reads are answered in the order sent, each once at most
    order = 0;
    foreach (replies[index]) begin
      position = 0;
      while (position < 3 && replies[index].words[0][23:16] != read_order[position]) begin
        position++;
      end
      if (position < order || position == 3) begin
        fail($sformatf("reply %08h out of order", replies[index].words[0]));
      end
      order = position + 1;
    end

    case (domain)
      RESET_CORE: begin
        check(long_record == null, "record of all of frame 0 completed across the core reset");
        foreach (replies[index]) begin
          if (is_reply(replies[index], REG_SCRATCH)) begin
            check_reply("SCRATCH after core reset", replies[index], REG_SCRATCH, 32'd0, 32'hFFFFFFFF);
          end else if (replies[index].start_time > reset_byte + SOFT_RESET_NS) begin
            // a held read may be answered before the reset acts, never after
            fail($sformatf("read of 0x%02h answered at %0.1f ns, after the core reset", replies[index].words[0][23:16],
                           replies[index].start_time));
          end else begin
            $display("%0.1f ns: read of 0x%02h answered before the core reset", $realtime,
                     replies[index].words[0][23:16]);
          end
        end
      end
      RESET_LINK: begin
        // the read of ROI_DROPPED is held in the core and answered after the cut record; the
        // read of LINK_ERRORS waits in the command FIFO, which the link reset empties
        check(long_record == null, "record of all of frame 0 completed across the link reset");
        check(replies.size() == 2, $sformatf("%0d replies to three reads, one of them dropped with the command FIFO",
                                             replies.size()));
        foreach (replies[index]) begin
          if (is_reply(replies[index], REG_LINK_ERRORS)) begin
            fail($sformatf("read of LINK_ERRORS answered at %0.1f ns, though it waited in the command FIFO at the link reset",
                           replies[index].start_time));
          end else if (is_reply(replies[index], REG_SCRATCH)) begin
            check_reply("SCRATCH after link reset", replies[index], REG_SCRATCH, SCRATCH_VALUE, 32'hFFFFFFFF);
          end else begin
            check_words($sformatf("read of 0x%02h", replies[index].words[0][23:16]), replies[index],
                        short_record(TYPE_REGISTER, 4'b0000, replies[index].words[0][23:16], 8'h00, 0,
                                     replies[index].words[1]));
          end
        end
      end
      default: begin
        if (long_record == null) begin
          fail("record of all of frame 0 not completed across the pixel reset");
        end else begin
          check_words("record of all of frame 0", long_record, model);
        end
        check(replies.size() == 3, $sformatf("%0d replies to three reads", replies.size()));
        foreach (replies[index]) begin
          if (long_record != null && replies[index].start_time < long_record.end_time) begin
            fail($sformatf("read of 0x%02h answered inside the record of all of frame 0",
                           replies[index].words[0][23:16]));
          end
        end
        if (replies.size() == 3) begin
          check_reply("ROI_DROPPED", replies[0], REG_ROI_DROPPED, 32'd0, 32'hFFFFFFFF);
          check_reply("LINK_ERRORS", replies[1], REG_LINK_ERRORS, 32'd0, 32'hFFFFFFFF);
          check_reply("STATUS after pixel reset", replies[2], REG_STATUS, 32'h00000008, 32'h00000009);
        end
      end
    endcase
    cut_records = {};
    finish_test();
  endtask

  // A pixel reset 3 to 13 us after an ROI that waits for frame 1 on an idle pixel bus. The
  // aligned flag is set again by FRAME_NEXT, and no ROI may then come back as data, even
  // at its wait limit.
  task automatic test_pixel_reset_waiting();
    realtime delays[3] = '{3000.0, 8010.0, 12970.0};
    realtime reset_byte;
    int tags[$];
    roi_t roi;
    Record record;
    frame_rows = '{ROWS};
    start_chip();
    wait_frame_complete(0);

    foreach (delays[index]) begin
      send_roi(1, 0, 7, 0, 7, roi);
      tags.push_back(roi.tag);
      send_packet(soft_reset_packet(RESET_PIXEL), roi.sent + delays[index] - 5 * link_period);
      reset_byte = last_byte_time;
      $display("%0.1f ns: pixel reset %0.1f ns after the ROI of tag %0d", $realtime, reset_byte - roi.sent, roi.tag);
      take_record($sformatf("answer to the ROI of tag %0d", roi.tag), reset_byte + 5000.0 + 4 * link_period, record);
      check(record.start_time <= reset_byte + 5000.0,
            $sformatf("answer to the ROI of tag %0d began %0.1f ns after the reset", roi.tag,
                      record.start_time - reset_byte));
      check_words($sformatf("expired record of tag %0d", roi.tag), record, expired_model(roi, FLAG_UNALIGNED));
      register_write(REG_FRAME_NEXT, 32'd1, reset_byte + SOFT_RESET_NS);
    end

    wait_until(roi.sent + WAIT_LIMIT_CYCLES * core_period + 5000.0);
    foreach (records[index]) begin
      foreach (tags[position]) begin
        if (records[index].words[0][31:28] == TYPE_DATA && records[index].words[0][23:16] == 8'(tags[position])) begin
          fail($sformatf("ROI of tag %0d came back as data at %0.1f ns", tags[position], records[index].start_time));
        end
      end
    end
    finish_test();
  endtask

  // W waits for frame k and 30 ROIs for frame k + 200 wait behind it. Frame k is ended short
  // by frame k + 1, so the 31 records leave back to back, and a link reset lands among them.
  localparam int BEHIND_W = 30;
  localparam int BURSTS = 16;
  localparam int FRAME_ROWS = 8;

  // the reset's last byte from 0.5 us before to 2.5 us after the end of frame k, so that with
  // its own 1.0 us it lands across the burst of 126 link cycles
  localparam real RESET_EARLIEST_NS = -500.0;
  localparam real RESET_SPREAD_NS = 3000.0;

  int unsigned random_state = 32'h1F2E_3D4C;

  function automatic real next_fraction();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return real'(random_state >> 8) / 16777216.0;
  endfunction

  task automatic test_link_reset_records();
    roi_t rois[$];
    roi_t roi;
    realtime frame_end;
    realtime reset_byte;
    realtime deadline;
    realtime first_marker;
    int answers[int];
    int position;
    int cut_tag;
    Record record;
    frame_rows = '{FRAME_ROWS};
    start_chip();

    for (int burst = 0; burst < BURSTS; burst++) begin
      rois = {};
      answers.delete();
      wait_rows(burst, 5);
      send_roi(burst, 0, 0, 0, 0, roi);
      rois.push_back(roi);
      for (int index = 0; index < BEHIND_W; index++) begin
        send_roi(burst + 200, index, index + 1, index % 24, index % 24 + 7, roi);
        rois.push_back(roi);
      end

      frame_end = $realtime + 2000.0;
      pixel_not_before = frame_end;
      frame_rows.push_back(FRAME_ROWS);
      send_packet(soft_reset_packet(RESET_LINK), frame_end + RESET_EARLIEST_NS
                  + RESET_SPREAD_NS * (burst + next_fraction()) / BURSTS - 5 * link_period);
      reset_byte = last_byte_time;
      deadline = reset_byte + SOFT_RESET_NS + CUT_ALLOWANCE_CYCLES * link_period;
      note_reset(reset_byte, deadline);
      wait_quiet(deadline + 1000.0, 2000.0);
      close_cut_record();

      // every ROI has one whole answer, or none where its record was cut
      first_marker = records.size() > 0 ? records[0].start_time : 0.0;
      cut_tag = -1;
      if (cut_records.size() > 0) begin
        record = cut_records.pop_front();
        if (record.words.size() > 0) begin
          position = (int'(record.words[0][23:16]) - rois[0].tag + 256) % 256;
          if (position > BEHIND_W) begin
            fail($sformatf("cut record %08h for no ROI of burst %0d", record.words[0], burst + 1));
          end else begin
            cut_tag = rois[position].tag;
            check_cut($sformatf("record of tag %0d", cut_tag), record,
                      position == 0 ? data_model(rois[0], burst, FRAME_ROWS) : expired_model(rois[position], 4'b0000));
          end
        end
      end
      while (records.size() > 0) begin
        record = records.pop_front();
        position = (int'(record.words[0][23:16]) - rois[0].tag + 256) % 256;
        if (record.words[0][31:28] == TYPE_REGISTER || position > BEHIND_W) begin
          fail($sformatf("record %08h for no ROI of burst %0d", record.words[0], burst + 1));
          continue;
        end
        if (answers.exists(rois[position].tag)) begin
          fail($sformatf("second answer to the ROI of tag %0d", rois[position].tag));
          continue;
        end
        answers[rois[position].tag] = 1;
        if (position == 0) begin
          check_words("W", record, data_model(rois[0], burst, FRAME_ROWS));
        end else begin
          check_words($sformatf("expired record of tag %0d", rois[position].tag), record,
                      expired_model(rois[position], 4'b0000));
        end
      end

      // a record cut before its header leaves one ROI without an answer that the test can name
      foreach (rois[index]) begin
        checks++;
        if (!answers.exists(rois[index].tag) && rois[index].tag != cut_tag
            && !(cut_tag < 0 && reset_cuts == 1 && answers.size() == BEHIND_W)) begin
          fail($sformatf("no answer to the ROI of tag %0d in burst %0d", rois[index].tag, burst + 1));
        end
      end
      $display("%0.1f ns: burst %0d: link reset %0.1f ns after frame %0d ended, %0.1f ns after the first marker",
               $realtime, burst + 1, reset_byte - frame_end, burst, reset_byte - first_marker);
      $display("%0.1f ns: burst %0d: %0d answers, %s", $realtime, burst + 1, answers.size(),
               reset_cuts == 0 ? "nothing cut" : $sformatf("record of tag %0d cut", cut_tag));
    end
    finish_test();
  endtask

  // Twelve ROIs on frame 200 follow each link reset after 1 to 10 idle cycles. A packet is
  // answered once the reset has ended, or ignored whole, and nothing is read from the middle
  // of a packet.
  localparam int STREAM = 12;

  // the answered packets: once one is answered, every later one is
  function automatic void check_stream(string name, roi_t rois[$], realtime accepted_from);
    int answers[int];
    int first_answered;
    int matched;
    Record record;
    while (records.size() > 0) begin
      record = records.pop_front();
      matched = -1;
      foreach (rois[index]) begin
        if (record.words[0][31:28] == TYPE_EXPIRED && record.words[0][23:16] == 8'(rois[index].tag)) begin
          matched = index;
        end
      end
      if (matched < 0) begin
        fail($sformatf("%s: record %08h that no packet asked for", name, record.words[0]));
        continue;
      end
      if (answers.exists(matched)) begin
        fail($sformatf("%s: second answer to the ROI of tag %0d", name, rois[matched].tag));
      end
      answers[matched] = 1;
      check_words($sformatf("%s: ROI of tag %0d", name, rois[matched].tag), record,
                  expired_model(rois[matched], 4'b0000));
    end

    // A packet begun before the reset could have ended may be ignored or answered, but the
    // answered ones run to the last packet.
    first_answered = rois.size();
    foreach (rois[index]) begin
      if (answers.exists(index) && index < first_answered) begin
        first_answered = index;
      end
    end
    foreach (rois[index]) begin
      checks++;
      if (index > first_answered && !answers.exists(index)) begin
        fail($sformatf("%s: ROI of tag %0d ignored after the one of tag %0d was answered", name, rois[index].tag,
                       rois[first_answered].tag));
      end
      if (rois[index].first_byte >= accepted_from - 0.001 && !answers.exists(index)) begin
        fail($sformatf("%s: ROI of tag %0d, begun %0.1f ns after the reset could end, not answered", name,
                       rois[index].tag, rois[index].first_byte - accepted_from));
      end
    end
    $display("%0.1f ns: %s: %0d of %0d packets answered, the first begun at %0.1f ns", $realtime, name,
             answers.size(), rois.size(), first_answered < rois.size() ? rois[first_answered].first_byte : 0.0);
  endfunction

  task automatic check_malformed(string name);
    Record reply;
    register_read(REG_LINK_ERRORS);
    take_record($sformatf("%s: reply to the read of LINK_ERRORS", name), last_byte_time + 10000.0, reply);
    if (!is_reply(reply, REG_LINK_ERRORS)) begin
      fail($sformatf("%s: record %08h in place of the reply", name, reply.words[0]));
      return;
    end
    check_reply(name, reply, REG_LINK_ERRORS, 32'd0, 32'h0000FFFF);
  endtask

  task automatic test_link_in_flight();
    roi_t rois[$];
    roi_t roi;
    realtime reset_byte;
    start_chip();
    #1000;

    for (int gap = 1; gap <= 10; gap++) begin
      rois = {};
      send_packet(soft_reset_packet(RESET_LINK));
      reset_byte = last_byte_time;
      note_reset(reset_byte, reset_byte + SOFT_RESET_NS + CUT_ALLOWANCE_CYCLES * link_period);
      for (int index = 0; index < STREAM; index++) begin
        send_roi(200, 0, 0, 3, 4, roi, index == 0 ? reset_byte + (gap + 1) * link_period : 0);
        rois.push_back(roi);
      end
      check(rois[0].first_byte < reset_byte + (gap + 1) * link_period + 0.001,
            $sformatf("first ROI after %0.1f ns, not %0d idle cycles", rois[0].first_byte - reset_byte, gap));
      wait_quiet(last_byte_time + 3000.0, 2000.0);
      check_stream($sformatf("link reset with %0d idle cycles", gap), rois, reset_byte + SOFT_RESET_NS);
      check_malformed($sformatf("link reset with %0d idle cycles", gap));
    end
    finish_test();
  endtask

  // ROI packets run back to back while rst_n is low and across its release, which lands on
  // each byte of a packet in turn.
  task automatic test_rst_n_in_flight();
    roi_t rois[$];
    roi_t roi;
    realtime stream_start;
    start_chip();
    #1000;

    for (int index = 0; index < 10; index++) begin
      rois = {};
      // asserted in the low half of link_clk, to leave the output clock whole
      @(posedge link_clk);
      #13.3;
      rst_n = 1'b0;
      note_reset($realtime, $realtime + RST_N_CUT_ALLOWANCE_CYCLES * link_period);
      stream_start = $realtime + 2 * link_period;
      fork
        begin
          wait_until(stream_start + 6 * link_period + index * (link_period + 1.7));
          release_rst_n();
          $display("%0.1f ns: rst_n released %0.1f ns after the stream began", $realtime, $realtime - stream_start);
        end
      join_none
      for (int packet = 0; packet < STREAM; packet++) begin
        send_roi(200, 0, 0, 3, 4, roi, packet == 0 ? stream_start : 0);
        rois.push_back(roi);
      end
      wait_quiet(last_byte_time + 3000.0, 2000.0);
      close_cut_record();
      cut_records = {};
      check_stream($sformatf("rst_n release %0d", index + 1), rois, link_ready);
      check_malformed($sformatf("rst_n release %0d", index + 1));
    end
    finish_test();
  endtask

  // dispatch and watchdog

  initial begin
    realtime watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "link_cut": watchdog_ns = 800000.0;
      "rst_n_cut": watchdog_ns = 120000.0;
      "reset_behind_reads", "link_reset_behind_reads", "pixel_reset_behind_reads": watchdog_ns = 260000.0;
      "pixel_reset_waiting": watchdog_ns = 300000.0;
      "link_reset_records": watchdog_ns = 400000.0;
      "link_in_flight", "rst_n_in_flight": watchdog_ns = 200000.0;
      default: watchdog_ns = 1000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail("watchdog");
        finish_bench();
      end
    join_none
    case (test_name)
      "link_cut": test_link_cut();
      "rst_n_cut": test_rst_n_cut();
      "reset_behind_reads": test_reset_behind_reads(RESET_CORE);
      "link_reset_behind_reads": test_reset_behind_reads(RESET_LINK);
      "pixel_reset_behind_reads": test_reset_behind_reads(RESET_PIXEL);
      "pixel_reset_waiting": test_pixel_reset_waiting();
      "link_reset_records": test_link_reset_records();
      "link_in_flight": test_link_in_flight();
      "rst_n_in_flight": test_rst_n_in_flight();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_bench();
  end

endmodule
