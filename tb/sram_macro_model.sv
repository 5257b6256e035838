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
//
// +sram_primitive=BANK,ADDRESS,BIT,PRIMITIVE[,AGGRESSOR_ADDRESS,AGGRESSOR_BIT][:...] adds the
// static fault primitives of "March SS: A Test for All Static Simple RAM Faults" (section 3).
// PRIMITIVE is the paper's <S/F/R> without brackets, with u and d for the up and down
// transitions and an underscore between the aggressor's and the victim's part of S
// (<1;r0/↑/1> is 1_r0/u/1). +sram_fill=0 or 1 sets every word before the first access.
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
  localparam int MAX_PRIMITIVES = 8;

  localparam int ACTION_NONE = 0;
  localparam int ACTION_STATE = 1;
  localparam int ACTION_WRITE = 2;
  localparam int ACTION_READ = 3;

  logic [63:0] memory [WORDS];
  logic [63:0] read_register;

  int bank_index = -1;
  int fault_count = 0;
  int fault_address [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  logic fault_value [MAX_FAULTS];

  // victim and aggressor of each primitive, with the value before the access and the value written
  int   primitive_count = 0;
  int   victim_address [MAX_PRIMITIVES];
  int   victim_bit [MAX_PRIMITIVES];
  int   victim_action [MAX_PRIMITIVES];
  logic victim_before [MAX_PRIMITIVES];
  logic victim_written [MAX_PRIMITIVES];
  int   aggressor_address [MAX_PRIMITIVES];
  int   aggressor_bit [MAX_PRIMITIVES];
  int   aggressor_action [MAX_PRIMITIVES];
  logic aggressor_before [MAX_PRIMITIVES];
  logic aggressor_written [MAX_PRIMITIVES];
  logic primitive_value [MAX_PRIMITIVES];
  logic primitive_read [MAX_PRIMITIVES];
  bit   primitive_has_read [MAX_PRIMITIVES];

  function automatic void split(string text, byte separator, ref string fields[$]);
    int start;
    fields.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text[index] == separator) begin
        fields.push_back(index > start ? text.substr(start, index - 1) : "");
        start = index + 1;
      end
    end
  endfunction

  function automatic bit is_bit(string text);
    return text == "0" || text == "1";
  endfunction

  // 0, 1, r0, r1, 0w0, 0w1, 1w0 or 1w1
  function automatic bit parse_action(string text, output int action, output logic old_value, output logic new_value);
    action = ACTION_NONE;
    old_value = 1'b0;
    new_value = 1'b0;
    if (is_bit(text)) begin
      action = ACTION_STATE;
      old_value = text == "1";
    end else if (text.len() == 2 && text[0] == "r" && is_bit(text.substr(1, 1))) begin
      action = ACTION_READ;
      old_value = text[1] == "1";
    end else if (text.len() == 3 && text[1] == "w" && is_bit(text.substr(0, 0)) && is_bit(text.substr(2, 2))) begin
      action = ACTION_WRITE;
      old_value = text[0] == "1";
      new_value = text[2] == "1";
    end
    return action != ACTION_NONE;
  endfunction

  // one entry of +sram_primitive, kept when it names this bank
  function automatic bit add_primitive(string entry);
    string fields[$];
    string parts[$];
    string cells[$];
    int index;
    bit two_cell;
    bit good;
    split(entry, ",", fields);
    if (fields.size() != 4 && fields.size() != 6) begin
      return 0;
    end
    split(fields[3], "/", parts);
    if (parts.size() != 3) begin
      return 0;
    end
    split(parts[0], "_", cells);
    two_cell = fields.size() == 6;
    if (cells.size() != (two_cell ? 2 : 1)) begin
      return 0;
    end
    if (primitive_count == MAX_PRIMITIVES) begin
      $error("%m: more than %0d fault primitives", MAX_PRIMITIVES);
      return 1;
    end

    index = primitive_count;
    victim_address[index] = fields[1].atoi();
    victim_bit[index] = fields[2].atoi();
    good = parse_action(cells[cells.size() - 1], victim_action[index], victim_before[index], victim_written[index]);
    good &= victim_address[index] >= 0 && victim_address[index] < WORDS;
    good &= victim_bit[index] >= 0 && victim_bit[index] < 64;
    aggressor_action[index] = ACTION_NONE;
    if (two_cell) begin
      aggressor_address[index] = fields[4].atoi();
      aggressor_bit[index] = fields[5].atoi();
      good &= parse_action(cells[0], aggressor_action[index], aggressor_before[index], aggressor_written[index]);
      good &= aggressor_action[index] == ACTION_STATE || victim_action[index] == ACTION_STATE;
      good &= aggressor_address[index] >= 0 && aggressor_address[index] < WORDS;
      good &= aggressor_bit[index] >= 0 && aggressor_bit[index] < 64;
      good &= aggressor_address[index] != victim_address[index] || aggressor_bit[index] != victim_bit[index];
    end
    good &= is_bit(parts[1]) || parts[1] == "u" || parts[1] == "d";
    primitive_value[index] = parts[1] == "1" || parts[1] == "u";
    primitive_has_read[index] = is_bit(parts[2]);
    primitive_read[index] = parts[2] == "1";
    good &= primitive_has_read[index] == (victim_action[index] == ACTION_READ);
    good &= primitive_has_read[index] || parts[2] == "-";
    if (!good || fields[0].atoi() != bank_index) begin
      return good;
    end

    primitive_count++;
    if (two_cell) begin
      $display("bank %0d macro: <%s> on bit %0d of word %0d, aggressor bit %0d of word %0d", bank_index, fields[3],
               victim_bit[index], victim_address[index], aggressor_bit[index], aggressor_address[index]);
    end else begin
      $display("bank %0d macro: <%s> on bit %0d of word %0d", bank_index, fields[3], victim_bit[index],
               victim_address[index]);
    end
    return 1;
  endfunction

  // bank index and faults
  initial begin
    string path;
    string text;
    string entries[$];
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
    if ($value$plusargs("sram_primitive=%s", text)) begin
      split(text, ":", entries);
      foreach (entries[index]) begin
        if (!add_primitive(entries[index])) begin
          $error("sram_primitive entry '%s' is not BANK,ADDRESS,BIT,PRIMITIVE[,AGGRESSOR_ADDRESS,AGGRESSOR_BIT]",
                 entries[index]);
        end
      end
    end
    if ($value$plusargs("sram_fill=%d", value)) begin
      for (int word = 0; word < WORDS; word++) begin
        memory[word] = {64{value[0]}};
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

  // an operation on one cell, as a primitive's S names it
  function automatic bit operation_matches(int action, logic old_value, logic new_value, bit write, bit read,
                                           logic value, logic value_written, logic masked);
    case (action)
      ACTION_WRITE: return write && masked && value === old_value && value_written === new_value;
      ACTION_READ: return read && !write && value === old_value;
      default: return 0;
    endcase
  endfunction

  // Every primitive is sensitized on the cell values before the access, and its effects are
  // applied together after it. State primitives act on the values after the access.
  task automatic access_word(logic [8:0] word_address, bit write, bit read, logic [63:0] written_word,
                             logic [63:0] mask, output logic [63:0] read_word);
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic        victim;
    logic        aggressor;
    bit          sensitized [MAX_PRIMITIVES];
    old_word = memory[word_address];
    new_word = write ? (old_word & ~mask) | (written_word & mask) : old_word;
    read_word = old_word;

    // sensitization
    for (int index = 0; index < primitive_count; index++) begin
      victim = memory[victim_address[index]][victim_bit[index]];
      aggressor = aggressor_action[index] == ACTION_NONE ? 1'b0 : memory[aggressor_address[index]][aggressor_bit[index]];
      case (aggressor_action[index])
        ACTION_NONE: begin
          sensitized[index] = victim_address[index] == int'(word_address)
            && operation_matches(victim_action[index], victim_before[index], victim_written[index], write, read,
                                 victim, new_word[victim_bit[index]], mask[victim_bit[index]]);
        end
        ACTION_STATE: begin
          sensitized[index] = aggressor === aggressor_before[index] && victim_address[index] == int'(word_address)
            && operation_matches(victim_action[index], victim_before[index], victim_written[index], write, read,
                                 victim, new_word[victim_bit[index]], mask[victim_bit[index]]);
        end
        default: begin
          sensitized[index] = victim === victim_before[index] && aggressor_address[index] == int'(word_address)
            && operation_matches(aggressor_action[index], aggressor_before[index], aggressor_written[index], write,
                                 read, aggressor, new_word[aggressor_bit[index]], mask[aggressor_bit[index]]);
        end
      endcase
    end

    // operation effects
    for (int index = 0; index < primitive_count; index++) begin
      if (sensitized[index]) begin
        if (victim_address[index] == int'(word_address)) begin
          new_word[victim_bit[index]] = primitive_value[index];
        end else begin
          memory[victim_address[index]][victim_bit[index]] = primitive_value[index];
        end
        if (primitive_has_read[index]) begin
          read_word[victim_bit[index]] = primitive_read[index];
        end
      end
    end
    memory[word_address] = with_faults(word_address, new_word);
    read_word = with_faults(word_address, write ? new_word : read_word);

    // state primitives
    for (int index = 0; index < primitive_count; index++) begin
      if (victim_action[index] == ACTION_STATE
          && (aggressor_action[index] == ACTION_NONE || aggressor_action[index] == ACTION_STATE)) begin
        victim = memory[victim_address[index]][victim_bit[index]];
        aggressor = aggressor_action[index] == ACTION_NONE ? 1'b0 : memory[aggressor_address[index]][aggressor_bit[index]];
        if (victim === victim_before[index]
            && (aggressor_action[index] == ACTION_NONE || aggressor === aggressor_before[index])) begin
          memory[victim_address[index]][victim_bit[index]] = primitive_value[index];
        end
      end
    end
  endtask

  // the memory array is updated at once, so that a primitive sees the state left by the last access
  logic [63:0] read_word;
  always @(posedge clock) begin
    if (memory_enable && (write_enable || read_enable)) begin
      access_word(address, write_enable, read_enable, data_in, bit_mask, read_word);
      if (read_enable) begin
        read_register <= read_word;
      end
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
