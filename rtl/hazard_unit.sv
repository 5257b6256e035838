module hazard_unit (
  input  logic        clock,
  input  logic        reset_n,

  input  logic        request_valid,
  input  logic [7:0]  request_frame,
  input  logic [9:0]  request_row,
  input  logic [1:0]  request_word,
  input  logic [11:0] request_bank_select,
  input  logic        request_row_last,
  input  logic        request_roi_last,
  output logic        read_conflict,

  input  logic [11:0] write_bank_select,

  input  logic [1:0]  ring_holds,
  input  logic [7:0]  ring_frame0,
  input  logic [7:0]  ring_frame1,
  input  logic [9:0]  ring_rows0,
  input  logic [9:0]  ring_rows1,
  input  logic        writing,
  input  logic        writing_ring,
  input  logic [9:0]  rows_begun,
  input  logic        previous_valid,
  input  logic [7:0]  previous_frame,
  input  logic [9:0]  previous_rows,

  output logic [11:0] bank_write_enable,
  output logic [11:0] bank_read_enable,

  output logic        grant_valid,
  output logic        grant_lost,
  output logic [11:0] grant_bank_select,
  output logic [1:0]  grant_word,
  output logic        grant_row_last,
  output logic        grant_roi_last
);

  logic stored0;
  logic stored1;
  logic overwritten;
  logic read_ok;
  logic granted;

  // row age against the ring state, both rings in parallel
  assign stored0 = ring_holds[0] && ring_frame0 == request_frame && request_row < ring_rows0;
  assign stored1 = ring_holds[1] && ring_frame1 == request_frame && request_row < ring_rows1;

  assign overwritten = writing
                    && writing_ring == request_frame[0]
                    && previous_valid
                    && previous_frame == request_frame
                    && request_row < previous_rows
                    && request_row >= rows_begun;

  assign read_ok = (request_frame[0] ? stored1 : stored0) || overwritten;

  // bank grant, the write first
  assign read_conflict = request_valid && (request_bank_select & write_bank_select) != 12'd0;
  assign granted = request_valid && !read_conflict;

  assign bank_write_enable = write_bank_select;
  assign bank_read_enable = request_bank_select & ~write_bank_select & {12{request_valid && read_ok}};

  // granted read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      grant_valid <= 1'b0;
      grant_lost <= 1'b0;
      grant_bank_select <= '0;
      grant_word <= 2'd0;
      grant_row_last <= 1'b0;
      grant_roi_last <= 1'b0;
    end else begin
      grant_valid <= granted;
      grant_lost <= granted && !read_ok;
      grant_bank_select <= bank_read_enable;
      grant_word <= request_word;
      grant_row_last <= request_row_last;
      grant_roi_last <= request_roi_last;
    end
  end

endmodule
