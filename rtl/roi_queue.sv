module roi_queue #(
  parameter int ROI_QUEUE_DEPTH = 40
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        push,
  input  logic [45:0] push_descriptor,
  output logic        full,
  output logic [5:0]  occupancy,

  output logic        head_valid,
  output logic [45:0] head_descriptor,
  input  logic        pop
);

  localparam int INDEX_WIDTH = $clog2(ROI_QUEUE_DEPTH);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(ROI_QUEUE_DEPTH - 1);
  localparam logic [5:0] CAPACITY = 6'(ROI_QUEUE_DEPTH);

  logic [45:0]                entries [ROI_QUEUE_DEPTH];
  logic [INDEX_WIDTH-1:0]     write_index;
  logic [ROI_QUEUE_DEPTH-1:0] read_select;
  logic        accept;
  logic        take;

  assign full = occupancy == CAPACITY;
  assign head_valid = occupancy != 6'd0;
  assign accept = push && !full;
  assign take = pop && head_valid;

  // pointers and occupancy
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_index <= '0;
      read_select <= ROI_QUEUE_DEPTH'(1);
      occupancy <= 6'd0;
    end else begin
      if (accept) begin
        write_index <= write_index == LAST_INDEX ? '0 : write_index + 1'b1;
      end
      if (take) begin
        read_select <= {read_select[ROI_QUEUE_DEPTH-2:0], read_select[ROI_QUEUE_DEPTH-1]};
      end
      if (accept && !take) begin
        occupancy <= occupancy + 6'd1;
      end else if (take && !accept) begin
        occupancy <= occupancy - 6'd1;
      end
    end
  end

  // entry storage, one clock gate per entry
  for (genvar i = 0; i < ROI_QUEUE_DEPTH; i++) begin : gen_entry
    logic entry_clock;

    clock_gate u_gate (
      .clock       (clock),
      .enable      (accept && write_index == INDEX_WIDTH'(i)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    logic [45:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= push_descriptor;
    end

    assign entries[i] = stored;
  end

  // head select
  // The read pointer is one-hot, so that each of its bits drives one entry's 46 gates
  // and not a level of a 40-way mux tree.
  always_comb begin
    head_descriptor = '0;
    for (int i = 0; i < ROI_QUEUE_DEPTH; i++) begin
      head_descriptor = head_descriptor | (entries[i] & {46{read_select[i]}});
    end
  end

endmodule
