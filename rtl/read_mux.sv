module read_mux (
  input  logic             clock,
  input  logic             reset_n,

  input  logic             grant_valid,
  input  logic             grant_lost,
  input  logic [11:0]      grant_bank_select,
  input  logic [1:0]       grant_word,
  input  logic             grant_row_last,
  input  logic             grant_roi_last,

  input  logic [11:0][63:0] bank_data,

  output logic             read_valid,
  output logic [63:0]      read_data,
  output logic             read_lost,
  output logic [1:0]       read_word,
  output logic             read_row_last,
  output logic             read_roi_last
);

  logic        access_valid;
  logic        access_lost;
  logic [11:0] access_bank_select;
  logic [1:0]  access_word;
  logic        access_row_last;
  logic        access_roi_last;
  logic [63:0] selected;

  // macro access cycle, the tags wait for the capture registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      access_lost <= 1'b0;
      access_bank_select <= '0;
      access_word <= 2'd0;
      access_row_last <= 1'b0;
      access_roi_last <= 1'b0;
    end else begin
      access_valid <= grant_valid;
      access_lost <= grant_lost;
      access_bank_select <= grant_bank_select;
      access_word <= grant_word;
      access_row_last <= grant_row_last;
      access_roi_last <= grant_roi_last;
    end
  end

  // bank mux, zero for a lost read
  always_comb begin
    selected = '0;
    for (int i = 0; i < 12; i++) begin
      selected = selected | (bank_data[i] & {64{access_bank_select[i]}});
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
      read_lost <= 1'b0;
      read_word <= 2'd0;
      read_row_last <= 1'b0;
      read_roi_last <= 1'b0;
    end else begin
      read_valid <= access_valid;
      read_lost <= access_lost;
      read_word <= access_word;
      read_row_last <= access_row_last;
      read_roi_last <= access_roi_last;
    end
  end

  always_ff @(posedge clock) begin
    read_data <= selected;
  end

endmodule
