module extractor (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        aligned,

  input  logic        head_valid,
  input  logic [45:0] head_descriptor,
  output logic        pop,

  input  logic [1:0]  ring_holds,
  input  logic [7:0]  ring_frame0,
  input  logic [7:0]  ring_frame1,
  input  logic        writing,
  input  logic        writing_ring,
  input  logic        previous_valid,
  input  logic [7:0]  previous_frame,
  input  logic [7:0]  frame_next_number,
  input  logic        frame_finished,

  output logic        record_valid,
  input  logic        record_ready,
  output logic        waiting,
  output logic [3:0]  record_type,
  output logic [3:0]  record_flags,
  output logic [45:0] record_descriptor,

  input  logic        read_stall,
  input  logic        read_conflict,
  output logic        request_valid,
  output logic [7:0]  request_frame,
  output logic [9:0]  request_row,
  output logic [1:0]  request_word,
  output logic [11:0] request_bank_select,
  output logic [8:0]  request_address,
  output logic        request_row_last,
  output logic        request_roi_last
);

  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_EXPIRED = 4'd2;
  localparam logic [3:0] TYPE_ERROR = 4'd3;
  localparam logic [3:0] FLAG_UNALIGNED = 4'b0001;
  localparam logic [3:0] FLAG_WAIT_LIMIT = 4'b0010;

  // 16,400 core cycles from the first wait decision: two frame periods of 61.44 us and
  // 120 ns at 133 MHz, and 136.7 us at 120 MHz
  localparam logic [14:0] WAIT_LAST = 15'd16398;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    RESOLVE,
    WAIT,
    RECORD,
    HANDOFF
  } state_t;

  state_t      state;
  logic [45:0] descriptor;
  logic        descriptor_clock;
  logic [6:0]  quotient;
  logic        bounds_error;
  logic        waited;
  logic [14:0] wait_count;

  logic [7:0]  roi_frame;
  logic [9:0]  roi_row_first;
  logic [9:0]  roi_row_last;
  logic [4:0]  roi_col_first;
  logic [4:0]  roi_col_last;
  logic [18:0] row_product;
  logic [2:0]  remainder;
  logic [5:0]  start_bank;
  logic [7:0]  writing_frame;
  logic [7:0]  frame_distance;
  logic        frame_ahead;
  logic        frame_held;

  logic        walking;
  logic [9:0]  walk_row_last;
  logic [1:0]  walk_word_first;
  logic [1:0]  walk_word_last;
  logic        walk_row_is_last;
  logic [5:0]  walk_bank;
  logic [6:0]  walk_base;
  logic        walk_accepted;
  logic        walk_done;
  logic        handoff;

  assign roi_frame = descriptor[37:30];
  assign roi_row_first = descriptor[29:20];
  assign roi_row_last = descriptor[19:10];
  assign roi_col_first = descriptor[9:5];
  assign roi_col_last = descriptor[4:0];

  // row_first div 6 as (row_first * 683) >> 12, exact for every row below 768
  assign row_product = roi_row_first * 10'd683;

  // remainder needs only the low three bits of row_first - 6 * quotient
  assign remainder = roi_row_first[2:0] - {quotient[1:0], 1'b0} - {quotient[0], 2'b00};

  always_comb begin
    case (remainder)
      3'd0: start_bank = 6'b000001;
      3'd1: start_bank = 6'b000010;
      3'd2: start_bank = 6'b000100;
      3'd3: start_bank = 6'b001000;
      3'd4: start_bank = 6'b010000;
      default: start_bank = 6'b100000;
    endcase
  end

  // resolution against the ring state
  // with no frame being written the reference is the number the next frame takes,
  // so that a frame that has ended is walked and not waited for
  assign writing_frame = writing_ring ? ring_frame1 : ring_frame0;
  assign frame_distance = roi_frame - (writing ? writing_frame : frame_next_number);
  assign frame_ahead = !frame_distance[7];

  always_comb begin
    if (roi_frame[0]) begin
      frame_held = (ring_holds[1] && ring_frame1 == roi_frame)
                || (writing && writing_ring && previous_valid && previous_frame == roi_frame);
    end else begin
      frame_held = (ring_holds[0] && ring_frame0 == roi_frame)
                || (writing && !writing_ring && previous_valid && previous_frame == roi_frame);
    end
  end

  // STATUS bit 5, from release 1.3: the ROI at the head has waited for its frame and its
  // record has not yet been taken by the framer
  assign waiting = waited;

  assign handoff = state == HANDOFF && (!walking || walk_done);
  assign pop = state == RECORD && record_ready;

  // head of the queue
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      quotient <= 7'd0;
      bounds_error <= 1'b0;
      waited <= 1'b0;
      wait_count <= 15'd0;
      record_valid <= 1'b0;
      record_type <= 4'd0;
      record_flags <= 4'd0;
    end else begin
      if (waited) begin
        wait_count <= wait_count + 15'd1;
      end

      case (state)
        IDLE: begin
          if (head_valid) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          quotient <= row_product[18:12];
          bounds_error <= roi_row_first > roi_row_last
                       || roi_row_last > 10'd767
                       || roi_col_first > roi_col_last;
          waited <= 1'b0;
          state <= RESOLVE;
        end

        RESOLVE: begin
          record_flags <= 4'd0;
          if (!aligned) begin
            record_type <= TYPE_EXPIRED;
            record_flags <= FLAG_UNALIGNED;
            record_valid <= 1'b1;
            state <= RECORD;
          end else if (bounds_error) begin
            record_type <= TYPE_ERROR;
            record_valid <= 1'b1;
            state <= RECORD;
          end else if (frame_ahead) begin
            if (!waited) begin
              waited <= 1'b1;
              wait_count <= 15'd0;
            end
            state <= WAIT;
          end else if (frame_held) begin
            record_type <= TYPE_DATA;
            record_valid <= 1'b1;
            state <= RECORD;
          end else begin
            record_type <= TYPE_EXPIRED;
            record_valid <= 1'b1;
            state <= RECORD;
          end
        end

        WAIT: begin
          if (wait_count >= WAIT_LAST) begin
            record_type <= TYPE_DATA;
            record_flags <= FLAG_WAIT_LIMIT;
            record_valid <= 1'b1;
            state <= RECORD;
          end else if (frame_finished) begin
            state <= RESOLVE;
          end
        end

        RECORD: begin
          if (record_ready) begin
            record_valid <= 1'b0;
            waited <= 1'b0;
            if (record_type == TYPE_DATA) begin
              state <= HANDOFF;
            end else begin
              state <= IDLE;
            end
          end
        end

        HANDOFF: begin
          if (handoff) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  clock_gate u_descriptor_gate (
    .clock       (clock),
    .enable      (state == IDLE && head_valid),
    .test_enable (scan_enable),
    .gated_clock (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock or negedge reset_n) begin
    if (!reset_n) begin
      descriptor <= '0;
    end else begin
      descriptor <= head_descriptor;
    end
  end

  assign record_descriptor = descriptor;

  // rectangle walk
  // the request registers are the address register of the read pipeline and
  // always point at the read in flight, or at the next one while none is issued
  assign walk_accepted = request_valid && !read_conflict;
  assign walk_done = walk_accepted && request_roi_last;
  assign request_row_last = request_word == walk_word_last;
  assign request_roi_last = request_row_last && walk_row_is_last;
  assign request_address = {walk_base, request_word};
  assign request_bank_select = request_frame[0] ? {walk_bank, 6'b000000} : {6'b000000, walk_bank};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      walking <= 1'b0;
      request_valid <= 1'b0;
      request_frame <= 8'd0;
      request_row <= 10'd0;
      request_word <= 2'd0;
      walk_row_last <= 10'd0;
      walk_word_first <= 2'd0;
      walk_word_last <= 2'd0;
      walk_row_is_last <= 1'b0;
      walk_bank <= 6'b000001;
      walk_base <= 7'd0;
    end else if (handoff) begin
      walking <= 1'b1;
      request_valid <= !read_stall;
      request_frame <= roi_frame;
      request_row <= roi_row_first;
      request_word <= roi_col_first[4:3];
      walk_row_last <= roi_row_last;
      walk_word_first <= roi_col_first[4:3];
      walk_word_last <= roi_col_last[4:3];
      walk_row_is_last <= roi_row_first == roi_row_last;
      walk_bank <= start_bank;
      walk_base <= quotient;
    end else if (walk_done) begin
      walking <= 1'b0;
      request_valid <= 1'b0;
    end else if (walk_accepted) begin
      request_valid <= !read_stall;
      if (request_row_last) begin
        request_row <= request_row + 10'd1;
        request_word <= walk_word_first;
        walk_row_is_last <= request_row + 10'd1 == walk_row_last;
        walk_bank <= {walk_bank[4:0], walk_bank[5]};
        if (walk_bank[5]) begin
          walk_base <= walk_base + 7'd1;
        end
      end else begin
        request_word <= request_word + 2'd1;
      end
    end else if (walking && !request_valid) begin
      request_valid <= !read_stall;
    end
  end

endmodule
