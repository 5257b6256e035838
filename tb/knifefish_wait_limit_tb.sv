`timescale 1ns/1ps

module knifefish_wait_limit_tb;

  import record_model_pkg::*;

  // a frame at full rate, and the wait limit with its allowance at 120 MHz
  localparam real FRAME_NS = 61440.0;
  localparam real WAIT_LIMIT_NS = 2.0 * FRAME_NS;
  localparam real WAIT_ALLOWANCE_NS = 20000.0;

  // the wait limit in core cycles, and how far a measurement through the clock crossings
  // may stray from it
  localparam int WAIT_LIMIT_CYCLES = 16400;
  localparam int WAIT_TOLERANCE_CYCLES = 8;

  // The ROI's first byte goes out this long after frame 0's pix_sof, so that the ROI
  // reaches the queue head close to 5 us after it and waits 117.9 us for frame 1 to end.
  localparam real ROI_FIRST_BYTE_NS = 4700.0;

  // A frame that ends this long after its ROI is past two frame periods, 7.2 us inside the
  // limit at 120 MHz and 6.5 us past it at 133.3 MHz. A frame end within the clearance of the
  // limit fails the run, because the run must show one outcome or the other plainly.
  localparam real LATE_FRAME_END_NS = 129500.0;
  localparam real LIMIT_CLEARANCE_NS = 3000.0;

  // time from an ROI's last byte to its marker, beyond any wait
  localparam real ANSWER_NS = 2000.0;

  // queue depth, and the time beyond the limit that each ROI of a full queue may take after
  // the one before
  localparam int QUEUE_DEPTH = 40;
  localparam real DRAIN_MARGIN_NS = 200.0;

  // clocks

  real core_period = 8.333;
  real pix_period = 10.0;
  real link_period = 20.0;
  real tck_period = 100.0;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic link_clk = 1'b0;
  logic tck = 1'b0;

  // pix_clk is forwarded with the pixel data, so it stops low when the stream stops
  bit pix_running = 1'b1;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.5;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever begin
      #(pix_period / 2.0);
      if (pix_running || pix_clk) begin
        pix_clk = ~pix_clk;
      end
    end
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

  // every core and link clock edge arrives, since the limit is timed in core cycles
  realtime core_toggle = 0.0;
  realtime link_toggle = 0.0;

  function automatic void check_half_period(string name, realtime previous, realtime now, real period);
    if (previous > 0.0 && (now - previous > period / 2.0 + 0.002 || now - previous < period / 2.0 - 0.002)) begin
      fail($sformatf("%s edge at %.3f ns comes %.3f ns after the one before, not %.3f ns", name, now,
                     now - previous, period / 2.0));
    end
  endfunction

  always @(core_clk) begin
    check_half_period("core_clk", core_toggle, $realtime, core_period);
    core_toggle = $realtime;
  end
  always @(link_clk) begin
    check_half_period("link_clk", link_toggle, $realtime, link_period);
    link_toggle = $realtime;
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

  string test_name = "frame_end";
  int error_count = 0;
  int records_checked = 0;

  function automatic void fail(string text);
    error_count++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  task automatic finish_bench();
    if (error_count == 0 && records_checked == 0) begin
      fail("no record was checked");
    end
    if (error_count != 0) begin
      $display("BENCH FAIL %s: %0d errors, %0d records checked", test_name, error_count, records_checked);
    end else begin
      $display("%s: %0d records checked", test_name, records_checked);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // pixel bus: back-to-back frames from a queue of row counts, beats driven 3 ns after a
  // rising edge; with stop_at_end the stream and its clock stop trailing_edges rising edges
  // after the last queued row

  int frame_rows[$];
  bit stop_at_end = 1'b0;
  int trailing_edges = 0;
  realtime pixel_not_before = 1.0e12;
  int pixel_sequence = -1;
  int rows_sent = 0;
  realtime sof_time [4];
  realtime frame_end_time [4];
  realtime stream_stop_time = 0;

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

      // the edge just seen took the last beat
      if (stop_at_end && pixel_sequence >= 0 && beat == beats && frame_rows.size() == 0) begin
        #3;
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_data = '0;
        repeat (trailing_edges) begin
          @(posedge pix_clk);
        end
        pix_running = 1'b0;
        stream_stop_time = $realtime;
        $display("%0.1f ns: pixel stream and pix_clk stopped after row %0d of frame %0d, trailing edges %0d",
                 $realtime, rows_sent - 1, pixel_sequence, trailing_edges);
        wait (pix_running);
      end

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
          frame_end_time[pixel_sequence] = $realtime - 3.0 + pix_period;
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
      @(posedge link_clk);
    end
  endtask

  // link input: bytes driven 5 ns after a rising edge, the first taken at an edge at or after not_before

  typedef logic [7:0] byte_queue_t[$];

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
    end
    last_byte_time = $realtime;
    #5;
    link_in_valid = 1'b0;
    link_in_data = '0;
    @(posedge link_clk);
  endtask

  // ROIs

  typedef struct {
    string name;
    int tag;
    int frame;
    int row_first;
    int row_last;
    int col_first;
    int col_last;
    logic [3:0] flags;
    bit all_lost;
    int dropped;
    realtime sent;
  } roi_t;

  int next_tag = 1;

  task automatic send_roi(string name, int frame, int row_first, int row_last, int col_first, int col_last,
                          logic [3:0] flags, bit all_lost, output roi_t roi, input realtime not_before = 0);
    roi.name = name;
    roi.tag = next_tag;
    next_tag++;
    roi.frame = frame;
    roi.row_first = row_first;
    roi.row_last = row_last;
    roi.col_first = col_first;
    roi.col_last = col_last;
    roi.flags = flags;
    roi.all_lost = all_lost;
    roi.dropped = 0;
    send_packet('{8'h01, 8'(roi.tag), 8'(frame), 8'(row_first >> 8), 8'(row_first), 8'(row_last >> 8),
                  8'(row_last), 8'(col_first), 8'(col_last)}, not_before);
    roi.sent = last_byte_time;
    $display("%0.1f ns: %s sent, tag %0d frame %0d rows %0d..%0d columns %0d..%0d", $realtime, name, roi.tag,
             frame, row_first, row_last, col_first, col_last);
  endtask

  // link output: beats sampled 7 ns after each edge of link_out_clk

  class Record;
    word_queue_t words;
    realtime start_time;
    realtime end_time;
  endclass

  Record current;
  Record records[$];
  bit monitor_on = 1'b0;
  bit in_record = 1'b0;
  int record_size = 0;

  function automatic void take_cycle(logic high_valid, logic [15:0] high_data, logic low_valid, logic [15:0] low_data);
    if (!high_valid && !low_valid) begin
      if (high_data != 0 || low_data != 0) begin
        fail($sformatf("link_out_data %04h %04h on beats with link_out_valid low", high_data, low_data));
      end
      return;
    end
    if (high_valid && !low_valid) begin
      if (high_data != MARKER || low_data != 0) begin
        fail($sformatf("rising beat alone with data %04h %04h is no marker", high_data, low_data));
      end
      if (in_record) begin
        fail($sformatf("record %08h cut after %0d words", current.words.size() > 0 ? current.words[0] : 32'd0,
                       current.words.size()));
      end
      current = new;
      current.start_time = $realtime;
      in_record = 1'b1;
      record_size = 0;
      return;
    end
    if (!high_valid) begin
      fail("falling beat valid alone");
      return;
    end
    if (!in_record) begin
      fail($sformatf("record word %04h%04h without a marker", high_data, low_data));
      return;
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

  task automatic take_record(string name, realtime limit_ns, output Record record);
    realtime start;
    start = $realtime;
    while (records.size() == 0 && $realtime - start < limit_ns) begin
      #100;
    end
    if (records.size() == 0) begin
      fail($sformatf("%s not received", name));
      record = null;
      return;
    end
    record = records.pop_front();
  endtask

  // the whole record against record_model_pkg, with every row held or every row lost
  function automatic void check_record(roi_t roi, Record record, int frame_index);
    bit lost [ROWS];
    word_queue_t model;
    int rows;
    int payload;
    int lost_count;
    rows = roi.row_last - roi.row_first + 1;
    payload = payload_words(rows, roi.col_last - roi.col_first + 1);
    for (int row = 0; row < ROWS; row++) begin
      lost[row] = roi.all_lost;
    end
    model = roi_record(8'(roi.tag), 8'(roi.frame), roi.row_first, roi.row_last, roi.col_first, roi.col_last,
                       frame_index, lost, roi.flags, roi.dropped);
    records_checked++;

    lost_count = 0;
    if (record.words.size() >= 2 + payload + map_words(rows)) begin
      for (int index = 0; index < rows; index++) begin
        lost_count += int'(record.words[2 + payload + index / 32][31 - index % 32]);
      end
    end
    $display("%0.1f ns: %s: header %08h, %0d words, %0d of %0d rows lost, marker %0.1f ns after the ROI",
             $realtime, roi.name, record.words[0], record.words.size(), lost_count, rows,
             record.start_time - roi.sent);

    if (record.words[0][31:28] != TYPE_DATA || record.words[0][23:16] != 8'(roi.tag)
        || record.words[0][15:8] != 8'(roi.frame)) begin
      fail($sformatf("%s: header %08h, expected a data record of tag %0d, frame %0d", roi.name, record.words[0],
                     roi.tag, roi.frame));
    end
    if (record.words[0][25] !== roi.flags[1]) begin
      fail($sformatf("%s: wait-limit flag (bit 25) is %b, expected %b", roi.name, record.words[0][25],
                     roi.flags[1]));
    end
    if (roi.all_lost && lost_count != rows) begin
      fail($sformatf("%s: %0d of %0d rows lost, but the store holds none of them", roi.name, lost_count, rows));
    end
    if (!roi.all_lost && lost_count != 0) begin
      fail($sformatf("%s: %0d of %0d rows lost, but the store holds all of them", roi.name, lost_count, rows));
    end
    if (crc32_words(record.words, record.words.size() - 1) != record.words[record.words.size() - 1]) begin
      fail($sformatf("%s: CRC %08h, expected %08h", roi.name, record.words[record.words.size() - 1],
                     crc32_words(record.words, record.words.size() - 1)));
    end
    if (record.words.size() != model.size()) begin
      fail($sformatf("%s: record of %0d words, expected %0d", roi.name, record.words.size(), model.size()));
      return;
    end
    foreach (model[index]) begin
      if (record.words[index] != model[index]) begin
        fail($sformatf("%s: word %0d is %08h, expected %08h", roi.name, index, record.words[index], model[index]));
        return;
      end
    end
  endfunction

  function automatic void check_expired_record(roi_t roi, Record record);
    word_queue_t model;
    model = short_record(TYPE_EXPIRED, 4'b0000, 8'(roi.tag), 8'(roi.frame), 0,
                         bounds_word(roi.row_first, roi.row_last, roi.col_first, roi.col_last));
    records_checked++;
    $display("%0.1f ns: %s: header %08h, marker %0.1f ns after the ROI", $realtime, roi.name, record.words[0],
             record.start_time - roi.sent);
    if (record.words.size() != model.size()) begin
      fail($sformatf("%s: record of %0d words, expected %0d", roi.name, record.words.size(), model.size()));
      return;
    end
    foreach (model[index]) begin
      if (record.words[index] != model[index]) begin
        fail($sformatf("%s: word %0d is %08h, expected %08h", roi.name, index, record.words[index], model[index]));
        return;
      end
    end
  endfunction

  // test access port held in Test-Logic-Reset, then Run-Test/Idle

  task automatic tap_reset();
    repeat (5) begin
      @(negedge tck);
      tms = 1'b1;
    end
    @(negedge tck);
    tms = 1'b0;
  endtask

  // rst_n rises away from every clock edge; the first pixel beat is taken at the fourth
  // pix_clk edge after it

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

  task automatic start_chip();
    #150;
    trst_n = 1'b1;
    #53.7;
    while (near_edge($realtime, last_core_edge, core_period) || near_edge($realtime, last_pix_edge, pix_period)
           || near_edge($realtime, last_link_edge, link_period)) begin
      #0.25;
    end
    rst_n = 1'b1;
    pixel_not_before = nth_edge_after(last_pix_edge, pix_period, $realtime, 4);
    monitor_on = 1'b1;
    $display("core_clk period %0.3f ns, wait limit %0.1f ns with %0.1f ns allowance", core_period, WAIT_LIMIT_NS,
             WAIT_ALLOWANCE_NS);
    tap_reset();
  endtask

  task automatic finish_test();
    #5000;
    if (in_record) begin
      fail("a record is still open");
    end
    foreach (records[index]) begin
      fail($sformatf("unexpected record %08h", records[index].words[0]));
    end
  endtask

  // tests

  // Frames run back to back. The ROI on frame 1 reaches the queue head 5 us into frame 0 and
  // must be held until frame 1 ends 117.9 us later, however fast the core runs.
  task automatic test_frame_end();
    roi_t roi;
    Record record;
    frame_rows = '{ROWS, ROWS, ROWS};
    start_chip();

    wait_rows(0, 0);
    send_roi("ROI waiting for frame 1", 1, 0, ROWS - 1, 12, 13, 4'b0000, 1'b0, roi,
             sof_time[0] + ROI_FIRST_BYTE_NS);
    $display("%0.1f ns: last ROI byte %0.1f ns after the pix_sof of frame 0", $realtime, roi.sent - sof_time[0]);

    take_record(roi.name, 2.0 * FRAME_NS + 10000.0, record);
    if (record == null) begin
      return;
    end
    wait_rows(1, ROWS);
    $display("%0.1f ns: frame 1 ended %0.1f ns after the ROI", $realtime, frame_end_time[1] - roi.sent);
    if (record.start_time < frame_end_time[1]) begin
      fail($sformatf("record started at %0.1f ns, before frame 1 ended at %0.1f ns", record.start_time,
                     frame_end_time[1]));
    end else if (record.start_time > frame_end_time[1] + 5000.0) begin
      fail($sformatf("record started %0.1f ns after frame 1 ended", record.start_time - frame_end_time[1]));
    end
    check_record(roi, record, 1);
    finish_test();
  endtask

  // The stream and pix_clk stop halfway through frame 1 while its ROI waits. The ROI is
  // walked at the wait limit, no earlier than two frame periods after it arrived and by the
  // allowance after that, with every row lost. The ROI behind it is then answered as usual.
  task automatic test_stream_stopped();
    roi_t probe;
    roi_t roi;
    roi_t behind;
    Record probe_record;
    Record record;
    real wait_cycles;
    frame_rows = '{ROWS, ROWS / 2};
    stop_at_end = 1'b1;
    start_chip();

    // An expired record takes the path of a wait-limit record without the wait, so the
    // difference between their delays is the wait in core cycles.
    wait_rows(0, 0);
    send_roi("ROI on a frame never held", 200, 0, 0, 0, 0, 4'b0000, 1'b0, probe, sof_time[0] + 1000.0);
    take_record(probe.name, 10000.0, probe_record);
    if (probe_record == null) begin
      return;
    end
    check_expired_record(probe, probe_record);

    send_roi("ROI on the stopped frame", 1, ROWS / 2 - 8, ROWS / 2 + 7, 0, 7, FLAG_WAIT_LIMIT, 1'b1, roi,
             sof_time[0] + ROI_FIRST_BYTE_NS);
    $display("%0.1f ns: last ROI byte %0.1f ns after the pix_sof of frame 0", $realtime, roi.sent - sof_time[0]);
    send_roi("ROI behind the stopped one", 0, 100, 103, 0, 31, 4'b0000, 1'b0, behind);

    take_record(roi.name, WAIT_LIMIT_NS + WAIT_ALLOWANCE_NS + 10000.0, record);
    if (record == null) begin
      return;
    end
    if (stream_stop_time == 0 || stream_stop_time > record.start_time) begin
      fail("the pixel stream had not stopped when the record started");
    end
    if (record.start_time < roi.sent + WAIT_LIMIT_NS) begin
      fail($sformatf("%s: record started %0.1f ns after the ROI, before the wait limit (%0.1f ns)", roi.name,
                     record.start_time - roi.sent, WAIT_LIMIT_NS));
    end
    if (record.end_time > roi.sent + WAIT_LIMIT_NS + WAIT_ALLOWANCE_NS) begin
      fail($sformatf("%s: record ended %0.1f ns after the ROI, later than %0.1f ns", roi.name,
                     record.end_time - roi.sent, WAIT_LIMIT_NS + WAIT_ALLOWANCE_NS));
    end
    wait_cycles = ((record.start_time - roi.sent) - (probe_record.start_time - probe.sent)) / core_period;
    $display("%0.1f ns: the wait lasted %0.1f core cycles", $realtime, wait_cycles);
    if (wait_cycles < WAIT_LIMIT_CYCLES - WAIT_TOLERANCE_CYCLES
        || wait_cycles > WAIT_LIMIT_CYCLES + WAIT_TOLERANCE_CYCLES) begin
      fail($sformatf("%s: the wait lasted %0.1f core cycles, not %0d", roi.name, wait_cycles, WAIT_LIMIT_CYCLES));
    end
    check_record(roi, record, 1);

    take_record(behind.name, 10000.0, record);
    if (record == null) begin
      return;
    end
    check_record(behind, record, 0);
    finish_test();
  endtask

  // The ROI on frame 1 reaches the head 5 us into frame 0, and frame 1 follows after a pause
  // so that it ends LATE_FRAME_END_NS after the ROI. Where that is inside the limit the ROI is
  // walked at the frame end. Where the limit comes first, the ROI is walked while frame 1 is
  // written, so every row is lost, those already written too.
  task automatic test_late_frame_end();
    roi_t roi;
    Record record;
    realtime limit_ns;
    realtime frame_end_after;
    bit limit_first;
    int writer_row;
    frame_rows = '{ROWS};
    start_chip();

    wait_rows(0, 0);
    send_roi("ROI on the late frame 1", 1, 672, 703, 0, 7, 4'b0000, 1'b0, roi, sof_time[0] + ROI_FIRST_BYTE_NS);
    $display("%0.1f ns: last ROI byte %0.1f ns after the pix_sof of frame 0", $realtime, roi.sent - sof_time[0]);

    // frame 1's last beat is taken LATE_FRAME_END_NS after the ROI
    pixel_not_before = roi.sent + LATE_FRAME_END_NS - FRAME_NS + pix_period;
    frame_rows.push_back(ROWS);

    take_record(roi.name, LATE_FRAME_END_NS + 10000.0, record);
    if (record == null) begin
      return;
    end
    wait_rows(1, ROWS);

    limit_ns = WAIT_LIMIT_CYCLES * core_period;
    frame_end_after = frame_end_time[1] - roi.sent;
    limit_first = limit_ns < frame_end_after;
    if (limit_first) begin
      $display("%0.1f ns: frame 1 ended %0.1f ns after the ROI, after the limit (%0.1f ns)", $realtime,
               frame_end_after, limit_ns);
    end else begin
      $display("%0.1f ns: frame 1 ended %0.1f ns after the ROI, before the limit (%0.1f ns)", $realtime,
               frame_end_after, limit_ns);
    end
    if (frame_end_after < WAIT_LIMIT_NS
        || (frame_end_after > limit_ns - LIMIT_CLEARANCE_NS && frame_end_after < limit_ns + LIMIT_CLEARANCE_NS)) begin
      fail($sformatf("frame 1 ended %0.1f ns after the ROI, outside the window of this run", frame_end_after));
    end

    if (limit_first) begin
      roi.flags = FLAG_WAIT_LIMIT;
      roi.all_lost = 1'b1;
      if (record.start_time < roi.sent + limit_ns || record.start_time > roi.sent + limit_ns + ANSWER_NS) begin
        fail($sformatf("record started %0.1f ns after the ROI, not at the limit", record.start_time - roi.sent));
      end

      // the walk must meet rows already written as well as rows to come
      writer_row = int'((record.start_time - sof_time[1]) / (8.0 * pix_period));
      $display("%0.1f ns: frame 1 was at row %0d when the record started", $realtime, writer_row);
      if (writer_row <= roi.row_first || writer_row > roi.row_last) begin
        fail($sformatf("frame 1 was at row %0d at the limit, outside the ROI", writer_row));
      end
    end else if (record.start_time < frame_end_time[1] || record.start_time > frame_end_time[1] + 5000.0) begin
      fail($sformatf("record started %0.1f ns after frame 1 ended", record.start_time - frame_end_time[1]));
    end
    check_record(roi, record, 1);
    finish_test();
  endtask

  // The stream and pix_clk stop a given number of rising edges after the last beat of frame 0.
  // Two end the frame and its waiting ROI gets its data. With fewer the frame never ends in the
  // core, and the ROI comes back at the limit with every row lost.
  task automatic test_trailing_edges(int edges);
    roi_t roi;
    Record record;
    realtime limit_ns;
    bit frame_ends;
    frame_ends = edges >= 2;
    frame_rows = '{ROWS};
    stop_at_end = 1'b1;
    trailing_edges = edges;
    start_chip();

    wait_rows(0, 0);
    send_roi("ROI on the last frame", 0, ROWS - 32, ROWS - 1, 0, COLUMNS - 1, frame_ends ? 4'b0000 : FLAG_WAIT_LIMIT,
             !frame_ends, roi, sof_time[0] + ROI_FIRST_BYTE_NS);

    limit_ns = WAIT_LIMIT_CYCLES * core_period;
    take_record(roi.name, limit_ns + 10000.0, record);
    if (record == null) begin
      return;
    end
    $display("%0.1f ns: record %0.1f ns after the last beat and %0.1f ns after the ROI", $realtime,
             record.start_time - frame_end_time[0], record.start_time - roi.sent);
    if (stream_stop_time == 0 || stream_stop_time > record.start_time) begin
      fail("the pixel stream had not stopped when the record started");
    end
    if (frame_ends && record.start_time > stream_stop_time + 5000.0) begin
      fail($sformatf("record started %0.1f ns after the last pix_clk edge", record.start_time - stream_stop_time));
    end
    if (!frame_ends
        && (record.start_time < roi.sent + limit_ns || record.start_time > roi.sent + limit_ns + ANSWER_NS)) begin
      fail($sformatf("record started %0.1f ns after the ROI, not at the limit", record.start_time - roi.sent));
    end
    check_record(roi, record, 0);
    finish_test();
  endtask

  // The stream and pix_clk stop halfway through frame 0 and a full queue of ROIs for it
  // follows, with one more that is dropped. Each ROI's limit runs from when it reaches the
  // head, so the records come one limit apart.
  task automatic test_queue_drain();
    roi_t rois [QUEUE_DEPTH];
    roi_t extra;
    Record record;
    realtime limit_ns;
    realtime previous_start;
    realtime gap;
    realtime shortest_gap;
    realtime longest_gap;
    realtime drain_ns;
    frame_rows = '{ROWS / 2};
    stop_at_end = 1'b1;
    start_chip();

    while (stream_stop_time == 0) begin
      @(posedge link_clk);
    end
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      send_roi($sformatf("queued ROI %0d", index + 1), 0, 18 * index, 18 * index + 1, 8, 15, FLAG_WAIT_LIMIT, 1'b1,
               rois[index]);
    end

    // The waiting head still counts among the 40, so this ROI is dropped and counted in the
    // header of the first record.
    send_roi("ROI at a full queue", 0, 0, 0, 0, 0, 4'b0000, 1'b0, extra);
    rois[0].dropped = 1;

    limit_ns = WAIT_LIMIT_CYCLES * core_period;
    shortest_gap = 1.0e12;
    longest_gap = 0;
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      take_record(rois[index].name, limit_ns + ANSWER_NS + 10000.0, record);
      if (record == null) begin
        return;
      end
      if (index == 0) begin
        if (record.start_time < rois[0].sent + limit_ns
            || record.start_time > rois[0].sent + limit_ns + ANSWER_NS) begin
          fail($sformatf("%s: record started %0.1f ns after the ROI, not at the limit", rois[0].name,
                         record.start_time - rois[0].sent));
        end
      end else begin
        gap = record.start_time - previous_start;
        shortest_gap = gap < shortest_gap ? gap : shortest_gap;
        longest_gap = gap > longest_gap ? gap : longest_gap;
        if (gap < limit_ns - WAIT_TOLERANCE_CYCLES * core_period || gap > limit_ns + DRAIN_MARGIN_NS) begin
          fail($sformatf("%s: record %0.1f ns after the one before, not within %0.1f ns of the limit (%0.1f ns)",
                         rois[index].name, gap, DRAIN_MARGIN_NS, limit_ns));
        end
      end
      check_record(rois[index], record, 0);
      previous_start = record.start_time;
    end

    // the first answer time, then one limit and the margin for each ROI
    drain_ns = record.end_time - rois[0].sent;
    $display("%0.1f ns: queue drained %0.1f us after its first ROI, records %0.1f to %0.1f ns apart", $realtime,
             drain_ns / 1000.0, shortest_gap, longest_gap);
    if (drain_ns > ANSWER_NS + QUEUE_DEPTH * (limit_ns + DRAIN_MARGIN_NS)) begin
      fail($sformatf("the queue took %0.1f us to drain, more than %0.1f us", drain_ns / 1000.0,
                     (ANSWER_NS + QUEUE_DEPTH * (limit_ns + DRAIN_MARGIN_NS)) / 1000.0));
    end
    finish_test();
  endtask

  // dispatch and watchdog

  initial begin
    realtime watchdog_ns;
    void'($value$plusargs("test=%s", test_name));
    case (test_name)
      "frame_end": watchdog_ns = 160000.0;
      "stream_stopped": watchdog_ns = 180000.0;
      "late_frame_end": watchdog_ns = 180000.0;
      "two_trailing_edges", "one_trailing_edge", "no_trailing_edge": watchdog_ns = 180000.0;
      "queue_drain": watchdog_ns = 5700000.0;
      default: watchdog_ns = 1000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none
    case (test_name)
      "frame_end": test_frame_end();
      "stream_stopped": test_stream_stopped();
      "late_frame_end": test_late_frame_end();
      "two_trailing_edges": test_trailing_edges(2);
      "one_trailing_edge": test_trailing_edges(1);
      "no_trailing_edge": test_trailing_edges(0);
      "queue_drain": test_queue_drain();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_bench();
  end

endmodule
