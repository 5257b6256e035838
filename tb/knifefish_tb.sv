`timescale 1ns/1ps

module knifefish_tb;

  import record_model_pkg::*;

  localparam int SEQUENCES = 16;

  localparam byte ROW_VALID = 0;
  localparam byte ROW_LOST = 1;
  localparam byte ROW_EITHER = 2;

  localparam int WHOLE = 1;
  localparam int CUT = 2;
  localparam int VANISH = 4;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_SOFT_RESET = 8'h02;
  localparam logic [7:0] REG_FRAME_NEXT = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_ROI_DROPPED = 8'h05;
  localparam logic [7:0] REG_LINK_ERRORS = 8'h06;
  localparam logic [7:0] REG_PIXEL_ERRORS = 8'h07;
  localparam logic [7:0] REG_FRAME_COUNT = 8'h08;

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE = 4'h8;
  localparam logic [3:0] IR_MBIST_RUN = 4'h9;
  localparam logic [3:0] IR_MBIST_STATUS = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  localparam logic [31:0] CHIP_ID = 32'h4B460001;
  localparam logic [31:0] TAP_IDCODE = 32'h14B46001;

  // one frame period at full rate, and the wait limit of the specification
  localparam real FRAME_NS = 61440.0;
  localparam real WAIT_LIMIT_NS = 2.0 * FRAME_NS;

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

  // every clock edge arrives
  // Each edge of a bench clock follows the one before by half its period. Verilator once
  // dropped link_clk edges in the run sweep, which waited with #(pix_period); a lost edge
  // shows here as a gap of a whole period or more. The check starts at each clock's first
  // edge after time 0.
  function automatic void check_half_period(string name, realtime previous, realtime now, real period);
    if (previous > 0.0 && (now - previous > period / 2.0 + 0.002 || now - previous < period / 2.0 - 0.002)) begin
      fail($sformatf("%s edge at %.3f ns comes %.3f ns after the one before, not %.3f ns", name, now,
                     now - previous, period / 2.0));
    end
  endfunction

  realtime core_toggle = 0.0;
  realtime pix_toggle = 0.0;
  realtime link_toggle = 0.0;
  realtime tck_toggle = 0.0;
  always @(core_clk) begin
    check_half_period("core_clk", core_toggle, $realtime, core_period);
    core_toggle = $realtime;
  end
  always @(pix_clk) begin
    check_half_period("pix_clk", pix_toggle, $realtime, pix_period);
    pix_toggle = $realtime;
  end
  always @(link_clk) begin
    check_half_period("link_clk", link_toggle, $realtime, link_period);
    link_toggle = $realtime;
  end
  always @(tck) begin
    check_half_period("tck", tck_toggle, $realtime, tck_period);
    tck_toggle = $realtime;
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
  // set while SCAN_MODE holds and scan_en has been high for a while
  bit          shift_window = 1'b0;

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

  string test_name = "workload";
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

  always @(error_count) begin
    if (error_count >= 25) begin
      $display("BENCH FAIL %s: stopped after %0d errors", test_name, error_count);
      $finish;
    end
  end

  // pixel bus

  typedef struct {
    int rows;
    int partial_beats;
    int extra_beats;
    bit gaps;
    logic [63:0] pattern;
  } frame_plan_t;

  frame_plan_t frame_plans[$];
  realtime pixel_not_before = 1.0e12;
  realtime pixel_cut_at = 0;
  bit pixel_edge_pending = 0;

  int pixel_sequence = -1;
  int rows_sent [SEQUENCES];
  realtime sof_time [SEQUENCES];
  realtime row_done_time [SEQUENCES][ROWS];

  function automatic logic [31:0] pixel_beat(int frame_index, int row, int beat);
    return {pixel_value(frame_index, row, 4 * beat + 3), pixel_value(frame_index, row, 4 * beat + 2),
            pixel_value(frame_index, row, 4 * beat + 1), pixel_value(frame_index, row, 4 * beat)};
  endfunction

  // a nonzero pattern replaces every 64-bit word of the frame
  task automatic plan_frame(int rows, int partial_beats = 0, int extra_beats = 0, bit gaps = 0,
                            logic [63:0] pattern = '0);
    frame_plan_t plan;
    plan.rows = rows;
    plan.partial_beats = partial_beats;
    plan.extra_beats = extra_beats;
    plan.gaps = gaps;
    plan.pattern = pattern;
    frame_plans.push_back(plan);
  endtask

  // every beat is driven 3 ns after a rising edge and taken at the next one
  task automatic send_frame(frame_plan_t plan);
    int frame_index;
    int beats;
    int index;
    pixel_sequence++;
    frame_index = pixel_sequence;
    rows_sent[frame_index] = 0;
    beats = 8 * plan.rows + plan.partial_beats + plan.extra_beats;
    index = 0;
    while (index < beats) begin
      if (index > 0) begin
        @(posedge pix_clk);
      end
      if (index > 0 && pixel_cut_at > 0 && $realtime + pix_period >= pixel_cut_at - 0.001) begin
        pixel_cut_at = 0;
        pixel_edge_pending = 1;
        return;
      end
      #3;
      if (plan.gaps && index > 0 && $urandom_range(0, 15) == 0) begin
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_data = '0;
        continue;
      end
      pix_valid = 1'b1;
      pix_sof = index == 0;
      pix_data = plan.pattern != 0 ? plan.pattern[32 * (index % 2) +: 32] : pixel_beat(frame_index, index / 8, index % 8);
      if (index == 0) begin
        sof_time[frame_index] = $realtime - 3.0 + pix_period;
      end
      if (index % 8 == 7 && index / 8 < ROWS) begin
        row_done_time[frame_index][index / 8] = $realtime - 3.0 + pix_period;
        rows_sent[frame_index] = index / 8 + 1;
      end
      index++;
    end
  endtask

  initial begin : pixel_driver
    frame_plan_t plan;
    forever begin
      if (!pixel_edge_pending) begin
        @(posedge pix_clk);
      end
      if (frame_plans.size() == 0 || $realtime + pix_period < pixel_not_before - 0.001) begin
        pixel_edge_pending = 0;
        #3;
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_data = '0;
        continue;
      end
      pixel_edge_pending = 0;
      plan = frame_plans.pop_front();
      send_frame(plan);
    end
  end

  // wait until frame `frame_index` has `rows` complete rows on the bus
  task automatic wait_rows(int frame_index, int rows);
    while (pixel_sequence < frame_index || (pixel_sequence == frame_index && rows_sent[frame_index] < rows)) begin
      @(posedge pix_clk);
    end
  endtask

  // the pixel writer has begun (or ended) row `row` of `frame_index` before `time_ns`, with margin
  function automatic bit row_taken_before(int frame_index, int row, realtime time_ns);
    return pixel_sequence > frame_index || rows_sent[frame_index] > row ? row_done_time[frame_index][row] + 200.0 < time_ns : 0;
  endfunction

  // link input

  typedef logic [7:0] byte_queue_t[$];

  bit link_busy = 0;
  realtime last_byte_time = 0;

  // bytes are driven 5 ns after a rising edge, the first taken at an edge at or after not_before
  task automatic send_packet(byte_queue_t bytes, realtime not_before = 0);
    while (link_busy) begin
      @(posedge link_clk);
    end
    link_busy = 1;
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
    link_busy = 0;
  endtask

  // record expectations

  class Expected;
    string name;
    bit is_register;
    logic [3:0] record_type;
    logic [3:0] flags;
    logic [7:0] tag;
    logic [7:0] frame;
    logic [31:0] word1;
    logic [31:0] word1_mask;
    int row_first;
    int row_last;
    int col_first;
    int col_last;
    int frame_index;
    byte row_class [ROWS];
    int allowed;
    bit need_lost;
    bit need_valid;
    realtime deadline;
    bit received;
    bit was_cut;
    logic [31:0] received_word1;
    realtime end_time;
    int rows_lost;
    int rows_valid;

    function new();
      is_register = 0;
      allowed = WHOLE;
      need_lost = 0;
      need_valid = 0;
      deadline = 0;
      received = 0;
      was_cut = 0;
      received_word1 = '0;
      end_time = 0;
      rows_lost = 0;
      rows_valid = 0;
    endfunction
  endclass

  Expected roi_expected[$];
  Expected register_expected[$];
  int expected_dropped = 0;
  int next_tag = 1;

  function automatic Expected new_roi(string name, int frame, int row_first, int row_last, int col_first,
                                      int col_last, int frame_index);
    Expected entry;
    entry = new;
    entry.name = name;
    entry.record_type = TYPE_DATA;
    entry.flags = 4'b0000;
    entry.tag = 8'(next_tag);
    next_tag++;
    entry.frame = 8'(frame);
    entry.row_first = row_first;
    entry.row_last = row_last;
    entry.col_first = col_first;
    entry.col_last = col_last;
    entry.word1 = bounds_word(row_first, row_last, col_first, col_last);
    entry.word1_mask = '1;
    entry.frame_index = frame_index;
    entry.allowed = WHOLE;
    entry.deadline = 0;
    for (int index = 0; index < ROWS; index++) begin
      entry.row_class[index] = ROW_VALID;
    end
    return entry;
  endfunction

  function automatic void set_rows(Expected entry, int first, int last, byte row_class);
    for (int row = first; row <= last; row++) begin
      if (row >= entry.row_first && row <= entry.row_last) begin
        entry.row_class[row - entry.row_first] = row_class;
      end
    end
  endfunction

  function automatic byte_queue_t roi_bytes(Expected entry);
    byte_queue_t bytes;
    bytes = '{8'h01, entry.tag, entry.frame, 8'(entry.row_first >> 8), 8'(entry.row_first),
              8'(entry.row_last >> 8), 8'(entry.row_last), 8'(entry.col_first), 8'(entry.col_last)};
    return bytes;
  endfunction

  task automatic send_roi(Expected entry, realtime not_before = 0);
    roi_expected.push_back(entry);
    send_packet(roi_bytes(entry), not_before);
  endtask

  // an ROI that is answered with a record without payload
  task automatic send_short_roi(string name, logic [3:0] record_type, logic [3:0] flags, int frame,
                                int row_first, int row_last, int col_first, int col_last);
    Expected entry;
    entry = new_roi(name, frame, row_first, row_last, col_first, col_last, 0);
    entry.record_type = record_type;
    entry.flags = flags;
    send_roi(entry);
  endtask

  task automatic register_write(logic [7:0] address, logic [31:0] data, realtime not_before = 0);
    send_packet('{8'h02, address, data[31:24], data[23:16], data[15:8], data[7:0]}, not_before);
  endtask

  task automatic register_read(logic [7:0] address, logic [31:0] value, logic [31:0] mask = '1,
                               realtime not_before = 0, output Expected entry);
    entry = new;
    entry.name = $sformatf("read of register 0x%02h", address);
    entry.is_register = 1;
    entry.record_type = TYPE_REGISTER;
    entry.flags = 4'b0000;
    entry.tag = address;
    entry.frame = 8'h00;
    entry.word1 = value;
    entry.word1_mask = mask;
    entry.allowed = WHOLE;
    register_expected.push_back(entry);
    send_packet('{8'h03, address}, not_before);
  endtask

  task automatic wait_received(Expected entry, realtime limit_ns = 300000.0);
    realtime start;
    start = $realtime;
    while (!entry.received && $realtime - start < limit_ns) begin
      #100;
    end
    if (!entry.received) begin
      fail($sformatf("%s not received", entry.name));
      finish_bench();
    end
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] value, logic [31:0] mask = '1);
    Expected entry;
    register_read(address, value, mask, 0, entry);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] value);
    Expected entry;
    register_read(address, 0, 0, 0, entry);
    wait_received(entry, 100000.0);
    value = entry.received_word1;
  endtask

  // link output: beats sampled 7 ns after each edge of link_out_clk

  typedef struct {
    int tag;
    int record_type;
    longint start_cycle;
    longint end_cycle;
    int length;
    realtime end_time;
    int gaps;
    bit cut;
  } record_log_t;

  record_log_t record_log[$];
  bit monitor_on = 0;
  // while SCAN_MODE is loaded, link_out_data[7:0] carry the scan chain ends
  bit scan_mode_loaded = 1'b0;
  longint link_cycle = 0;
  bit in_record = 0;
  word_queue_t record_words;
  int record_length_expected = 0;
  longint record_start_cycle = 0;
  int record_gaps = 0;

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
        link_cycle++;
        take_cycle(high_valid, high_data, low_valid, low_data);
      end
    end
  end

  function automatic void take_cycle(logic high_valid, logic [15:0] high_data, logic low_valid, logic [15:0] low_data);
    logic [15:0] data_mask;
    data_mask = scan_mode_loaded ? 16'hFF00 : 16'hFFFF;
    if (!high_valid && !low_valid) begin
      if ((high_data & data_mask) != 0 || (low_data & data_mask) != 0) begin
        fail($sformatf("link_out_data %04h %04h on beats with link_out_valid low", high_data, low_data));
      end
      if (in_record) begin
        record_gaps++;
      end
    end else if (high_valid && !low_valid) begin
      if (high_data != MARKER || low_data != 0) begin
        fail($sformatf("rising beat alone with data %04h %04h is no marker", high_data, low_data));
      end
      if (in_record) begin
        end_record(1);
      end
      in_record = 1;
      record_words = {};
      record_length_expected = 0;
      record_start_cycle = link_cycle;
      record_gaps = 0;
    end else if (!high_valid && low_valid) begin
      fail("falling beat valid alone");
    end else begin
      if (!in_record) begin
        fail($sformatf("record word %04h%04h without a marker", high_data, low_data));
      end else begin
        record_words.push_back({high_data, low_data});
        if (record_words.size() == 2) begin
          record_length_expected = record_length(record_words[0], record_words[1]);
        end
        if (record_words.size() >= 2 && record_words.size() == record_length_expected) begin
          end_record(0);
          in_record = 0;
        end
      end
    end
  endfunction

  function automatic void end_record(bit cut);
    record_log_t entry;
    entry.tag = record_words.size() > 0 ? int'(record_words[0][23:16]) : -1;
    entry.record_type = record_words.size() > 0 ? int'(record_words[0][31:28]) : -1;
    entry.start_cycle = record_start_cycle;
    entry.end_cycle = link_cycle;
    entry.length = record_words.size();
    entry.end_time = $realtime;
    entry.gaps = record_gaps;
    entry.cut = cut;
    record_log.push_back(entry);
    check_record(record_words, cut);
  endfunction

  // scoreboard

  function automatic void check_record(word_queue_t words, bit cut);
    Expected entry;
    int record_type;
    if (words.size() == 0) begin
      if (roi_expected.size() > 0 && (roi_expected[0].allowed & CUT) != 0) begin
        entry = roi_expected.pop_front();
        entry.received = 1;
        entry.was_cut = 1;
      end else begin
        fail("record cut before its header");
      end
      return;
    end
    record_type = int'(words[0][31:28]);
    if (record_type == int'(TYPE_REGISTER)) begin
      if (register_expected.size() == 0) begin
        fail($sformatf("register record %08h %s with no read outstanding", words[0],
                       words.size() > 1 ? $sformatf("%08h", words[1]) : ""));
        return;
      end
      entry = register_expected.pop_front();
    end else begin
      while (roi_expected.size() > 0 && roi_expected[0].tag != words[0][23:16] && (roi_expected[0].allowed & VANISH) != 0) begin
        void'(roi_expected.pop_front());
      end
      if (roi_expected.size() == 0) begin
        fail($sformatf("record %08h with no ROI outstanding", words[0]));
        return;
      end
      entry = roi_expected.pop_front();
    end
    entry.received = 1;
    entry.was_cut = cut;
    entry.end_time = $realtime;
    if (words.size() > 1) begin
      entry.received_word1 = words[1];
    end
    if (cut) begin
      $display("%0.1f ns: %s tag %0d cut after %0d words", $realtime, entry.name, entry.tag, words.size());
      if ((entry.allowed & CUT) == 0) begin
        fail($sformatf("%s (tag %0d) cut after %0d words", entry.name, entry.tag, words.size()));
      end
      check_header(entry, words);
      return;
    end
    if ((entry.allowed & WHOLE) == 0) begin
      fail($sformatf("%s (tag %0d) arrived whole but should have been %s", entry.name, entry.tag,
                     (entry.allowed & CUT) != 0 ? "cut" : "dropped"));
    end
    if (entry.deadline > 0 && $realtime > entry.deadline) begin
      fail($sformatf("%s arrived at %0.1f ns, after its limit %0.1f ns", entry.name, $realtime, entry.deadline));
    end
    records_checked++;
    if (words[0][7:0] != 8'(expected_dropped)) begin
      fail($sformatf("%s: dropped count %0d, expected %0d", entry.name, words[0][7:0], expected_dropped));
    end
    expected_dropped = 0;
    check_header(entry, words);
    if (crc32_words(words, words.size() - 1) != words[words.size() - 1]) begin
      fail($sformatf("%s: CRC %08h, expected %08h", entry.name, words[words.size() - 1],
                     crc32_words(words, words.size() - 1)));
    end
    if (entry.record_type == TYPE_DATA && record_type == int'(TYPE_DATA)) begin
      check_payload(entry, words);
    end
  endfunction

  function automatic void check_header(Expected entry, word_queue_t words);
    if (words.size() < 1) begin
      return;
    end
    if (words[0][31:28] != entry.record_type || words[0][27:24] != entry.flags || words[0][23:16] != entry.tag
        || words[0][15:8] != entry.frame) begin
      fail($sformatf("%s: header %08h, expected type %0d flags %b tag %0d frame %0d", entry.name, words[0],
                     entry.record_type, entry.flags, entry.tag, entry.frame));
    end
    if (words.size() > 1 && (words[1] & entry.word1_mask) != (entry.word1 & entry.word1_mask)) begin
      fail($sformatf("%s: second word %08h, expected %08h under mask %08h", entry.name, words[1], entry.word1,
                     entry.word1_mask));
    end
  endfunction

  function automatic void check_payload(Expected entry, word_queue_t words);
    int rows;
    int payload;
    bit lost [ROWS];
    word_queue_t model;
    int first_lost;
    int last_lost;
    int first_valid;
    int lost_count;
    int row;
    int columns;
    int byte_index;
    rows = entry.row_last - entry.row_first + 1;
    columns = entry.col_last - entry.col_first + 1;
    payload = payload_words(rows, columns);
    first_lost = -1;
    last_lost = -1;
    first_valid = -1;
    lost_count = 0;
    for (int index = 0; index < ROWS; index++) begin
      lost[index] = 0;
    end
    for (int index = 0; index < rows; index++) begin
      lost[index] = words[2 + payload + index / 32][31 - index % 32];
      row = entry.row_first + index;
      if (lost[index]) begin
        if (first_lost < 0) first_lost = row;
        last_lost = row;
        lost_count++;
      end else if (first_valid < 0) begin
        first_valid = row;
      end
      if (entry.row_class[index] == ROW_VALID && lost[index]) begin
        fail($sformatf("%s: row %0d marked lost, but it is held", entry.name, row));
      end
      if (entry.row_class[index] == ROW_LOST && !lost[index]) begin
        fail($sformatf("%s: row %0d sent as valid, but it cannot be held", entry.name, row));
      end
    end
    model = roi_record(entry.tag, entry.frame, entry.row_first, entry.row_last, entry.col_first, entry.col_last,
                       entry.frame_index, lost, entry.flags, int'(words[0][7:0]));
    for (int index = 2; index < words.size(); index++) begin
      if (words[index] != model[index]) begin
        if (index < 2 + payload) begin
          byte_index = 4 * (index - 2);
          while (words[index][31 - 8 * (byte_index % 4) -: 8] == model[index][31 - 8 * (byte_index % 4) -: 8]) begin
            byte_index++;
          end
          fail($sformatf("%s: payload word %0d is %08h, expected %08h (row %0d, column %0d)", entry.name, index - 2,
                         words[index], model[index], entry.row_first + byte_index / columns,
                         entry.col_first + byte_index % columns));
        end else begin
          fail($sformatf("%s: word %0d is %08h, expected %08h", entry.name, index, words[index], model[index]));
        end
        break;
      end
    end
    entry.rows_lost = lost_count;
    entry.rows_valid = rows - lost_count;
    if (entry.need_lost && first_lost < 0) begin
      fail($sformatf("%s: no row lost, so the case was not reached", entry.name));
    end
    if (entry.need_valid && first_valid < 0) begin
      fail($sformatf("%s: no row valid, so the case was not reached", entry.name));
    end
    $display("%0.1f ns: %s tag %0d rows %0d..%0d columns %0d..%0d, %0d words, %0d rows lost between %0d and %0d",
             $realtime, entry.name, entry.tag, entry.row_first, entry.row_last, entry.col_first, entry.col_last,
             words.size(), lost_count, first_lost, last_lost);
  endfunction

  function automatic bit outstanding();
    foreach (roi_expected[index]) begin
      if ((roi_expected[index].allowed & (WHOLE | CUT)) != 0 && (roi_expected[index].allowed & VANISH) == 0) begin
        return 1;
      end
    end
    return register_expected.size() > 0;
  endfunction

  task automatic wait_records(realtime limit_ns);
    realtime start;
    start = $realtime;
    while (outstanding() && $realtime - start < limit_ns) begin
      #100;
    end
    if (outstanding()) begin
      foreach (roi_expected[index]) begin
        fail($sformatf("%s (tag %0d) not received", roi_expected[index].name, roi_expected[index].tag));
      end
      foreach (register_expected[index]) begin
        fail($sformatf("%s not received", register_expected[index].name));
      end
      finish_bench();
    end
    #2000;
    if (in_record) begin
      fail("a record is still open");
    end
    roi_expected = {};
  endtask

  // test access port: TMS and TDI change on the falling edge, TDO is taken on the rising edge

  int tap_state_tck = 0;
  realtime ir_update_time = 0;

  task automatic tap_step(logic tms_value, logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic tap_reset();
    logic unused;
    repeat (5) tap_step(1'b1, 1'b0, unused);
    tap_step(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_instruction(logic [3:0] code);
    logic out;
    logic [3:0] captured;
    if (code == IR_SCAN_MODE) begin
      scan_mode_loaded = 1'b1;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, code[index], out);
      captured[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    ir_update_time = $realtime + tck_period / 2.0;
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0001) begin
      fail($sformatf("Capture-IR gave %b, expected 0001", captured));
    end
    if (code != IR_SCAN_MODE) begin
      scan_mode_loaded = 1'b0;
    end
  endtask

  task automatic tap_data(int length, logic [63:0] data_in, output logic [63:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data_in[index], out);
      data_out[index] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // polls bit 0 of the data register every five TCK cycles; capture_time is the capture of the
  // poll that saw done. With wait_clear, done from the last run is ignored until a poll has seen it low.
  task automatic tap_poll_done(realtime limit_ns, bit wait_clear, output realtime capture_time);
    logic out;
    realtime start;
    bit seen_clear;
    start = $realtime;
    seen_clear = 0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    forever begin
      tap_step(1'b0, 1'b0, out);
      capture_time = $realtime;
      tap_step(1'b1, 1'b0, out);
      if (out === 1'b1 && (seen_clear || !wait_clear)) begin
        break;
      end
      if (out !== 1'b1) begin
        seen_clear = 1;
      end
      if (wait_clear && !seen_clear && $realtime - start > 5000.0) begin
        fail("BIST done did not clear when the run started");
        break;
      end
      if ($realtime - start > limit_ns) begin
        fail("BIST done not seen");
        break;
      end
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b1, 1'b0, out);
      tap_step(1'b0, 1'b0, out);
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  task automatic read_bist_status(output logic [31:0] status);
    logic [63:0] out;
    tap_data(32, 64'd0, out);
    status = out[31:0];
  endtask

  // reset and start

  realtime reset_release_time = 0;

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

  // rst_n rises away from every clock edge; the ports are first used at edge `first_edge` after it
  task automatic start_chip(int first_edge);
    trst_n = 1'b0;
    rst_n = 1'b0;
    #150;
    trst_n = 1'b1;
    #53.7;
    while (near_edge($realtime, last_core_edge, core_period) || near_edge($realtime, last_pix_edge, pix_period)
           || near_edge($realtime, last_link_edge, link_period)) begin
      #0.25;
    end
    rst_n = 1'b1;
    reset_release_time = $realtime;
    pixel_not_before = nth_edge_after(last_pix_edge, pix_period, reset_release_time, first_edge);
    monitor_on = 1;
  endtask

  function automatic realtime link_edge_after(int count);
    return nth_edge_after(last_link_edge, link_period, reset_release_time, count);
  endfunction

  // soft reset: returns the time from which a transfer is accepted again
  task automatic soft_reset(logic [2:0] domains, output realtime allowed);
    register_write(REG_SOFT_RESET, {29'd0, domains});
    allowed = last_byte_time + 1000.0;
  endtask

  // figures

  // record words over the link cycles from the first data record's marker to the last one's end
  function automatic real link_utilization();
    longint first_cycle;
    longint last_cycle;
    longint words;
    first_cycle = -1;
    last_cycle = -1;
    words = 0;
    foreach (record_log[index]) begin
      if (record_log[index].record_type == int'(TYPE_DATA)) begin
        if (first_cycle < 0) first_cycle = record_log[index].start_cycle;
        last_cycle = record_log[index].end_cycle;
        words += record_log[index].length;
      end
    end
    if (first_cycle < 0) begin
      return 0.0;
    end
    return 100.0 * real'(words) / real'(last_cycle - first_cycle + 1);
  endfunction

  `include "knifefish_tests.svh"

  // dispatch and watchdog

  realtime watchdog_ns = 400000.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    fork
      begin
        #(watchdog_ns);
        $display("BENCH FAIL %s: watchdog at %0.1f ns", test_name, $realtime);
        $finish;
      end
    join_none
    case (test_name)
      "workload":     test_workload();
      "extract":      test_extract();
      "registers":    test_registers();
      "frames":       test_frames();
      "boundary":     test_boundary();
      "resets":       test_resets();
      "link_reset":   test_link_reset();
      "bist_pass":    test_bist_pass();
      "bist_fault":   test_bist_fault();
      "bist_traffic": test_bist_traffic();
      "sweep":        test_sweep();
      "grant_sweep":  test_grant_sweep();
      "modes":        test_modes();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    finish_bench();
  end

endmodule
