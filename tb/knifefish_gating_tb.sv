`timescale 1ns/1ps

// The checks are bound into the units, so that each reads its unit's own ports. The mutant
// runs take the design flattened, where no unit remains to bind to, and there the bench
// is the pin-level bench alone.

package gating_check_pkg;

  int errors = 0;
  int bench_errors = 0;
  bit released = 0;

  // the unit that a bound check sits in
  function automatic string unit_path(string path);
    string bound = ".u_gate_check";
    for (int i = 0; i + bound.len() <= path.len(); i++) begin
      if (path.substr(i, i + bound.len() - 1) == bound) begin
        return path.substr(0, i - 1);
      end
    end
    return path;
  endfunction

endpackage

// The load due is worked out from the ports around the gate's unit, never from the gate's own
// enable. Each rising edge is judged at the falling edge after it, and only once the unit has
// been out of reset with the test enable low for SETTLE cycles.
module clock_gate_load_check #(
  parameter string GATE = "",
  parameter string RUN = "",
  parameter int SETTLE = 8
) (
  input wire gated_clock,
  input wire test_enable,
  input wire reset_n
);

  string label;
  bit needed = 0;
  bit passed = 0;
  int settled = 0;
  int judged_edges = 0;
  int passed_edges = 0;

  initial begin
    string test_name;
    label = {gating_check_pkg::unit_path($sformatf("%m")), ".", GATE};
    if ($value$plusargs("test=%s", test_name)) begin
      needed = test_name == RUN;
    end
  end

  function automatic void report(string text);
    gating_check_pkg::errors++;
    $display("ERROR at %0.1f ns: %s %s", $realtime, label, text);
  endfunction

  always @(posedge gated_clock) begin
    passed = 1;
  end

  // unknown values show only in a four-state simulator
  always @(gated_clock) begin
    if (gating_check_pkg::released && $isunknown(gated_clock)) begin
      report("gated clock is unknown");
    end
  end

  // returns whether the edge passed, or -1 while the gate is not judged
  function automatic int judge(bit due, bit allowed);
    int result;
    result = -1;
    settled = reset_n === 1'b1 && test_enable === 1'b0 ? settled + 1 : 0;
    if (gating_check_pkg::released && $isunknown(gated_clock)) begin
      report("gated clock is unknown at the falling edge");
    end
    if (settled >= SETTLE) begin
      if (passed && !allowed) begin
        report("passed an edge with no load due");
      end
      if (!passed && due) begin
        report("held back an edge with a load due");
      end
      judged_edges++;
      passed_edges += passed;
      result = passed;
    end
    passed = 0;
    return result;
  endfunction

  function automatic bit settled_now();
    return settled >= SETTLE;
  endfunction

  // a run that passes otherwise must have given this gate something to pass
  final begin
    if (needed && passed_edges == 0 && gating_check_pkg::bench_errors == 0) begin
      $display("BENCH FAIL %s passed no judged edge in %0d, so its check was not exercised", label, judged_edges);
    end
  end

endmodule

module register_file_gate_check (
  input wire       clock,
  input wire       reset_n,
  input wire       register_write,
  input wire [7:0] register_address,
  input wire       roi_dropped,
  input wire       link_errors_valid,
  input wire [7:0] link_malformed_count,
  input wire [7:0] link_dropped_count,
  input wire       frame_started,
  input wire       frame_short,
  input wire       frame_overrun,
  input wire       scratch_gated_clock,
  input wire       scratch_test_enable,
  input wire       counter_gated_clock,
  input wire       counter_test_enable,
  input wire [15:0] roi_dropped_count,
  input wire [15:0] malformed_count,
  input wire [15:0] command_dropped_count,
  input wire [15:0] overrun_count,
  input wire [15:0] short_count,
  input wire [15:0] started_count
);

  localparam logic [7:0] SCRATCH = 8'h01;

  bit scratch_write_before = 0;
  bit event_before = 0;
  bit event_report_before = 0;

  clock_gate_load_check #(
    .GATE ("u_scratch_gate"),
    .RUN  ("registers")
  ) u_scratch_check (
    .gated_clock (scratch_gated_clock),
    .test_enable (scratch_test_enable),
    .reset_n     (reset_n)
  );

  clock_gate_load_check #(
    .GATE ("u_counter_gate"),
    .RUN  ("registers")
  ) u_counter_check (
    .gated_clock (counter_gated_clock),
    .test_enable (counter_test_enable),
    .reset_n     (reset_n)
  );

  // Every counter adds its own event alone, so an edge is due with any event. The link
  // receiver reports link errors only with a count above zero, but an edge with a report of
  // zero loads the same values and is allowed.
  always @(negedge clock) begin
    void'(u_scratch_check.judge(scratch_write_before, scratch_write_before));
    void'(u_counter_check.judge(event_before, event_before || event_report_before));

    scratch_write_before = register_write && register_address == SCRATCH;
    event_before = roi_dropped || frame_started || frame_short || frame_overrun
                || (link_errors_valid && (link_malformed_count != 8'd0 || link_dropped_count != 8'd0));
    event_report_before = link_errors_valid;
  end

  // each counter moves with its own event alone
  // One gate serves all six counters, so a counter that took a stale input on another
  // counter's event would still pass the gate checks above.
  string counter_names [6] = '{"started_count", "short_count", "overrun_count", "command_dropped_count",
                               "malformed_count", "roi_dropped_count"};
  logic [5:0] counter_events = '0;
  logic [95:0] counts_before;
  bit counts_known = 0;

  always @(negedge clock) begin
    logic [95:0] counts;
    counts = {roi_dropped_count, malformed_count, command_dropped_count, overrun_count, short_count, started_count};
    if (reset_n === 1'b1 && counter_test_enable === 1'b0 && counts_known) begin
      for (int index = 0; index < 6; index++) begin
        if (counts[16 * index +: 16] !== counts_before[16 * index +: 16] && !counter_events[index]) begin
          gating_check_pkg::errors++;
          $display("ERROR at %0.1f ns: register file: %s changed without its event", $realtime, counter_names[index]);
        end
      end
    end
    counts_known = reset_n === 1'b1 && counter_test_enable === 1'b0;
    counts_before = counts;
    counter_events = {roi_dropped, link_errors_valid, link_errors_valid, frame_overrun, frame_short, frame_started};
  end

endmodule

module command_decoder_gate_check (
  input wire clock,
  input wire reset_n,
  input wire command_empty,
  input wire read_request_valid,
  input wire command_gated_clock,
  input wire command_test_enable,
  input wire request_gated_clock,
  input wire request_test_enable
);

  bit command_waiting_before = 0;
  bit read_request_before = 0;

  clock_gate_load_check #(
    .GATE ("u_command_gate"),
    .RUN  ("registers")
  ) u_command_check (
    .gated_clock (command_gated_clock),
    .test_enable (command_test_enable),
    .reset_n     (reset_n)
  );

  clock_gate_load_check #(
    .GATE ("u_request_gate"),
    .RUN  ("registers")
  ) u_request_check (
    .gated_clock (request_gated_clock),
    .test_enable (request_test_enable),
    .reset_n     (reset_n)
  );

  // a read is taken in the cycle before read_request_valid rises
  always @(negedge clock) begin
    bit read_taken;
    read_taken = read_request_valid && !read_request_before;
    void'(u_command_check.judge(command_waiting_before, command_waiting_before));
    void'(u_request_check.judge(read_taken, read_taken));

    command_waiting_before = !command_empty;
    read_request_before = read_request_valid;
  end

endmodule

module extractor_gate_check (
  input wire clock,
  input wire reset_n,
  input wire head_valid,
  input wire record_valid,
  input wire pop,
  input wire descriptor_gated_clock,
  input wire descriptor_test_enable
);

  bit head_offered_before = 0;
  bit pop_before = 0;
  bit descriptor_loaded = 0;

  clock_gate_load_check #(
    .GATE ("u_descriptor_gate"),
    .RUN  ("registers")
  ) u_descriptor_check (
    .gated_clock (descriptor_gated_clock),
    .test_enable (descriptor_test_enable),
    .reset_n     (reset_n)
  );

  // The extractor takes the head in IDLE and pops it once its record is accepted, so exactly
  // one descriptor load falls between two pops, in a cycle with a head offered and no record.
  always @(negedge clock) begin
    int edge_passed;
    edge_passed = u_descriptor_check.judge(1'b0, head_offered_before);
    if (!u_descriptor_check.settled_now()) begin
      descriptor_loaded = 0;
    end else begin
      if (edge_passed == 1) begin
        if (descriptor_loaded) begin
          u_descriptor_check.report("loaded a second descriptor before the head was popped");
        end
        descriptor_loaded = 1;
      end
      if (pop_before) begin
        if (!descriptor_loaded) begin
          u_descriptor_check.report("saw the head popped with no descriptor loaded");
        end
        descriptor_loaded = 0;
      end
    end

    head_offered_before = head_valid && !record_valid;
    pop_before = pop;
  end

endmodule

module framer_gate_check (
  input wire clock,
  input wire reset_n,
  input wire record_valid,
  input wire record_ready,
  input wire pending_gated_clock,
  input wire pending_test_enable
);

  bit accepted_before = 0;

  clock_gate_load_check #(
    .GATE ("u_pending_gate"),
    .RUN  ("registers")
  ) u_pending_check (
    .gated_clock (pending_gated_clock),
    .test_enable (pending_test_enable),
    .reset_n     (reset_n)
  );

  always @(negedge clock) begin
    void'(u_pending_check.judge(accepted_before, accepted_before));
    accepted_before = record_valid && record_ready;
  end

endmodule

module frame_writer_gate_check (
  input wire clock,
  input wire reset_n,
  input wire pixel_pop,
  input wire write_gated_clock,
  input wire write_test_enable
);

  bit pop_before = 0;

  clock_gate_load_check #(
    .GATE ("u_write_gate"),
    .RUN  ("registers")
  ) u_write_check (
    .gated_clock (write_gated_clock),
    .test_enable (write_test_enable),
    .reset_n     (reset_n)
  );

  // the write data load with every pixel FIFO pop, a bank written or not
  always @(negedge clock) begin
    void'(u_write_check.judge(pop_before, pop_before));
    pop_before = pixel_pop;
  end

endmodule

module pixel_receiver_gate_check (
  input wire clock,
  input wire reset_n,
  input wire pix_valid,
  input wire pix_sof,
  input wire entry_valid,
  input wire entry_gated_clock,
  input wire entry_test_enable,
  input wire low_half_gated_clock,
  input wire low_half_test_enable
);

  localparam int FRAME_BEATS = 8 * 768;

  bit started = 0;
  int position = 0;
  bit even_beat_one_before = 0;
  bit even_beat_two_before = 0;

  clock_gate_load_check #(
    .GATE ("u_entry_gate"),
    .RUN  ("registers")
  ) u_entry_check (
    .gated_clock (entry_gated_clock),
    .test_enable (entry_test_enable),
    .reset_n     (reset_n)
  );

  clock_gate_load_check #(
    .GATE ("u_low_half_gate"),
    .RUN  ("registers")
  ) u_low_half_check (
    .gated_clock (low_half_gated_clock),
    .test_enable (low_half_test_enable),
    .reset_n     (reset_n)
  );

  // Beats are counted from each pix_sof as the receiver must count them, and those after row
  // 767 or before the first pix_sof are not taken. An even beat reaches the low half two edges
  // after it is on the pins, once the input register holds it.
  always @(negedge clock) begin
    bit sof;
    bit taken;
    bit even;

    void'(u_entry_check.judge(entry_valid, entry_valid));
    void'(u_low_half_check.judge(even_beat_two_before, even_beat_two_before));

    sof = pix_valid && pix_sof;
    taken = pix_valid && (sof || (started && position < FRAME_BEATS));
    even = taken && (sof || position % 2 == 0);
    if (reset_n !== 1'b1) begin
      started = 0;
      position = 0;
      even = 0;
    end else if (taken) begin
      started = 1;
      position = sof ? 1 : position + 1;
    end
    even_beat_two_before = even_beat_one_before;
    even_beat_one_before = even;
  end

endmodule

// Seen at the ports, a run passes edges from the cycle before bist_enable rises to the fourth
// cycle after its last high cycle, which is five cycles after the last read. A run left in its
// first cycle would pass one edge with bist_enable low, but bist_mode holds for a whole TAP
// instruction scan, so the pins cannot bring that about.
module bist_gate_check #(
  parameter string GATE = ""
) (
  input wire clock,
  input wire reset_n,
  input wire bist_enable,
  input wire gated_clock,
  input wire test_enable
);

  logic [4:0] enable_history = '0;

  clock_gate_load_check #(
    .GATE (GATE),
    .RUN  ("bist_pass")
  ) u_check (
    .gated_clock (gated_clock),
    .test_enable (test_enable),
    .reset_n     (reset_n)
  );

  always @(negedge clock) begin
    bit run;
    run = bist_enable || |enable_history;
    void'(u_check.judge(run, run));
    enable_history = {enable_history[3:0], bist_enable};
  end

endmodule

bind register_file register_file_gate_check u_gate_check (
  .clock                (clock),
  .reset_n              (reset_n),
  .register_write       (register_write),
  .register_address     (register_address),
  .roi_dropped          (roi_dropped),
  .link_errors_valid    (link_errors_valid),
  .link_malformed_count (link_malformed_count),
  .link_dropped_count   (link_dropped_count),
  .frame_started        (frame_started),
  .frame_short          (frame_short),
  .frame_overrun        (frame_overrun),
  .scratch_gated_clock  (u_scratch_gate.u_cell.GCLK),
  .scratch_test_enable  (u_scratch_gate.u_cell.SCE),
  .counter_gated_clock  (u_counter_gate.u_cell.GCLK),
  .counter_test_enable  (u_counter_gate.u_cell.SCE),
  .roi_dropped_count    (roi_dropped_count),
  .malformed_count      (malformed_count),
  .command_dropped_count (command_dropped_count),
  .overrun_count        (overrun_count),
  .short_count          (short_count),
  .started_count        (started_count)
);

bind command_decoder command_decoder_gate_check u_gate_check (
  .clock               (clock),
  .reset_n             (reset_n),
  .command_empty       (command_empty),
  .read_request_valid  (read_request_valid),
  .command_gated_clock (u_command_gate.u_cell.GCLK),
  .command_test_enable (u_command_gate.u_cell.SCE),
  .request_gated_clock (u_request_gate.u_cell.GCLK),
  .request_test_enable (u_request_gate.u_cell.SCE)
);

bind extractor extractor_gate_check u_gate_check (
  .clock                  (clock),
  .reset_n                (reset_n),
  .head_valid             (head_valid),
  .record_valid           (record_valid),
  .pop                    (pop),
  .descriptor_gated_clock (u_descriptor_gate.u_cell.GCLK),
  .descriptor_test_enable (u_descriptor_gate.u_cell.SCE)
);

bind framer framer_gate_check u_gate_check (
  .clock               (clock),
  .reset_n             (reset_n),
  .record_valid        (record_valid),
  .record_ready        (record_ready),
  .pending_gated_clock (u_pending_gate.u_cell.GCLK),
  .pending_test_enable (u_pending_gate.u_cell.SCE)
);

bind frame_writer frame_writer_gate_check u_gate_check (
  .clock             (clock),
  .reset_n           (reset_n),
  .pixel_pop         (pixel_pop),
  .write_gated_clock (u_write_gate.u_cell.GCLK),
  .write_test_enable (u_write_gate.u_cell.SCE)
);

bind pixel_receiver pixel_receiver_gate_check u_gate_check (
  .clock                (clock),
  .reset_n              (reset_n),
  .pix_valid            (pix_valid),
  .pix_sof              (pix_sof),
  .entry_valid          (entry_valid),
  .entry_gated_clock    (u_entry_gate.u_cell.GCLK),
  .entry_test_enable    (u_entry_gate.u_cell.SCE),
  .low_half_gated_clock (u_low_half_gate.u_cell.GCLK),
  .low_half_test_enable (u_low_half_gate.u_cell.SCE)
);

bind mbist bist_gate_check #(
  .GATE ("u_tag_gate")
) u_gate_check (
  .clock       (clock),
  .reset_n     (reset_n),
  .bist_enable (bist_enable),
  .gated_clock (u_tag_gate.u_cell.GCLK),
  .test_enable (u_tag_gate.u_cell.SCE)
);

bind sram_bank bist_gate_check #(
  .GATE ("u_bist_gate")
) u_gate_check (
  .clock       (clock),
  .reset_n     (bist_reset_n),
  .bist_enable (bist_enable),
  .gated_clock (u_bist_gate.u_cell.GCLK),
  .test_enable (u_bist_gate.u_cell.SCE)
);

module knifefish_gating_tb;

  knifefish_tb bench ();

  always @(bench.rst_n) begin
    gating_check_pkg::released = bench.rst_n === 1'b1;
  end

  // the pin-level bench gives the verdict
  int counted = 0;
  always @(gating_check_pkg::errors) begin
    while (counted < gating_check_pkg::errors) begin
      counted++;
      bench.error_count++;
    end
  end

  always @(bench.error_count) begin
    gating_check_pkg::bench_errors = bench.error_count;
  end

endmodule
