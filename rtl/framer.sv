module framer #(
  parameter int MAP_WORDS = 24
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        record_valid,
  output logic        record_ready,
  input  logic [3:0]  record_type,
  input  logic [3:0]  record_flags,
  input  logic [45:0] record_descriptor,

  input  logic        read_request_valid,
  input  logic [7:0]  read_request_address,
  input  logic [31:0] read_request_data,
  output logic        read_request_ready,

  input  logic        roi_dropped,

  output logic        column_valid,
  output logic [4:0]  column_first,
  output logic [4:0]  column_last,
  input  logic        column_ready,

  input  logic        entry_available,
  output logic        entry_pop,
  input  logic [31:0] entry_word,
  input  logic [3:0]  entry_row_end,
  input  logic [3:0]  entry_row_lost,
  input  logic        entry_last,

  output logic        record_word_valid,
  output logic [31:0] record_word,
  output logic        record_word_start,
  input  logic        record_fifo_full
);

  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_REGISTER = 4'd4;

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_HEADER = 3'd1;
  localparam logic [2:0] PHASE_PAYLOAD = 3'd2;
  localparam logic [2:0] PHASE_MAP = 3'd3;
  localparam logic [2:0] PHASE_CHECKSUM = 3'd4;

  logic        running;
  logic [2:0]  phase;

  logic        pending_valid;
  logic [3:0]  pending_type;
  logic [1:0]  pending_flags;
  logic [45:0] pending_descriptor;
  logic        pending_clock;
  logic        accept;

  logic        record_is_data;
  logic [31:0] second_word;
  logic [7:0]  dropped_count;

  logic        out_valid;
  logic [31:0] out_word;
  logic        out_start;
  logic        out_fresh;
  logic        out_taken;
  logic        load;

  logic        opening;
  logic        start_read;
  logic        start_record;
  logic        start;
  logic [31:0] header_word;
  logic        header_load;
  logic        map_load;
  logic        checksum_load;
  logic [31:0] checksum;
  logic        checksum_busy;

  logic [9:0]  mark_count;
  logic [3:0]  mark_lost_packed;
  logic [2:0]  mark_number;
  logic [5:0]  mark_total;
  logic [63:0] map_window;
  logic [31:0] map_bits;
  logic        map_write;
  logic [4:0]  map_written;
  logic [4:0]  map_index;
  logic        map_last;
  logic [31:0] map_word [MAP_WORDS];

  // record commands, one held ahead of the record in progress
  assign record_ready = running && !pending_valid && column_ready;
  assign accept = record_valid && record_ready;
  assign column_valid = accept && record_type == TYPE_DATA;
  assign column_first = record_descriptor[9:5];
  assign column_last = record_descriptor[4:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      running <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      running <= 1'b1;
      if (accept) begin
        pending_valid <= 1'b1;
      end else if (start_record) begin
        pending_valid <= 1'b0;
      end
    end
  end

  clock_gate u_pending_gate (
    .clock       (clock),
    .enable      (accept),
    .test_enable (scan_enable),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge reset_n) begin
    if (!reset_n) begin
      pending_type <= 4'd0;
      pending_flags <= 2'd0;
      pending_descriptor <= '0;
    end else begin
      pending_type <= record_type;
      pending_flags <= record_flags[1:0];
      pending_descriptor <= record_descriptor;
    end
  end

  // output word register
  assign out_taken = out_valid && !record_fifo_full;
  assign load = !out_valid || out_taken;

  assign record_word_valid = out_valid && !record_fifo_full;
  assign record_word = out_word;
  assign record_word_start = out_start;

  // record start, register reads first and only between records
  assign opening = running && phase == PHASE_IDLE && load;
  assign read_request_ready = opening;
  assign start_read = opening && read_request_valid;
  assign start_record = opening && !read_request_valid && pending_valid;
  assign start = start_read || start_record;

  always_comb begin
    if (start_read) begin
      header_word = {TYPE_REGISTER, 4'd0, read_request_address, 8'd0, dropped_count};
    end else begin
      header_word = {pending_type, 2'b00, pending_flags, pending_descriptor[45:30], dropped_count};
    end
  end

  assign header_load = phase == PHASE_HEADER && load;
  assign entry_pop = phase == PHASE_PAYLOAD && entry_available && load;
  assign map_load = phase == PHASE_MAP && load;
  assign checksum_load = phase == PHASE_CHECKSUM && load && !out_fresh && !checksum_busy;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_IDLE;
      record_is_data <= 1'b0;
      second_word <= 32'd0;
      out_valid <= 1'b0;
      out_word <= 32'd0;
      out_start <= 1'b0;
      out_fresh <= 1'b0;
    end else begin
      out_fresh <= start || header_load || entry_pop || map_load;
      if (start || header_load || entry_pop || map_load || checksum_load) begin
        out_valid <= 1'b1;
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
      out_start <= start || (out_start && !out_taken);

      if (start) begin
        out_word <= header_word;
      end else if (header_load) begin
        out_word <= second_word;
      end else if (entry_pop) begin
        out_word <= entry_word;
      end else if (map_load) begin
        out_word <= map_index == map_written ? map_bits : map_word[map_index];
      end else if (checksum_load) begin
        out_word <= checksum;
      end

      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            record_is_data <= start_record && pending_type == TYPE_DATA;
            second_word <= start_read ? read_request_data : {pending_descriptor[29:0], 2'b00};
            phase <= PHASE_HEADER;
          end
        end

        PHASE_HEADER: begin
          if (load) begin
            phase <= record_is_data ? PHASE_PAYLOAD : PHASE_CHECKSUM;
          end
        end

        PHASE_PAYLOAD: begin
          if (entry_pop && entry_last) begin
            phase <= PHASE_MAP;
          end
        end

        PHASE_MAP: begin
          if (load && map_last) begin
            phase <= PHASE_CHECKSUM;
          end
        end

        PHASE_CHECKSUM: begin
          if (checksum_load) begin
            phase <= PHASE_IDLE;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // ROIs dropped since the header of the previous record
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_count <= 8'd0;
    end else if (start) begin
      dropped_count <= {7'd0, roi_dropped};
    end else if (roi_dropped && dropped_count != 8'hFF) begin
      dropped_count <= dropped_count + 8'd1;
    end
  end

  // CRC over the words in out_word, taken in the cycle after each is loaded and
  // ready two cycles after the last
  crc32 u_crc32 (
    .clock      (clock),
    .reset_n    (reset_n),
    .initialize (start),
    .update     (out_fresh),
    .data       (out_word),
    .checksum   (checksum),
    .busy       (checksum_busy)
  );

  // row map
  // an entry carries the marks of up to four rows. They are packed in row order
  // and placed after the marks already in the map word. The window holds that
  // word and the next, so marks that cross a word boundary store the full word
  // and carry the rest.
  always_comb begin
    mark_lost_packed = 4'd0;
    mark_number = 3'd0;
    for (int lane = 3; lane >= 0; lane--) begin
      if (entry_row_end[lane]) begin
        mark_lost_packed[2'd3 - mark_number[1:0]] = entry_row_lost[lane];
        mark_number = mark_number + 3'd1;
      end
    end
  end

  assign map_window = {map_bits, 32'd0} | ({mark_lost_packed, 60'd0} >> mark_count[4:0]);
  assign mark_total = {1'b0, mark_count[4:0]} + {3'd0, mark_number};
  assign map_write = entry_pop && mark_total >= 6'd32;
  assign map_last = map_index == map_written || (map_index + 5'd1 == map_written && mark_count[4:0] == 5'd0);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mark_count <= 10'd0;
      map_bits <= 32'd0;
      map_written <= 5'd0;
      map_index <= 5'd0;
    end else if (start) begin
      mark_count <= 10'd0;
      map_bits <= 32'd0;
      map_written <= 5'd0;
      map_index <= 5'd0;
    end else begin
      if (entry_pop) begin
        mark_count <= mark_count + {7'd0, mark_number};
      end
      if (map_write) begin
        map_bits <= map_window[31:0];
        map_written <= map_written + 5'd1;
      end else if (entry_pop) begin
        map_bits <= map_window[63:32];
      end
      if (map_load) begin
        map_index <= map_index + 5'd1;
      end
    end
  end

  for (genvar word = 0; word < MAP_WORDS; word++) begin : gen_map
    logic        map_clock;
    logic [31:0] map_data;

    clock_gate u_clock_gate (
      .clock       (clock),
      .enable      (map_write && mark_count[9:5] == 5'(word)),
      .test_enable (scan_enable),
      .gated_clock (map_clock)
    );

    always_ff @(posedge map_clock) begin
      map_data <= map_window[63:32];
    end

    assign map_word[word] = map_data;
  end

endmodule
