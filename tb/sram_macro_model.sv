// functional pins of each bank's macro, as its observation flip-flops see them
package macro_pins_pkg;

  localparam int BANKS = 12;

  bit      pins_seen [BANKS];
  bit      pins_parity [BANKS];
  realtime pins_changed [BANKS];

endpackage

// Behaviour of the kit's RM_IHPSG13_1P_512x64_c2_bm_bist model (BIST port mux, bit mask,
// write-through on a write with A_REN), with stuck-at cells chosen by
// +sram_fault=BANK,ADDRESS,BIT,VALUE[:BANK,ADDRESS,BIT,VALUE...]. The bank index is taken
// from the instance path (gen_bank[i]).
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int WORDS = 512;
  localparam int MAX_FAULTS = 8;

  logic [63:0] memory [WORDS];
  logic [63:0] read_register;

  int bank_index = -1;
  int fault_count = 0;
  int fault_address [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  logic fault_value [MAX_FAULTS];

  // bank index and faults
  initial begin
    string path;
    string text;
    int start;
    int bank;
    int address;
    int bit_index;
    int value;
    path = $sformatf("%m");
    for (int index = 0; index + 9 < path.len(); index++) begin
      if (path.substr(index, index + 8) == "gen_bank[") begin
        void'($sscanf(path.substr(index + 9, path.len() - 1), "%d", bank_index));
      end
    end
    if ($value$plusargs("sram_fault=%s", text)) begin
      start = 0;
      for (int index = 0; index <= text.len(); index++) begin
        if (index == text.len() || text[index] == ":") begin
          if ($sscanf(text.substr(start, index - 1), "%d,%d,%d,%d", bank, address, bit_index, value) != 4) begin
            $error("sram_fault entry '%s' is not BANK,ADDRESS,BIT,VALUE", text.substr(start, index - 1));
          end else if (bank == bank_index && fault_count < MAX_FAULTS) begin
            fault_address[fault_count] = address;
            fault_bit[fault_count] = bit_index;
            fault_value[fault_count] = value[0];
            fault_count++;
            $display("%m: bit %0d of word %0d stuck at %0d", bit_index, address, value);
          end
          start = index + 1;
        end
      end
    end
  end

  wire         select_bist = A_BIST_EN;
  wire         clock = select_bist ? A_BIST_CLK : A_CLK;
  wire [8:0]   address = select_bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0]  data_in = select_bist ? A_BIST_DIN : A_DIN;
  wire [63:0]  bit_mask = select_bist ? A_BIST_BM : A_BM;
  wire         memory_enable = select_bist ? A_BIST_MEN : A_MEN;
  wire         write_enable = select_bist ? A_BIST_WEN : A_WEN;
  wire         read_enable = select_bist ? A_BIST_REN : A_REN;

  function automatic logic [63:0] with_faults(logic [8:0] word_address, logic [63:0] word);
    logic [63:0] result;
    result = word;
    for (int index = 0; index < fault_count; index++) begin
      if (fault_address[index] == int'(word_address)) begin
        result[fault_bit[index]] = fault_value[index];
      end
    end
    return result;
  endfunction

  always @(posedge clock) begin
    if (memory_enable && write_enable) begin
      memory[address] <= with_faults(address, (memory[address] & ~bit_mask) | (data_in & bit_mask));
      if (read_enable) begin
        read_register <= with_faults(address, (memory[address] & ~bit_mask) | (data_in & bit_mask));
      end
    end else if (memory_enable && read_enable) begin
      read_register <= with_faults(address, memory[address]);
    end
  end

  assign A_DOUT = read_register;

  // parity of A_DIN, A_ADDR, A_MEN, A_WEN and A_REN at each rising edge, and when they last changed
  logic [75:0] functional_pins;
  logic [75:0] functional_before = '0;
  always @(posedge A_CLK) begin
    functional_pins = {A_REN, A_WEN, A_MEN, A_ADDR, A_DIN};
    if (bank_index >= 0 && bank_index < macro_pins_pkg::BANKS) begin
      if (!macro_pins_pkg::pins_seen[bank_index] || functional_pins !== functional_before) begin
        macro_pins_pkg::pins_changed[bank_index] = $realtime;
      end
      macro_pins_pkg::pins_seen[bank_index] = 1'b1;
      macro_pins_pkg::pins_parity[bank_index] = ^functional_pins;
    end
    functional_before = functional_pins;
  end

  // an access in the cycle that A_BIST_EN changes is not defined for the macro
  logic bist_enable_before = 1'b0;
  always @(posedge A_CLK) begin
    if (A_BIST_EN !== bist_enable_before && (A_MEN === 1'b1 || A_BIST_MEN === 1'b1)) begin
      $error("%m: access while A_BIST_EN changes");
    end
    bist_enable_before <= A_BIST_EN;
  end

endmodule
