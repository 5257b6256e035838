package record_model_pkg;

  localparam int ROWS = 768;
  localparam int COLUMNS = 32;

  localparam logic [3:0] TYPE_DATA = 4'd1;
  localparam logic [3:0] TYPE_EXPIRED = 4'd2;
  localparam logic [3:0] TYPE_ERROR = 4'd3;
  localparam logic [3:0] TYPE_REGISTER = 4'd4;

  localparam logic [3:0] FLAG_UNALIGNED = 4'b0001;
  localparam logic [3:0] FLAG_WAIT_LIMIT = 4'b0010;

  localparam logic [15:0] MARKER = 16'hA55A;

  typedef logic [31:0] word_queue_t[$];

  // never zero, and different for frames two apart
  function automatic logic [7:0] pixel_value(int frame_index, int row, int column);
    int mix;
    mix = frame_index * 97 + row * 31 + column * 7 + ((row * column) & 8'hFF) + (row >> 3);
    return 8'(mix % 255 + 1);
  endfunction

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] state;
    state = crc ^ {24'd0, data};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      state = state[0] ? ((state >> 1) ^ 32'hEDB88320) : (state >> 1);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    logic [31:0] state;
    state = crc;
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      state = crc32_byte(state, word[8 * byte_index +: 8]);
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_words(word_queue_t words, int count);
    logic [31:0] state;
    state = 32'hFFFFFFFF;
    for (int index = 0; index < count; index++) begin
      state = crc32_word(state, words[index]);
    end
    return ~state;
  endfunction

  function automatic logic [31:0] bounds_word(int row_first, int row_last, int col_first, int col_last);
    return {10'(row_first), 10'(row_last), 5'(col_first), 5'(col_last), 2'b00};
  endfunction

  function automatic logic [31:0] header_word(logic [3:0] record_type, logic [3:0] flags, logic [7:0] tag,
                                              logic [7:0] frame, int dropped);
    return {record_type, flags, tag, frame, 8'(dropped > 255 ? 255 : dropped)};
  endfunction

  function automatic int payload_words(int rows, int columns);
    return (rows * columns + 3) / 4;
  endfunction

  function automatic int map_words(int rows);
    return (rows + 31) / 32;
  endfunction

  // record length from the two header words
  function automatic int record_length(logic [31:0] word0, logic [31:0] word1);
    int rows;
    int columns;
    if (word0[31:28] != TYPE_DATA) begin
      return 3;
    end
    rows = int'(word1[21:12]) - int'(word1[31:22]) + 1;
    columns = int'(word1[6:2]) - int'(word1[11:7]) + 1;
    if (rows < 1 || columns < 1) begin
      return 3;
    end
    return 3 + payload_words(rows, columns) + map_words(rows);
  endfunction

  // lost[i] stands for row row_first + i
  function automatic word_queue_t roi_record(logic [7:0] tag, logic [7:0] frame, int row_first, int row_last,
                                             int col_first, int col_last, int frame_index, bit lost[ROWS],
                                             logic [3:0] flags, int dropped);
    word_queue_t words;
    logic [31:0] packed_word;
    int rows;
    int fill;
    rows = row_last - row_first + 1;
    words.push_back(header_word(TYPE_DATA, flags, tag, frame, dropped));
    words.push_back(bounds_word(row_first, row_last, col_first, col_last));

    // payload, big-endian bytes
    packed_word = '0;
    fill = 0;
    for (int row = row_first; row <= row_last; row++) begin
      for (int column = col_first; column <= col_last; column++) begin
        packed_word = {packed_word[23:0], lost[row - row_first] ? 8'd0 : pixel_value(frame_index, row, column)};
        fill++;
        if (fill == 4) begin
          words.push_back(packed_word);
          packed_word = '0;
          fill = 0;
        end
      end
    end
    if (fill != 0) begin
      words.push_back(packed_word << (8 * (4 - fill)));
    end

    // row map
    for (int map_index = 0; map_index < map_words(rows); map_index++) begin
      packed_word = '0;
      for (int bit_index = 0; bit_index < 32; bit_index++) begin
        if (32 * map_index + bit_index < rows && lost[32 * map_index + bit_index]) begin
          packed_word[31 - bit_index] = 1'b1;
        end
      end
      words.push_back(packed_word);
    end

    words.push_back(crc32_words(words, words.size()));
    return words;
  endfunction

  function automatic word_queue_t short_record(logic [3:0] record_type, logic [3:0] flags, logic [7:0] tag,
                                               logic [7:0] frame, int dropped, logic [31:0] word1);
    word_queue_t words;
    words.push_back(header_word(record_type, flags, tag, frame, dropped));
    words.push_back(word1);
    words.push_back(crc32_words(words, 2));
    return words;
  endfunction

endpackage
