// Types and word helpers of the top-level testbench
package bira_tb_pkg;

  // Register map
  localparam logic [11:0] REG_ID                = 12'h000;
  localparam logic [11:0] REG_CONFIG            = 12'h004;
  localparam logic [11:0] REG_LIMIT             = 12'h008;
  localparam logic [11:0] REG_STATUS            = 12'h00C;
  localparam logic [11:0] REG_PAIRS             = 12'h010;
  localparam logic [11:0] REG_LAST              = 12'h014;
  localparam logic [11:0] REG_SEARCH_CYCLES     = 12'h018;
  localparam logic [11:0] REG_SEARCH_CANDIDATES = 12'h01C;
  localparam logic [11:0] REG_PARAMS            = 12'h020;
  localparam logic [31:0] ID_VALUE              = 32'h4249_5241;

  // Result codes
  localparam int CODE_REPAIRED      = 0;
  localparam int CODE_MUST_REPAIR   = 1;
  localparam int CODE_OVERFLOW      = 2;
  localparam int CODE_NO_COVER      = 3;
  localparam int CODE_LIMIT_COVER   = 4;
  localparam int CODE_LIMIT_NOTHING = 5;

  typedef struct packed {
    logic [255:0] mask;
    logic [15:0]  name;
    logic [15:0]  gap;
    logic [7:0]   row;
    logic         last;
  } record_t;

  // A pair to send: its records, its configuration and its expected words
  typedef struct packed {
    int          first_record;
    int          records;
    int          config_id;
    int          first_word;
    int          words;
    logic        limited;
    logic [31:0] limited_status;
    logic [15:0] name;
  } pair_t;

  // Search counters of a pair: exact figures of the cycle model, and the spec's bounds on candidates
  typedef struct packed {
    logic [31:0] candidates_high;
    logic [31:0] candidates_low;
    logic [31:0] cycles;
    logic [31:0] candidates;
  } search_t;

  typedef struct packed {
    logic [3:0]  spare_rows;
    logic [3:0]  spare_columns;
    logic [23:0] limit;
  } config_t;

  function automatic bit config_legal(int spare_rows, int spare_columns);
    return spare_rows <= 8 && spare_columns <= 8
        && spare_rows * (spare_columns + 1) <= 32
        && spare_columns * (spare_rows + 1) <= 32;
  endfunction

  function automatic bit is_status(logic [31:0] word);
    return word[31:30] == 2'b10;
  endfunction

  function automatic int status_code(logic [31:0] word);
    return int'(word[29:27]);
  endfunction

  function automatic bit code_unrepairable(int code);
    return code == CODE_MUST_REPAIR || code == CODE_OVERFLOW || code == CODE_NO_COVER || code == CODE_LIMIT_NOTHING;
  endfunction

  // Odd parity over the word, in bit 16 of a status word and bit 24 of a repair word
  function automatic logic [31:0] with_parity(logic [31:0] word);
    logic [31:0] result;
    result = word;
    if (!(^word))
      result[is_status(word) ? 16 : 24] = 1'b1;
    return result;
  endfunction

  function automatic logic [31:0] repair_word(bit column, bit pair_repair, int index, int address, logic [15:0] name);
    return with_parity({1'b0, column, pair_repair, 3'(index), 2'b00, 8'(address), name});
  endfunction

  function automatic logic [31:0] status_word(int code, int rows_used, int columns_used, logic [15:0] name);
    return with_parity({2'b10, 3'(code), 4'(rows_used), 4'(columns_used), 3'b000, name});
  endfunction

  // Text for a message, empty unless the condition holds
  function automatic string text_if(bit condition, string text);
    return condition ? text : "";
  endfunction

  function automatic string word_text(logic [31:0] word);
    if (is_status(word))
      return $sformatf("%08h (status code %0d, rows %0d, columns %0d, pair %04h)",
                       word, word[29:27], word[26:23], word[22:19], word[15:0]);
    if (word[31:30] == 2'b11)
      return $sformatf("%08h (kind 11, not a fuse word)", word);
    return $sformatf("%08h (%s%s index %0d, address %0d, pair %04h)", word,
                     word[30] ? string'("column") : string'("row"), text_if(word[29], " pair"), word[28:26], word[23:16], word[15:0]);
  endfunction

endpackage
