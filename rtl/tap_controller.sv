module tap_controller (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_enable,
  input  logic [31:0] bist_status,
  output logic        scan_mode_tck,
  output logic        bist_mode_tck
);

  localparam logic [3:0] IDCODE = 4'h1;
  localparam logic [3:0] SCAN_MODE = 4'h8;
  localparam logic [3:0] MBIST_RUN = 4'h9;
  localparam logic [3:0] MBIST_STATUS = 4'hA;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [31:0] IDCODE_VALUE = 32'h14B46001;

  // state codes of IEEE 1149.1
  localparam logic [3:0] EXIT2_DR = 4'h0;
  localparam logic [3:0] EXIT1_DR = 4'h1;
  localparam logic [3:0] SHIFT_DR = 4'h2;
  localparam logic [3:0] PAUSE_DR = 4'h3;
  localparam logic [3:0] SELECT_IR_SCAN = 4'h4;
  localparam logic [3:0] UPDATE_DR = 4'h5;
  localparam logic [3:0] CAPTURE_DR = 4'h6;
  localparam logic [3:0] SELECT_DR_SCAN = 4'h7;
  localparam logic [3:0] EXIT2_IR = 4'h8;
  localparam logic [3:0] EXIT1_IR = 4'h9;
  localparam logic [3:0] SHIFT_IR = 4'hA;
  localparam logic [3:0] PAUSE_IR = 4'hB;
  localparam logic [3:0] RUN_TEST_IDLE = 4'hC;
  localparam logic [3:0] UPDATE_IR = 4'hD;
  localparam logic [3:0] CAPTURE_IR = 4'hE;
  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;

  logic [3:0]  state;
  logic [3:0]  next_state;
  logic [3:0]  instruction;
  logic [3:0]  instruction_shift;
  logic [31:0] data_shift;
  logic        bypass;
  logic        select_idcode;
  logic        select_status;
  logic        select_data;

  // state machine
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: next_state = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // instruction register
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == CAPTURE_IR) begin
      instruction_shift <= IR_CAPTURE;
    end else if (state == SHIFT_IR) begin
      instruction_shift <= {tdi, instruction_shift[3:1]};
    end
  end

  // The instruction and the mode levels change on the falling edge, as IEEE 1149.1 asks,
  // and the modes come straight from flops because they cross into the other domains.
  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      instruction <= IDCODE;
      scan_mode_tck <= 1'b0;
      bist_mode_tck <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IDCODE;
      scan_mode_tck <= 1'b0;
      bist_mode_tck <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= instruction_shift;
      scan_mode_tck <= instruction_shift == SCAN_MODE;
      bist_mode_tck <= instruction_shift == MBIST_RUN || instruction_shift == MBIST_STATUS;
    end
  end

  // data registers
  assign select_idcode = instruction == IDCODE;
  assign select_status = instruction == MBIST_RUN || instruction == MBIST_STATUS;
  assign select_data = select_idcode || select_status;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      data_shift <= IDCODE_VALUE;
      bypass <= 1'b0;
    end else if (state == CAPTURE_DR) begin
      if (select_data) begin
        data_shift <= select_idcode ? IDCODE_VALUE : bist_status;
      end
      bypass <= 1'b0;
    end else if (state == SHIFT_DR) begin
      if (select_data) begin
        data_shift <= {tdi, data_shift[31:1]};
      end
      bypass <= tdi;
    end
  end

  // test data out
  always_ff @(negedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tdo <= 1'b0;
      tdo_enable <= 1'b0;
    end else begin
      tdo_enable <= state == SHIFT_IR || state == SHIFT_DR;
      if (state == SHIFT_IR) begin
        tdo <= instruction_shift[0];
      end else if (state == SHIFT_DR) begin
        tdo <= select_data ? data_shift[0] : bypass;
      end else begin
        tdo <= 1'b0;
      end
    end
  end

endmodule
