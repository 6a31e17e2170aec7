// Top-level testbench of the redundancy analyzer
`timescale 1ns/1ps
module bira_tb;
  import bira_tb_pkg::*;

  localparam int     MAX_ENTRIES     = 65536;
  localparam longint PCLK_PERIOD_PS  = 10000;
  localparam longint RESET_MINIMUM_PS = 40000;
  localparam longint STATUS_QUIET_PS  = 300000;
  localparam int     WATCHDOG_CYCLES = 150000;
  localparam int     MAX_ERRORS      = 25;
  localparam int     REVISION        = 1;
  localparam int     PLANNED_LANES   = 8;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic         fail_valid;
  logic         fail_ready;
  logic [7:0]   fail_row;
  logic [255:0] fail_mask;
  logic         fail_last;
  logic [15:0]  fail_pair;
  logic         fuse_valid;
  logic         fuse_ready;
  logic [31:0]  fuse_data;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  bira dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .fail_valid  (fail_valid),
    .fail_ready  (fail_ready),
    .fail_row    (fail_row),
    .fail_mask   (fail_mask),
    .fail_last   (fail_last),
    .fail_pair   (fail_pair),
    .fuse_valid  (fuse_valid),
    .fuse_ready  (fuse_ready),
    .fuse_data   (fuse_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run options, random numbers and verdict

  string       test_name;
  string       case_name;
  string       case_folder;
  int unsigned random_state;
  int          error_count;
  string       first_error;
  longint      cycle_cap;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Uniform in low..high, both included
  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (32'(high - low) + 1));
  endfunction

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void fail(string text);
    error_count++;
    if (error_count == 1)
      first_error = text;
    if (error_count <= MAX_ERRORS)
      $display("ERROR at %s: %s", now_text(), text);
    if (error_count == MAX_ERRORS) begin
      $display("BENCH FAIL %0d errors, stopped; first: %s", error_count, first_error);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors; first: %s", error_count, first_error);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  longint clk_half_ps;
  longint clk_first_rise_ps;
  longint pclk_first_rise_ps;
  real    clk_period_ns;

  // A product with $realtime comes out wrongly scaled in Verilator, so the time is read into a variable first
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  function automatic bit near_edge(longint time_ps, longint first_rise_ps, longint period_ps);
    longint offset;
    if (time_ps < first_rise_ps)
      return (first_rise_ps - time_ps) < 60;
    offset = (time_ps - first_rise_ps) % period_ps;
    return offset < 60 || offset > period_ps - 60;
  endfunction

  // Rising pclk edges after from_ps, up to and including to_ps
  function automatic int pclk_edges_between(longint from_ps, longint to_ps);
    longint up_to_from;
    longint up_to_to;
    up_to_from = from_ps < pclk_first_rise_ps ? 0 : (from_ps - pclk_first_rise_ps) / PCLK_PERIOD_PS + 1;
    up_to_to = to_ps < pclk_first_rise_ps ? 0 : (to_ps - pclk_first_rise_ps) / PCLK_PERIOD_PS + 1;
    return int'(up_to_to - up_to_from);
  endfunction

  // Reset pins change well away from every clock edge, so that the synchronizer count is exact
  function automatic bit near_any_edge(longint time_ps);
    return near_edge(time_ps, clk_first_rise_ps, 2 * clk_half_ps)
        || near_edge(time_ps, pclk_first_rise_ps, PCLK_PERIOD_PS);
  endfunction

  task automatic run_clocks();
    fork
      forever begin
        #(real'(clk_half_ps) / 1000.0);
        clk = ~clk;
      end
      begin
        #(real'(pclk_first_rise_ps) / 1000.0);
        forever begin
          pclk = 1'b1;
          #(real'(PCLK_PERIOD_PS / 2) / 1000.0);
          pclk = 1'b0;
          #(real'(PCLK_PERIOD_PS / 2) / 1000.0);
        end
      end
    join_none
  endtask

  // ---------------------------------------------------------------------------
  // Case data

  logic [319:0] entries [MAX_ENTRIES];
  record_t      records [$];
  pair_t        pairs [$];
  config_t      configs [$];
  logic [31:0]  expected_words [$];
  search_t      expected_search [int];
  int           case_pairs;
  int           probe_config_columns;
  int           probe_config_row;

  function automatic int add_config(int spare_rows, int spare_columns, int limit);
    config_t entry;
    entry.spare_rows    = 4'(spare_rows);
    entry.spare_columns = 4'(spare_columns);
    entry.limit         = 24'(limit);
    configs.push_back(entry);
    return configs.size() - 1;
  endfunction

  task automatic load_case(string name);
    string   path;
    int      file;
    int      kind;
    int      config_id;
    bit      open_group;
    int      alternatives_left;
    int      pair_start;
    int      groups_first [$];
    int      groups_words [$];
    logic    groups_limited [$];
    logic [31:0] groups_status [$];
    record_t entry;
    pair_t   pair;

    path = {case_folder, "/", name, ".hex"};
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(file);
    for (int i = 0; i < MAX_ENTRIES; i++)
      entries[i] = '0;
    $readmemh(path, entries);

    config_id = -1;
    open_group = 0;
    alternatives_left = 0;
    pair_start = -1;
    for (int i = 0; i < MAX_ENTRIES; i++) begin
      kind = int'(entries[i][319:316]);
      if (kind == 0)
        break;
      case (kind)
        1: begin
          if (config_id < 0) begin
            fail($sformatf("%s entry %0d: a record comes before any configuration", path, i));
            finish_run();
          end
          entry.gap  = entries[i][303:288];
          entry.last = entries[i][280];
          entry.name = entries[i][279:264];
          entry.row  = entries[i][263:256];
          entry.mask = entries[i][255:0];
          if (pair_start < 0)
            pair_start = records.size();
          records.push_back(entry);
          if (entry.last) begin
            pair = '0;
            pair.first_record = pair_start;
            pair.records      = records.size() - pair_start;
            pair.config_id    = config_id;
            pair.name         = entry.name;
            pairs.push_back(pair);
            pair_start = -1;
          end
        end
        2: begin
          if (pair_start >= 0) begin
            fail($sformatf("%s entry %0d: a configuration inside a pair", path, i));
            finish_run();
          end
          if (!config_legal(int'(entries[i][3:0]), int'(entries[i][7:4])))
            fail($sformatf("%s entry %0d: illegal configuration SR %0d SC %0d", path, i, entries[i][3:0], entries[i][7:4]));
          config_id = add_config(int'(entries[i][3:0]), int'(entries[i][7:4]), int'(entries[i][55:32]));
        end
        3: begin
          if (!open_group) begin
            groups_first.push_back(expected_words.size());
            groups_words.push_back(0);
            groups_limited.push_back(1'b0);
            groups_status.push_back('0);
            open_group = 1;
          end
          expected_words.push_back(entries[i][31:0]);
          groups_words[groups_words.size() - 1]++;
          if (alternatives_left > 0) begin
            alternatives_left--;
            if (alternatives_left == 0) begin
              if (!is_status(entries[i][31:0]))
                fail($sformatf("%s entry %0d: the exact answer of a limited pair does not end with a status word", path, i));
              open_group = 0;
            end
          end else if (is_status(entries[i][31:0]))
            open_group = 0;
        end
        4: begin
          if (open_group) begin
            fail($sformatf("%s entry %0d: a limited status word inside another pair's words", path, i));
            finish_run();
          end
          groups_first.push_back(expected_words.size());
          groups_words.push_back(0);
          groups_limited.push_back(1'b1);
          groups_status.push_back(entries[i][31:0]);
          alternatives_left = int'(entries[i][63:32]);
          open_group = alternatives_left > 0;
        end
        5: begin
          if (open_group || pairs.size() == 0 || groups_first.size() != pairs.size() || expected_search.exists(pairs.size() - 1)) begin
            fail($sformatf("%s entry %0d: search counters outside a pair's words", path, i));
            finish_run();
          end
          expected_search[pairs.size() - 1] = entries[i][127:0];
        end
        default: begin
          fail($sformatf("%s entry %0d: unknown kind %0d", path, i, kind));
          finish_run();
        end
      endcase
    end

    if (pair_start >= 0 || open_group) begin
      fail($sformatf("%s ends inside a pair or inside its expected words", path));
      finish_run();
    end
    if (groups_first.size() != pairs.size()) begin
      fail($sformatf("%s holds %0d pairs but %0d expected results", path, pairs.size(), groups_first.size()));
      finish_run();
    end
    foreach (pairs[i]) begin
      pairs[i].first_word     = groups_first[i];
      pairs[i].words          = groups_words[i];
      pairs[i].limited        = groups_limited[i];
      pairs[i].limited_status = groups_status[i];
      if (!groups_limited[i] && expected_words[groups_first[i] + groups_words[i] - 1][15:0] != pairs[i].name)
        fail($sformatf("%s: pair %0d is named %04h but its expected status word names %04h", path, i,
                       pairs[i].name, expected_words[groups_first[i] + groups_words[i] - 1][15:0]));
    end
    case_pairs = pairs.size();
    $display("case %s: %0d records, %0d pairs, %0d configurations, %0d expected words",
             name, records.size(), pairs.size(), configs.size(), expected_words.size());
  endtask

  // A one-record pair whose repair tells the two probe configurations apart: row 33 fails at
  // columns 1, 5 and 9, so SR 0 and SC 8 take three column spares, SR 2 and SC 2 one row spare.
  function automatic int add_probe(int config_id, logic [15:0] name);
    record_t entry;
    pair_t   pair;
    entry = '0;
    entry.row  = 8'd33;
    entry.mask[1] = 1'b1;
    entry.mask[5] = 1'b1;
    entry.mask[9] = 1'b1;
    entry.last = 1'b1;
    entry.name = name;
    pair = '0;
    pair.first_record = records.size();
    pair.records      = 1;
    pair.config_id    = config_id;
    pair.name         = name;
    pair.first_word   = expected_words.size();
    records.push_back(entry);
    if (configs[config_id].spare_rows == 0) begin
      expected_words.push_back(repair_word(1'b1, 1'b0, 0, 1, name));
      expected_words.push_back(repair_word(1'b1, 1'b0, 1, 5, name));
      expected_words.push_back(repair_word(1'b1, 1'b0, 2, 9, name));
      expected_words.push_back(status_word(CODE_REPAIRED, 0, 3, name));
      pair.words = 4;
    end else begin
      expected_words.push_back(repair_word(1'b0, 1'b0, 0, 33, name));
      expected_words.push_back(status_word(CODE_REPAIRED, 1, 0, name));
      pair.words = 2;
    end
    pairs.push_back(pair);
    return pairs.size() - 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Judging a pair's fuse words

  function automatic string words_text(logic [31:0] words [$]);
    string text;
    text = "";
    foreach (words[i])
      text = {text, "\n    ", word_text(words[i])};
    return text;
  endfunction

  // The check for a search stopped by its limit: the words must be a legal cover of the pair
  function automatic string cover_problem(int pair_index, logic [31:0] words [$], int code);
    pair_t        pair;
    config_t      setting;
    logic [255:0] row_masks [256];
    logic [255:0] faulty_columns;
    logic [255:0] faulty_rows;
    logic [255:0] repaired_rows;
    logic [255:0] repaired_columns;
    logic [127:0] row_shorts;
    logic [127:0] column_shorts;
    logic [31:0]  status;
    logic [31:0]  word;
    int           next_index [2];
    int           last_address [2][2];
    bit           singles_begun [2];
    bit           columns_begun;
    int           side;
    int           address;
    int           index;
    int           spares [2];

    pair    = pairs[pair_index];
    setting = configs[pair.config_id];
    spares[0] = int'(setting.spare_rows);
    spares[1] = int'(setting.spare_columns);

    // Lines of the pair
    foreach (row_masks[r])
      row_masks[r] = '0;
    for (int i = 0; i < pair.records; i++)
      row_masks[records[pair.first_record + i].row] = records[pair.first_record + i].mask;
    faulty_columns = '0;
    for (int r = 0; r < 256; r++) begin
      faulty_rows[r] = |row_masks[r];
      faulty_columns |= row_masks[r];
    end
    for (int k = 0; k < 128; k++) begin
      row_shorts[k] = faulty_rows[2 * k] && faulty_rows[2 * k + 1] && row_masks[2 * k] == row_masks[2 * k + 1];
      column_shorts[k] = faulty_columns[2 * k] && faulty_columns[2 * k + 1];
      for (int r = 0; r < 256; r++)
        if (row_masks[r][2 * k] != row_masks[r][2 * k + 1])
          column_shorts[k] = 1'b0;
    end

    if (words.size() == 0)
      return "no words";
    status = words[words.size() - 1];
    if (!is_status(status) || status_code(status) != code)
      return $sformatf("the status word does not give code %0d", code);
    if (status[18:17] != 2'b00 || status[15:0] != pair.name)
      return "the status word has nonzero spare bits or another pair's name";

    repaired_rows    = '0;
    repaired_columns = '0;
    next_index       = '{0, 0};
    last_address     = '{'{-1, -1}, '{-1, -1}};
    singles_begun    = '{0, 0};
    columns_begun    = 0;
    for (int i = 0; i + 1 < words.size(); i++) begin
      word = words[i];
      if (word[31] || word[25] != 1'b0 || word[15:0] != pair.name)
        return $sformatf("word %0d is not a repair word of this pair", i);
      side    = int'(word[30]);
      address = int'(word[23:16]);
      index   = int'(word[28:26]);
      if (side == 1)
        columns_begun = 1;
      else if (columns_begun)
        return $sformatf("row word %0d comes after a column word", i);

      // Spares are handed out in order: pair repairs first, then single lines, each by address
      if (index != next_index[side])
        return $sformatf("word %0d takes spare %0d where spare %0d is next", i, index, next_index[side]);
      if (word[29]) begin
        if (singles_begun[side])
          return $sformatf("pair repair word %0d comes after a single line", i);
        if (address % 2 != 0 || index % 2 != 0)
          return $sformatf("pair repair word %0d has an odd address or index", i);
        if (side == 0 ? !row_shorts[address / 2] : !column_shorts[address / 2])
          return $sformatf("pair repair word %0d is not on a short", i);
        next_index[side] += 2;
      end else begin
        singles_begun[side] = 1;
        if (side == 0 ? (!faulty_rows[address] || row_shorts[address / 2]) : (!faulty_columns[address] || column_shorts[address / 2]))
          return $sformatf("word %0d repairs no single faulty line", i);
        next_index[side] += 1;
      end
      if (address <= last_address[side][word[29]])
        return $sformatf("word %0d is out of address order", i);
      last_address[side][word[29]] = address;
      if (next_index[side] > spares[side])
        return $sformatf("word %0d uses more spares than the %0d of the pair", i, spares[side]);
      if (side == 0) begin
        repaired_rows[address] = 1'b1;
        if (word[29])
          repaired_rows[address + 1] = 1'b1;
      end else begin
        repaired_columns[address] = 1'b1;
        if (word[29])
          repaired_columns[address + 1] = 1'b1;
      end
    end
    if (int'(status[26:23]) != next_index[0] || int'(status[22:19]) != next_index[1])
      return $sformatf("the status word counts %0d rows and %0d columns, the words use %0d and %0d",
                       status[26:23], status[22:19], next_index[0], next_index[1]);
    for (int r = 0; r < 256; r++)
      if (!repaired_rows[r] && (row_masks[r] & ~repaired_columns) != '0)
        return $sformatf("row %0d keeps a fail that no spare covers", r);
    return "";
  endfunction

  function automatic void judge_pair(int pair_index, logic [31:0] words [$]);
    pair_t       pair;
    logic [31:0] expected [$];
    string       problem;
    bit          same;

    pair = pairs[pair_index];
    for (int i = 0; i < pair.words; i++)
      expected.push_back(expected_words[pair.first_word + i]);
    same = expected.size() == words.size();
    foreach (words[i])
      if (same && words[i] != expected[i])
        same = 0;
    if (same)
      return;

    // A pair whose first record may meet either of two configurations is judged against both
    if (alternative_pair.exists(pair_index)) begin
      pair = pairs[alternative_pair[pair_index]];
      same = pair.words == words.size();
      foreach (words[i])
        if (same && words[i] != expected_words[pair.first_word + i])
          same = 0;
      if (same) begin
        pairs[pair_index].config_id = pair.config_id;
        return;
      end
      pair = pairs[pair_index];
    end
    if (pair.limited) begin
      problem = cover_problem(pair_index, words, CODE_LIMIT_COVER);
      if (problem == "")
        return;
      fail($sformatf("pair %04h (number %0d), stopped by its limit: %s; received:%s", pair.name, pair_index, problem, words_text(words)));
      return;
    end

    // A repair that differs from the expected one is also judged as a cover, to help find the cause
    problem = "";
    if (words.size() > 0 && is_status(words[words.size() - 1]) && status_code(words[words.size() - 1]) == CODE_REPAIRED) begin
      problem = cover_problem(pair_index, words, CODE_REPAIRED);
      problem = problem == "" ? "they are a legal cover, but not the expected one" : {"they are no legal cover: ", problem};
    end
    fail($sformatf("pair %04h (number %0d) has wrong fuse words; expected:%s\n  received:%s\n  %s",
                   pair.name, pair_index, words_text(expected), words_text(words), problem));
  endfunction

  // ---------------------------------------------------------------------------
  // Search counters of a reported pair

  // Row lines left for the search after must-repair, or -1 when must-repair runs out of spares
  function automatic int rows_left_after_must_repair(int pair_index);
    pair_t        pair;
    record_t      entry;
    logic [255:0] row_masks [256];
    logic [255:0] faulty_columns;
    logic [255:0] faulty_rows;
    logic [255:0] repaired_rows;
    logic [255:0] repaired_columns;
    logic [127:0] row_shorts;
    logic [127:0] column_shorts;
    logic [32:0]  table_keys [$];
    logic [32:0]  key;
    int           first_column;
    int           last_column;
    int           fails;
    int           rows_failing;
    int           rows_left;
    int           columns_left;
    int           count;
    bit           dropped;
    bit           changed;

    pair         = pairs[pair_index];
    rows_left    = int'(configs[pair.config_id].spare_rows);
    columns_left = int'(configs[pair.config_id].spare_columns);

    // Records kept, with the drop rule of the match table
    foreach (row_masks[r])
      row_masks[r] = '0;
    for (int i = 0; i < pair.records; i++) begin
      entry = records[pair.first_record + i];
      first_column = 0;
      last_column = 0;
      count = $countones(entry.mask);
      for (int c = 255; c >= 0; c--)
        if (entry.mask[c])
          first_column = c;
      for (int c = 0; c < 256; c++)
        if (entry.mask[c])
          last_column = c;
      key = {entry.row, 9'(count), 8'(first_column), 8'(last_column)};
      dropped = 0;
      foreach (table_keys[j])
        if (table_keys[j] == key)
          dropped = 1;
      if (dropped)
        continue;
      row_masks[entry.row] = entry.mask;
      table_keys.push_back(key);
      if (table_keys.size() > 32)
        void'(table_keys.pop_front());
    end

    // Lines
    faulty_columns = '0;
    for (int r = 0; r < 256; r++) begin
      faulty_rows[r] = |row_masks[r];
      faulty_columns |= row_masks[r];
    end
    for (int k = 0; k < 128; k++) begin
      row_shorts[k] = faulty_rows[2 * k] && faulty_rows[2 * k + 1] && row_masks[2 * k] == row_masks[2 * k + 1];
      column_shorts[k] = faulty_columns[2 * k] && faulty_columns[2 * k + 1];
      for (int r = 0; r < 256; r++)
        if (row_masks[r][2 * k] != row_masks[r][2 * k + 1])
          column_shorts[k] = 1'b0;
    end

    // Must-repair to a fixed point, each line of cost 2 at its even address
    repaired_rows    = '0;
    repaired_columns = '0;
    do begin
      changed = 0;
      for (int r = 0; r < 256; r++) begin
        if (!faulty_rows[r] || repaired_rows[r] || (r % 2 == 1 && row_shorts[r / 2]))
          continue;
        fails = $countones(row_masks[r] & ~repaired_columns);
        if (fails > columns_left) begin
          repaired_rows[r] = 1'b1;
          rows_left--;
          if (row_shorts[r / 2]) begin
            repaired_rows[r + 1] = 1'b1;
            rows_left--;
          end
          changed = 1;
        end
      end
      for (int c = 0; c < 256; c++) begin
        if (!faulty_columns[c] || repaired_columns[c] || (c % 2 == 1 && column_shorts[c / 2]))
          continue;
        rows_failing = 0;
        for (int r = 0; r < 256; r++)
          if (row_masks[r][c] && !repaired_rows[r])
            rows_failing++;
        if (rows_failing > rows_left) begin
          repaired_columns[c] = 1'b1;
          columns_left--;
          if (column_shorts[c / 2]) begin
            repaired_columns[c + 1] = 1'b1;
            columns_left--;
          end
          changed = 1;
        end
      end
      if (rows_left < 0 || columns_left < 0)
        return -1;
    end while (changed);

    // Remaining row lines
    count = 0;
    for (int r = 0; r < 256; r++)
      if (faulty_rows[r] && !repaired_rows[r] && !(r % 2 == 1 && row_shorts[r / 2])
          && (row_masks[r] & ~repaired_columns) != '0)
        count++;
    return count;
  endfunction

  // SEARCH_CYCLES and SEARCH_CANDIDATES of a reported pair against what its status word and LIMIT fix
  function automatic void judge_search(int pair_index, logic [31:0] status, logic [31:0] cycles, logic [31:0] candidates,
                                       longint cycles_available);
    int      code;
    int      limit;
    int      rows_left;
    string   pair_text;
    search_t expected;

    code      = status_code(status);
    limit     = int'(configs[pairs[pair_index].config_id].limit);
    rows_left = rows_left_after_must_repair(pair_index);
    pair_text = $sformatf("pair %04h (number %0d, code %0d, LIMIT %0d)", pairs[pair_index].name, pair_index, code, limit);

    if ((rows_left < 0) != (code == CODE_MUST_REPAIR) && !pairs[pair_index].limited)
      fail($sformatf("%s: the testbench's own must-repair %s", pair_text,
                     rows_left < 0 ? string'("runs out of spares") : string'("fits the spares, but the status word gives code 1")));
    if (code == CODE_LIMIT_COVER || code == CODE_LIMIT_NOTHING)
      searches_judged[1]++;
    else if (code == CODE_REPAIRED && rows_left == 0)
      searches_judged[0]++;
    else if (code == CODE_REPAIRED || code == CODE_NO_COVER)
      searches_judged[2]++;
    if (code == CODE_LIMIT_COVER || code == CODE_LIMIT_NOTHING) begin
      if (cycles != 32'(limit))
        fail($sformatf("%s was stopped by its limit, but SEARCH_CYCLES reads %0d", pair_text, cycles));
    end else if (limit != 0 && cycles > 32'(limit))
      fail($sformatf("%s: SEARCH_CYCLES reads %0d, more than its limit", pair_text, cycles));
    if (code == CODE_REPAIRED && rows_left == 0 && (cycles != 0 || candidates != 0))
      fail($sformatf("%s leaves no row line after must-repair, so no search runs, but SEARCH_CYCLES reads %0d and SEARCH_CANDIDATES %0d",
                     pair_text, cycles, candidates));
    if (((code == CODE_REPAIRED && rows_left > 0) || code == CODE_NO_COVER) && (cycles < 5 || candidates == 0))
      fail($sformatf("%s had a complete search, but SEARCH_CYCLES reads %0d and SEARCH_CANDIDATES %0d", pair_text, cycles, candidates));
    if (code == CODE_LIMIT_COVER && candidates == 0)
      fail($sformatf("%s found a cover, but SEARCH_CANDIDATES reads %0d", pair_text, candidates));
    if (cycles_available >= 0 && longint'(cycles) >= cycles_available)
      fail($sformatf("%s: SEARCH_CYCLES reads %0d, but only %0d cycles passed from its last record to its status word",
                     pair_text, cycles, cycles_available));

    // A search stopped by its limit or cut by a core reset leaves work in the ring, which the
    // next search may take up, so only a search after one that ran to its end is judged here
    if (!expected_search.exists(pair_index))
      return;
    if (!ring_clean_before.exists(pair_index) || !ring_clean_before[pair_index]) begin
      searches_unjudged++;
      return;
    end
    expected = expected_search[pair_index];
    if (candidates < expected.candidates_low || candidates > expected.candidates_high)
      fail($sformatf("%s: SEARCH_CANDIDATES reads %0d, but its search tree gives %0d to %0d", pair_text, candidates,
                     expected.candidates_low, expected.candidates_high));
    if (cycles != expected.cycles || candidates != expected.candidates)
      fail($sformatf("%s: SEARCH_CYCLES %0d and SEARCH_CANDIDATES %0d, but the cycle model gives %0d and %0d", pair_text,
                     cycles, candidates, expected.cycles, expected.candidates));
    searches_exact++;
  endfunction

  // ---------------------------------------------------------------------------
  // Shared state of the link models

  int          collector_queue [$];
  int          collector_record;
  int          collector_gap;
  bit          collector_offering;
  bit          collector_started;
  int          collector_force;
  bit          expect_no_start;
  string       no_start_reason;
  int          started_pairs [$];
  int          register_config_id;
  bit          apb_check_pending;
  bit          apb_followup_busy;
  logic [31:0] fuse_words [$];
  bit          fuse_hold;
  bit          fuse_hold_inject;
  bit          fuse_hold_followup;
  int          fuse_stall;
  int          fuse_ready_percent;
  int          fuse_long_stall_per_mille;
  int          fuse_long_stall_low;
  int          fuse_long_stall_high;
  int          fuse_first_word_stall_percent;
  bit          hold_after_status;
  int          counter_requests;
  bit          check_before_status;
  bit          fuse_hold_before_status;
  bit          status_examined;
  int          status_checks_requested;
  bit          status_offered;
  longint      status_offer_cycle;
  longint      last_record_cycle [int];
  int          last_pair_index;
  longint      last_search_window;
  longint      last_status_ps;
  bit          search_known;
  int          status_checks_done;
  int          searches_judged [3];
  int          searches_exact;
  int          searches_unjudged;
  bit          ring_clean;
  bit          ring_clean_before [int];
  longint      status_gap_ps;
  longint      reset_change_ps;
  int          latency_judged;
  logic [31:0] known_cycles;
  logic [31:0] known_candidates;
  int          pairs_reported_total;
  int          pairs_since_core_reset;
  int          unrepairable_since_core_reset;
  logic [31:0] last_status;
  int          lanes;
  longint      clock_cycle;
  longint      progress_cycle;
  longint      start_cycle;
  longint      beats_measured;
  longint      beat_cycles_measured;
  longint      pair_first_cycle;
  bit          pair_gapless;
  longint      search_cycles_sum;
  longint      search_candidates_sum;
  int          searches_measured;
  int          parity_words;
  int          parity_last_reads;
  int          alternative_pair [int];
  bit          fuse_take_armed;
  longint      fuse_take_cycle;
  bit          config_absent;
  bit          apb_followup_off;
  bit          core_followup_off;
  longint      core_pin_fall_ps;

  // ---------------------------------------------------------------------------
  // Reset pins as seen by each clock

  int     core_fall_edges;
  int     core_rise_edges;
  bit     core_blocked;
  bit     core_judging;
  int     core_generation;
  int     apb_fall_edges;
  int     apb_rise_edges;
  bit     apb_blocked;
  bit     apb_judging;
  int     apb_generation;
  bit     in_pair;

  always @(negedge rst_n) begin
    core_fall_edges = 0;
    core_generation++;
    in_pair = 0;
    ring_clean = 0;
    reset_change_ps = now_ps();
    core_pin_fall_ps = now_ps();
  end

  always @(posedge rst_n) begin
    core_rise_edges = 0;
    reset_change_ps = now_ps();
  end

  always @(negedge presetn) begin
    reset_change_ps = now_ps();
    apb_fall_edges = 0;
    apb_generation++;
    register_config_id = -1;
    apb_check_pending = 1;
  end

  always @(posedge presetn) begin
    apb_rise_edges = 0;
    reset_change_ps = now_ps();
  end

  // The pairs that had no status word are lost, and the collector sends them again from their first record
  function automatic void core_reset_entered();
    int lost [$];
    if (collector_queue.size() > 0 && collector_started)
      void'(collector_queue.pop_front());
    lost = started_pairs;
    started_pairs.delete();
    collector_queue = {lost, collector_queue};
    collector_record   = 0;
    collector_started  = 0;
    collector_gap      = 0;
    collector_offering = 0;
    in_pair = 0;
    fuse_words.delete();
    pairs_since_core_reset        = 0;
    unrepairable_since_core_reset = 0;
    last_status = '0;
    search_known    = 0;
    status_offered  = 0;
    status_examined = 0;
    if (!presetn) begin
      expect_no_start = 1;
      no_start_reason = "both resets were asserted and CONFIG has not been written since";
    end
  endfunction

  // In test_mode the pins reach the logic without the synchronizers, so the outputs are low
  // from the first edge on and are seen low at the second
  function automatic int reset_entry_edge();
    return test_mode ? 2 : 4;
  endfunction

  function automatic int reset_exit_edges();
    return test_mode ? 0 : 2;
  endfunction

  function automatic string reset_edge_text(logic pin, int fall_edges, int rise_edges);
    if (!pin)
      return $sformatf("edge %0d after the pin fell", fall_edges);
    return $sformatf("edge %0d after the pin rose", rise_edges);
  endfunction

  // ---------------------------------------------------------------------------
  // Core clock: checks, collector and fuse programmer

  logic        previous_fuse_valid;
  logic        previous_fuse_ready;
  logic [31:0] previous_fuse_data;
  bit          previous_judged;
  int          previous_generation;
  bit          previous_stall_decided;

  always @(posedge clk) begin : core_edge
    int          pair_index;
    record_t     entry;
    logic [31:0] word;
    bit          ready;

    clock_cycle++;
    if (!rst_n)
      core_fall_edges++;
    else
      core_rise_edges++;
    core_blocked = (!rst_n && core_fall_edges >= reset_entry_edge()) || (rst_n && core_judging && core_rise_edges <= reset_exit_edges());
    if (!rst_n && core_fall_edges == reset_entry_edge()) begin
      core_judging = 1;
      core_reset_entered();
    end

    // No transfer while the core is in reset
    if (core_judging && core_blocked) begin
      if (fail_ready)
        fail($sformatf("fail_ready is 1 while the core is in reset (%s)", reset_edge_text(rst_n, core_fall_edges, core_rise_edges)));
      if (fuse_valid)
        fail($sformatf("fuse_valid is 1 while the core is in reset (%s)", reset_edge_text(rst_n, core_fall_edges, core_rise_edges)));
    end

    // Fuse words hold while they wait
    if (core_judging && !core_blocked && previous_judged && previous_fuse_valid && !previous_fuse_ready
        && previous_generation == core_generation) begin
      if (!fuse_valid)
        fail($sformatf("fuse_valid fell without a transfer, word %08h", previous_fuse_data));
      else if (fuse_data != previous_fuse_data)
        fail($sformatf("fuse_data changed from %08h to %08h while it waited", previous_fuse_data, fuse_data));
    end
    previous_fuse_valid = fuse_valid;
    previous_fuse_ready = fuse_ready;
    previous_fuse_data  = fuse_data;
    previous_judged     = core_judging && !core_blocked;
    previous_generation = core_generation;

    // The link never stalls inside a pair
    if (core_judging && rst_n && in_pair && !fail_ready)
      fail($sformatf("fail_ready is 0 inside pair %04h after its first record was taken", fail_pair));

    // Outside a pair the core takes nothing while STATUS has shown it without a valid configuration
    if (core_judging && !core_blocked && config_absent && !in_pair && fail_ready)
      fail("fail_ready is 1 outside a pair after STATUS read LOADED with CONFIGURED clear, and CONFIG has not been written since");

    // Fail record taken
    if (core_judging && !core_blocked && fail_valid && fail_ready) begin
      progress_cycle = clock_cycle;
      if (collector_queue.size() == 0 || !collector_offering) begin
        fail("a record was taken while none was offered");
      end else begin
        pair_index = collector_queue[0];
        entry = records[pairs[pair_index].first_record + collector_record];
        if (collector_record == 0) begin
          if (expect_no_start)
            fail($sformatf("the first record of pair %04h was taken although %s", pairs[pair_index].name, no_start_reason));
          started_pairs.push_back(pair_index);
          if (trace)
            $display("pair %04h (number %0d) starts at %s, configuration %0d", pairs[pair_index].name, pair_index, now_text(),
                     pairs[pair_index].config_id);
          collector_started = 1;
          pair_first_cycle = clock_cycle;
          pair_gapless = 1;
        end
        collector_offering = 0;
        if (entry.last) begin
          last_record_cycle[pair_index] = clock_cycle;
          if (pair_gapless) begin
            beats_measured += pairs[pair_index].records;
            beat_cycles_measured += clock_cycle - pair_first_cycle + 1;
          end
          void'(collector_queue.pop_front());
          collector_record  = 0;
          collector_started = 0;
          collector_gap     = -1;
          in_pair = 0;
        end else begin
          collector_record++;
          collector_gap = int'(records[pairs[pair_index].first_record + collector_record].gap);
          if (collector_gap != 0)
            pair_gapless = 0;
          in_pair = 1;
        end
      end
    end

    // First edge at which a status word is offered
    if (core_judging && !core_blocked && fuse_valid && is_status(fuse_data) && !status_offered) begin
      status_offered = 1;
      status_offer_cycle = clock_cycle;
    end

    // Fuse word taken
    if (core_judging && !core_blocked && fuse_valid && fuse_ready) begin
      progress_cycle = clock_cycle;
      word = fuse_data;
      if (word[31:30] == 2'b11)
        fail($sformatf("fuse word %08h has kind 11", word));
      parity_words++;
      if (!(^word))
        fail($sformatf("fuse word %s has even parity; every fuse word has odd parity", word_text(word)));
      fuse_words.push_back(word);
      if (started_pairs.size() == 0) begin
        fail($sformatf("fuse word %s arrived while no pair was in progress", word_text(word)));
        fuse_words.delete();
      end else if (is_status(word)) begin
        pair_index = started_pairs.pop_front();
        if (trace)
          $display("pair %04h (number %0d) reported at %s: %s", pairs[pair_index].name, pair_index, now_text(), word_text(word));
        judge_pair(pair_index, fuse_words);
        fuse_words.delete();
        ring_clean_before[pair_index] = ring_clean;
        if (expected_search.exists(pair_index))
          ring_clean = status_code(word) == CODE_REPAIRED || status_code(word) == CODE_NO_COVER;
        last_pair_index = pair_index;
        last_search_window = status_offered && last_record_cycle.exists(pair_index)
                           ? status_offer_cycle - last_record_cycle[pair_index] : -1;
        status_gap_ps   = now_ps() - last_status_ps;
        last_status_ps  = now_ps();
        status_offered  = 0;
        status_examined = 0;
        search_known    = 0;
        pairs_reported_total++;
        pairs_since_core_reset++;
        if (code_unrepairable(status_code(word)))
          unrepairable_since_core_reset++;
        last_status = word;
        if (hold_after_status) begin
          fuse_hold = 1;
          counter_requests++;
        end
      end
    end

    // Next record offered
    if (!collector_offering && collector_queue.size() > 0) begin
      pair_index = collector_queue[0];
      if (collector_record > 0 || collector_force == pair_index || pairs[pair_index].config_id == register_config_id) begin
        if (collector_gap < 0)
          collector_gap = int'(records[pairs[pair_index].first_record].gap);
        if (collector_gap > 0)
          collector_gap--;
        else
          collector_offering = 1;
      end
    end
    if (collector_offering) begin
      entry = records[pairs[collector_queue[0]].first_record + collector_record];
      fail_row  <= entry.row;
      fail_mask <= entry.mask;
      fail_last <= entry.last;
      fail_pair <= entry.name;
    end
    fail_valid <= collector_offering;

    // A status word waits until the counters have been read before it is taken
    if (check_before_status && rst_n && core_judging && !core_blocked && fuse_valid && !fuse_ready && is_status(fuse_data)
        && !status_examined && !fuse_hold_before_status && !fuse_hold && !fuse_hold_followup && !apb_followup_busy) begin
      fuse_hold_before_status = 1;
      status_checks_requested++;
    end

    // Fuse programmer back-pressure
    if (fuse_first_word_stall_percent > 0 && fuse_valid && fuse_words.size() == 0 && fuse_stall == 0
        && !previous_stall_decided && random_range(0, 99) < fuse_first_word_stall_percent)
      fuse_stall = random_range(fuse_long_stall_low, fuse_long_stall_high);
    previous_stall_decided = fuse_valid && fuse_words.size() == 0;
    if (fuse_stall == 0 && fuse_long_stall_per_mille > 0 && random_range(0, 999) < fuse_long_stall_per_mille)
      fuse_stall = random_range(fuse_long_stall_low, fuse_long_stall_high);
    if (fuse_hold || fuse_hold_inject || fuse_hold_followup || fuse_hold_before_status) begin
      ready = 0;
    end else if (fuse_stall > 0) begin
      fuse_stall--;
      ready = 0;
    end else begin
      ready = random_range(0, 99) < fuse_ready_percent;
    end

    // Before a status word, ready rises only for a word that has been seen waiting
    if (check_before_status && !(fuse_valid && !fuse_ready && core_judging && !core_blocked))
      ready = 0;
    if (check_before_status && is_status(fuse_data) && !status_examined)
      ready = 0;

    // A directed test takes the waiting word at one chosen edge
    if (fuse_take_armed)
      ready = clock_cycle + 1 == fuse_take_cycle;
    fuse_ready <= ready;

    // Watchdog and cap
    if (clock_cycle - progress_cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: no fail record, fuse word or APB access for %0d cycles", WATCHDOG_CYCLES));
      finish_run();
    end
    if (clock_cycle > cycle_cap) begin
      fail($sformatf("the run passed its cap of %0d cycles", cycle_cap));
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // APB clock: no completion while the register block is in reset

  always @(posedge pclk) begin
    if (!presetn)
      apb_fall_edges++;
    else
      apb_rise_edges++;
    apb_blocked = (!presetn && apb_fall_edges >= reset_entry_edge()) || (presetn && apb_judging && apb_rise_edges <= reset_exit_edges());
    if (!presetn && apb_fall_edges == reset_entry_edge())
      apb_judging = 1;
    if (apb_judging && apb_blocked && apb_pready)
      fail($sformatf("apb_pready is 1 while the register block is in reset (%s)", reset_edge_text(presetn, apb_fall_edges, apb_rise_edges)));
  end

  // Handshake outputs change only at an edge of their own clock. In test_mode a reset pin may
  // reach them directly, so the check rests there.
  always @(fail_ready or fuse_valid)
    if (core_judging && !test_mode && (now_ps() - clk_first_rise_ps) % (2 * clk_half_ps) != 0)
      fail($sformatf("fail_ready or fuse_valid changed between clk edges (now %b and %b)", fail_ready, fuse_valid));

  always @(apb_pready)
    if (apb_judging && !test_mode && (now_ps() - pclk_first_rise_ps) % PCLK_PERIOD_PS != 0)
      fail($sformatf("apb_pready changed to %b between pclk edges", apb_pready));

  // ---------------------------------------------------------------------------
  // APB requester

  bit     apb_lock;
  longint apb_sample_ps;
  bit     apb_trace;
  bit     trace;
  longint apb_last_end_ps;

  function automatic bit apb_settled();
    return presetn && apb_rise_edges >= 3;
  endfunction

  // With immediate set the caller is at a pclk edge, and the setup phase starts at once. The
  // requester's signals change 1 ns after a pclk edge, so that no flop sees them change at its
  // own edge (a task's nonblocking assignment is a blocking one in Verilator).
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data, output bit error, output bit done, input bit immediate = 0);
    int     generation;
    int     waits;
    bit     settled;
    longint edge_ps;
    read_data = '0;
    error = 0;
    done = 0;
    generation = apb_generation;

    // No setup phase while the register block may still be in reset
    forever begin
      while (apb_lock)
        @(posedge pclk);
      if (immediate) begin
        edge_ps = now_ps();
        break;
      end
      if (apb_last_end_ps >= 0 && now_ps() - apb_last_end_ps <= 500 && apb_settled()) begin
        edge_ps = apb_last_end_ps;
        break;
      end
      @(posedge pclk);
      if (!apb_lock && apb_settled()) begin
        edge_ps = now_ps();
        break;
      end
    end
    // An access asked for before an APB reset is dropped with the requester's state
    if (generation != apb_generation && !immediate)
      return;
    apb_lock = 1;
    generation = apb_generation;
    settled = apb_settled();
    if (!presetn) begin
      apb_lock = 0;
      return;
    end
    #(real'(edge_ps + 1000 - now_ps()) / 1000.0);
    if (apb_trace)
      $display("apb %s %03h at %s, presetn %b, edges since rise %0d", write ? string'("write") : string'("read"), address, now_text(), presetn, apb_rise_edges);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = write_data;
    @(posedge pclk);
    apb_sample_ps = now_ps();
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_generation != generation || !presetn)
        break;
      if (apb_pready) begin
        read_data = apb_prdata;
        error     = apb_pslverr;
        done      = 1;
        break;
      end
      waits++;
      if (waits > 64) begin
        fail($sformatf("APB access to %03h did not complete in 64 cycles", address));
        break;
      end
    end
    apb_last_end_ps = now_ps();
    #0.5;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_lock = 0;
    if (done) begin
      progress_cycle = clock_cycle;
      // The block may leave reset at the third edge and miss the first setup phase, so that access may wait one cycle
      if (apb_generation == generation && (settled ? waits > 0 : immediate && waits > 1))
        fail($sformatf("APB access to %03h took %0d wait cycles; every access completes in its first access cycle", address, waits));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error, output bit done,
                          input bit immediate = 0);
    apb_access(1'b0, address, '0, data, error, done, immediate);

    // LAST holds a status word as sent, or 0 after a core reset
    if (done && !error && address[11:2] == REG_LAST[11:2] && data != 0) begin
      parity_last_reads++;
      if (!(^data))
        fail($sformatf("LAST reads %s, which has even parity; a status word has odd parity", word_text(data)));
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error, output bit done);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused, error, done);
    if (done && !error && address[11:2] == REG_CONFIG[11:2])
      config_absent = 0;
  endtask

  // A read that must succeed with a given value under a mask
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    bit          error;
    bit          done;
    apb_read(address, data, error, done);
    if (!done)
      return;
    if (error)
      fail($sformatf("read of %s (%03h) completed with apb_pslverr", what, address));
    else if ((data & mask) != (expected & mask))
      fail($sformatf("%s (%03h) reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
  endtask

  // Reads until the value appears, without error, within a time. An APB reset ends the wait.
  task automatic poll_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                           input int timeout_ns, input string what, output bit found);
    logic [31:0] data;
    bit          error;
    bit          done;
    longint      deadline;
    int          generation;
    deadline = now_ps() + longint'(timeout_ns) * 1000;
    generation = apb_generation;
    found = 0;
    data = '0;
    error = 0;
    while (now_ps() < deadline) begin
      apb_read(address, data, error, done);
      if (generation != apb_generation)
        return;
      if (done && !error && (data & mask) == (expected & mask)) begin
        found = 1;
        return;
      end
    end
    fail($sformatf("%s (%03h) did not read %08h under mask %08h within %0d ns; last read %08h%s",
                   what, address, expected, mask, timeout_ns, data, text_if(error, " with apb_pslverr")));
  endtask

  // ---------------------------------------------------------------------------
  // Configuration server: before each pair that needs another configuration

  bit configuring;

  task automatic load_config();
    bit          error;
    bit          done;
    bit          found;
    int          generation;
    int          config_id;
    longint      written_ps;
    forever begin
      while (!presetn || apb_followup_busy)
        @(posedge pclk);
      generation = apb_generation;

      // After an APB reset the core must hold the reset values and take no new pair
      if (apb_check_pending) begin
        poll_read(REG_STATUS, 32'h2, 32'h3, 3000, "STATUS after an APB reset", found);
        if (generation != apb_generation)
          continue;
        if (found)
          config_absent = 1;
        if (collector_queue.size() > 0 && !collector_started) begin
          collector_force = collector_queue[0];
          no_start_reason = "the APB reset cleared CONFIGURED and CONFIG has not been written since";
          expect_no_start = 1;
          repeat (random_range(300, 1000))
            @(posedge clk);
        end
        apb_check_pending = 0;
      end

      // A core reset may have put another pair at the head meanwhile
      if (collector_queue.size() == 0 || collector_started || collector_record != 0)
        return;
      config_id = pairs[collector_queue[0]].config_id;
      if (config_id == register_config_id)
        return;

      // LIMIT goes first, so that no pair can start with the new CONFIG and the old LIMIT
      configuring = 1;
      register_config_id = -1;
      apb_write(REG_LIMIT, {8'h0, configs[config_id].limit}, error, done);
      if (done && error)
        fail("a LIMIT write completed with apb_pslverr");
      if (generation != apb_generation) begin
        configuring = 0;
        continue;
      end
      apb_write(REG_CONFIG, {24'h0, configs[config_id].spare_columns, configs[config_id].spare_rows}, error, done);
      if (done && error)
        fail("a legal CONFIG write completed with apb_pslverr");
      expect_no_start = 0;
      if (generation != apb_generation) begin
        configuring = 0;
        continue;
      end
      written_ps = now_ps();
      poll_read(REG_STATUS, 32'h3, 32'h3, 4000, "STATUS.LOADED after a configuration", found);
      if (trace && found)
        $display("STATUS.LOADED read %0d ns after the CONFIG write", (now_ps() - written_ps) / 1000);
      configuring = 0;
      if (generation != apb_generation)
        continue;
      register_config_id = config_id;
      if (trace)
        $display("configuration %0d (SR %0d, SC %0d, LIMIT %0d) loaded at %s", config_id, configs[config_id].spare_rows,
                 configs[config_id].spare_columns, configs[config_id].limit, now_text());
      collector_force = -1;
    end
  endtask

  task automatic config_server();
    forever begin
      @(posedge clk);
      if (collector_queue.size() > 0 && !collector_started && collector_record == 0
          && pairs[collector_queue[0]].config_id != register_config_id)
        load_config();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core counters: read back after status words while the fuse link is held

  task automatic check_counters(input bit record_search);
    logic [31:0] expected_pairs;
    logic [31:0] expected_last;
    logic [31:0] data;
    logic [31:0] cycles;
    logic [31:0] candidates;
    bit          error;
    bit          done;
    bit          found;
    int          core_at_start;
    int          apb_at_start;
    int          pair_index;
    longint      window;
    longint      deadline;
    longint      status_ps;
    bit          timed;
    int          edges;

    status_ps = last_status_ps;
    timed = status_gap_ps >= STATUS_QUIET_PS && status_ps - reset_change_ps >= STATUS_QUIET_PS && rst_n && presetn;
    repeat (3)
      @(posedge clk);
    core_at_start = core_generation;
    apb_at_start  = apb_generation;
    expected_pairs = {16'(unrepairable_since_core_reset), 16'(pairs_since_core_reset)};
    expected_last  = last_status;
    pair_index     = last_pair_index;
    window         = last_search_window;

    // A core reset pin that fell before the capture above makes these counts stale
    if (!rst_n)
      return;
    deadline = now_ps() + 3000 * 1000;
    found = 0;
    while (now_ps() < deadline && !found) begin
      apb_read(REG_PAIRS, data, error, done);
      if (core_generation != core_at_start || apb_generation != apb_at_start || !rst_n)
        return;
      found = done && !error && data == expected_pairs;

      // The copies take a status word's counters by the fifth pclk edge after the transfer,
      // and a read sampled at an edge shows what the copies held before it
      if (timed && done && !error && !found) begin
        edges = pclk_edges_between(status_ps, apb_sample_ps);
        if (edges >= 6) begin
          fail($sformatf("PAIRS still reads %08h, not %08h, in a read sampled at the %0dth pclk edge after the status word was taken",
                         data, expected_pairs, edges));
          timed = 0;
        end
      end
    end
    if (timed && found)
      latency_judged++;
    if (trace && found)
      $display("PAIRS read %08h %0d ns after the status word was taken", data, (now_ps() - last_status_ps) / 1000);
    if (!found) begin
      fail($sformatf("PAIRS reads %08h%s, expected %08h", data, text_if(error, " with apb_pslverr"), expected_pairs));
      return;
    end
    apb_read(REG_LAST, data, error, done);
    if (core_generation != core_at_start || !rst_n)
      return;
    if (done && (error || data != expected_last))
      fail($sformatf("LAST reads %08h%s, expected %08h", data, text_if(error, " with apb_pslverr"), expected_last));
    apb_read(REG_SEARCH_CYCLES, cycles, error, done);
    if (done && error && core_generation == core_at_start)
      fail("a read of SEARCH_CYCLES completed with apb_pslverr");
    apb_read(REG_SEARCH_CANDIDATES, candidates, error, done);
    if (done && error && core_generation == core_at_start)
      fail("a read of SEARCH_CANDIDATES completed with apb_pslverr");
    apb_read(REG_PAIRS, data, error, done);
    if (core_generation != core_at_start || apb_generation != apb_at_start || !rst_n)
      return;
    if (done && data != expected_pairs)
      fail($sformatf("PAIRS changed from %08h to %08h while no status word was sent", expected_pairs, data));
    if (done && !error && data == expected_pairs && pairs_since_core_reset > 0) begin
      if (trace)
        $display("pair %04h: SEARCH_CYCLES %0d, SEARCH_CANDIDATES %0d, %0d cycles from its last record to its status word",
                 expected_last[15:0], cycles, candidates, window);
      judge_search(pair_index, expected_last, cycles, candidates, window);
      known_cycles     = cycles;
      known_candidates = candidates;
      search_known     = 1;
    end
    if (lanes > 0 && longint'(candidates) > longint'(cycles) * lanes)
      fail($sformatf("SEARCH_CANDIDATES %0d is more than SEARCH_CYCLES %0d times %0d lanes", candidates, cycles, lanes));
    if (record_search && cycles >= 2000) begin
      search_cycles_sum     += cycles;
      search_candidates_sum += candidates;
      searches_measured++;
      $display("search of pair %04h: %0d cycles, %0d candidates", expected_last[15:0], cycles, candidates);
    end
  endtask

  // Before a status word is taken, every core register still belongs to the pair reported before it
  task automatic read_before_status(input logic [11:0] address, input logic [31:0] expected, input bit known, input string what,
                                   input int core_at_start, input int apb_at_start, output bit stop);
    logic [31:0] data;
    logic [31:0] status;
    bit          error;
    bit          done;
    bit          status_error;
    apb_read(address, data, error, done);
    stop = core_generation != core_at_start || apb_generation != apb_at_start || !rst_n || !presetn;
    if (stop || !done || !known)
      return;

    // Reads fail while CORE_RESET is set, until the core's counters arrive after a reset
    if (error) begin
      apb_read(REG_STATUS, status, status_error, done);
      stop = core_generation != core_at_start || apb_generation != apb_at_start || !rst_n || !presetn;
      if (!stop && done && !status_error && !status[2])
        fail($sformatf("a read of %s (%03h) completed with apb_pslverr while STATUS.CORE_RESET is clear", what, address));
      return;
    end
    if (data != expected)
      fail($sformatf("%s (%03h) reads %08h while the status word %s waits, but it must still read %08h until that word is taken",
                     what, address, data, word_text(fuse_data), expected));
  endtask

  task automatic check_counters_before_status();
    logic [31:0] expected_pairs;
    logic [31:0] expected_last;
    logic [31:0] cycles;
    logic [31:0] candidates;
    bit          known;
    bit          stop;
    int          core_at_start;
    int          apb_at_start;

    core_at_start  = core_generation;
    apb_at_start   = apb_generation;
    expected_pairs = {16'(unrepairable_since_core_reset), 16'(pairs_since_core_reset)};
    expected_last  = last_status;
    known          = search_known;
    cycles         = known_cycles;
    candidates     = known_candidates;
    if (!rst_n)
      return;
    read_before_status(REG_PAIRS, expected_pairs, 1'b1, "PAIRS", core_at_start, apb_at_start, stop);
    if (!stop)
      read_before_status(REG_LAST, expected_last, 1'b1, "LAST", core_at_start, apb_at_start, stop);
    if (!stop)
      read_before_status(REG_SEARCH_CYCLES, cycles, known, "SEARCH_CYCLES", core_at_start, apb_at_start, stop);
    if (!stop)
      read_before_status(REG_SEARCH_CANDIDATES, candidates, known, "SEARCH_CANDIDATES", core_at_start, apb_at_start, stop);
    if (stop)
      return;

    // Again later, in case the crossing is slow
    #(real'(random_range(50, 400)));
    read_before_status(REG_PAIRS, expected_pairs, 1'b1, "PAIRS", core_at_start, apb_at_start, stop);
    if (!stop)
      read_before_status(REG_LAST, expected_last, 1'b1, "LAST", core_at_start, apb_at_start, stop);
    if (!stop)
      read_before_status(REG_SEARCH_CYCLES, cycles, known, "SEARCH_CYCLES", core_at_start, apb_at_start, stop);
    if (!stop && core_generation == core_at_start) begin
      status_examined = 1;
      status_checks_done++;
    end
  endtask

  task automatic status_check_server();
    int served;
    served = 0;
    forever begin
      @(posedge clk);
      if (status_checks_requested != served) begin
        served = status_checks_requested;
        check_counters_before_status();
        fuse_hold_before_status = 0;
      end
    end
  endtask

  task automatic counter_checker(input bit record_search);
    int served;
    served = 0;
    forever begin
      @(posedge clk);
      if (counter_requests != served) begin
        served = counter_requests;
        check_counters(record_search);
        fuse_hold = 0;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Both edges of the pulse are kept clear of every clock edge
  function automatic longint pulse_start(longint time_ps, longint length_ps);
    longint start_ps;
    start_ps = time_ps;
    while (near_any_edge(start_ps) || near_any_edge(start_ps + length_ps))
      start_ps += 13;
    return start_ps;
  endfunction

  task automatic pulse_reset(input bit core, input bit apb, input longint length_ps);
    longint start_ps;
    start_ps = pulse_start(now_ps(), length_ps);
    #(real'(start_ps - now_ps()) / 1000.0);
    if (core)
      rst_n = 1'b0;
    if (apb)
      presetn = 1'b0;
    #(real'(length_ps) / 1000.0);
    if (core)
      rst_n = 1'b1;
    if (apb)
      presetn = 1'b1;
  endtask

  // After an APB reset: an access in its first cycle, reset values, and the core's counters again
  task automatic apb_followup();
    logic [31:0] data;
    logic [31:0] expected_pairs;
    bit          error;
    bit          done;
    bit          found;
    int          generation;
    forever begin
      @(posedge presetn);
      if (apb_followup_off)
        continue;
      apb_followup_busy = 1;
      generation = apb_generation;

      // The block leaves reset two edges after the pin rises, so a setup phase driven at the
      // second edge is sampled in its first cycle out of reset
      repeat (2)
        @(posedge pclk);
      while (apb_lock)
        @(posedge pclk);
      apb_read(REG_ID, data, error, done, 1'b1);
      if (generation != apb_generation) begin
        apb_followup_busy = 0;
        continue;
      end
      if (!done || error || data != ID_VALUE)
        fail($sformatf("ID read in the first cycle after an APB reset gives %08h%s", data, text_if(error, " with apb_pslverr")));
      expect_read(REG_CONFIG, 32'h0, 32'hFF, "CONFIG after an APB reset");
      expect_read(REG_LIMIT, 32'h0, 32'hFF_FFFF, "LIMIT after an APB reset");
      expect_read(REG_STATUS, 32'h0, 32'h1, "STATUS.CONFIGURED after an APB reset");
      if (rst_n && core_rise_edges > 100) begin
        fuse_hold_followup = 1;
        repeat (3)
          @(posedge clk);
        expected_pairs = {16'(unrepairable_since_core_reset), 16'(pairs_since_core_reset)};
        poll_read(REG_PAIRS, expected_pairs, 32'hFFFF_FFFF, 2000, "PAIRS after an APB reset", found);
        if (found && rst_n)
          expect_read(REG_LAST, last_status, 32'hFFFF_FFFF, "LAST after an APB reset");
        if (found && rst_n && search_known) begin
          expect_read(REG_SEARCH_CYCLES, known_cycles, 32'hFFFF_FFFF, "SEARCH_CYCLES after an APB reset");
          expect_read(REG_SEARCH_CANDIDATES, known_candidates, 32'hFFFF_FFFF, "SEARCH_CANDIDATES after an APB reset");
        end
        fuse_hold_followup = 0;
      end
      apb_followup_busy = 0;
    end
  endtask

  // After a core reset: PAIRS restarts from 0, read from the first APB cycle on
  task automatic core_followup();
    logic [31:0] data;
    bit          error;
    bit          done;
    forever begin
      @(posedge rst_n);
      #0.1;
      if (!apb_settled() || core_followup_off)
        continue;
      apb_read(REG_PAIRS, data, error, done);
      if (done && data[15:0] > 16'(pairs_since_core_reset))
        fail($sformatf("PAIRS reads %08h just after a core reset, before that many status words", data));
      if (done && error && data != 0)
        fail($sformatf("PAIRS read with apb_pslverr gives %08h, not 0", data));
    end
  endtask

  function automatic int pending_pairs();
    return started_pairs.size();
  endfunction

  // Resets at random points of the traffic, each exactly the minimum length
  bit traffic_done;
  bit injector_done;

  task automatic inject_resets(input bit core, input bit apb, input int count);
    int     flavor;
    int     status_seen;
    longint deadline;
    for (int n = 0; n < count && !traffic_done; n++) begin
      for (int wait_count = random_range(1000, 6000); wait_count > 0 && !traffic_done; wait_count--)
        @(posedge clk);
      if (traffic_done)
        break;
      flavor = random_range(0, 4);
      deadline = clock_cycle + 30000;
      case (flavor)
        // Every unit busy: a pair captured, earlier pairs in analysis and in the held writer
        1: begin
          if (core) begin
            fuse_hold_inject = 1;
            while (clock_cycle < deadline && !traffic_done && !(collector_started && pending_pairs() >= 3))
              @(posedge clk);
          end
        end
        // A record offered and waiting as the reset falls
        2: begin
          while (clock_cycle < deadline && !traffic_done && !(fail_valid && !fail_ready))
            @(posedge clk);
        end
        // During a configuration write
        3: begin
          while (clock_cycle < deadline && !traffic_done && !configuring)
            @(posedge clk);
          #(real'(random_range(0, 60000)) / 1000.0);
        end
        // While the counters cross to pclk after a status word
        4: begin
          status_seen = pairs_reported_total;
          while (clock_cycle < deadline && !traffic_done && pairs_reported_total == status_seen)
            @(posedge clk);
          #(real'(random_range(0, 80000)) / 1000.0);
        end
        default: ;
      endcase
      $display("reset %0d (%s%s, flavor %0d) at %s, %0d pairs in progress", n, text_if(core, "core"), text_if(apb, " apb"),
               flavor, now_text(), pending_pairs());
      #(real'(random_range(0, 999)) / 1000.0);
      pulse_reset(core, apb, RESET_MINIMUM_PS);
      repeat (random_range(0, 3000))
        @(posedge clk);
      fuse_hold_inject = 0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequences

  task automatic wait_cycles(int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic power_up();
    #(real'(random_range(60000, 90000)) / 1000.0);
    while (near_any_edge(now_ps()))
      #0.013;
    rst_n   = 1'b1;
    presetn = 1'b1;
    start_cycle = clock_cycle;
    progress_cycle = clock_cycle;
  endtask

  task automatic wait_idle(input string what);
    while (collector_queue.size() > 0 || started_pairs.size() > 0 || fuse_hold)
      @(posedge clk);
  endtask

  task automatic send_case_pairs();
    for (int i = 0; i < case_pairs; i++)
      collector_queue.push_back(i);
  endtask

  task automatic read_params();
    logic [31:0] data;
    bit          error;
    bit          done;
    wait_cycles(200);
    while (apb_followup_busy)
      @(posedge pclk);
    apb_read(REG_PARAMS, data, error, done);
    if (!done || error || data[7:0] == 0)
      fail($sformatf("PARAMS reads %08h%s; LANES must be nonzero", data, text_if(error, " with apb_pslverr")));
    lanes = int'(data[7:0]);
    if (done && !error && data[15:8] != 8'(REVISION))
      fail($sformatf("PARAMS reads %08h, revision %0d, but the design is revision %0d", data, data[15:8], REVISION));
    if (done && !error && data[7:0] != 8'(PLANNED_LANES))
      fail($sformatf("PARAMS reads %08h, LANES %0d, but the design has %0d lanes", data, data[7:0], PLANNED_LANES));
  endtask

  // Register map at the reset values, every CONFIG value, RO and unmapped accesses
  task automatic register_test();
    logic [31:0] data;
    logic [31:0] config_value;
    logic [31:0] limit_value;
    logic [31:0] status;
    bit          error;
    bit          done;
    bit          found;
    int          order [$];
    int          swap;
    int          other;
    bit          configured;
    logic [11:0] read_only [7];

    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    for (int low = 1; low < 4; low++)
      expect_read(REG_ID | 12'(low), ID_VALUE, 32'hFFFF_FFFF, "ID with paddr[1:0] set");
    expect_read(REG_CONFIG, 32'h0, 32'hFF, "CONFIG at reset");
    expect_read(REG_LIMIT, 32'h0, 32'hFF_FFFF, "LIMIT at reset");
    poll_read(REG_STATUS, 32'h2, 32'h7, 2000, "STATUS at reset (loaded, not configured)", found);
    expect_read(REG_PAIRS, 32'h0, 32'hFFFF_FFFF, "PAIRS at reset");
    expect_read(REG_LAST, 32'h0, 32'hFFFF_FFFF, "LAST at reset");

    // Every CONFIG value in a random order; an illegal one changes nothing
    for (int value = 0; value < 256; value++)
      order.push_back(value);
    for (int i = 255; i > 0; i--) begin
      other = random_range(0, i);
      swap = order[i];
      order[i] = order[other];
      order[other] = swap;
    end
    config_value = 32'h0;
    configured = 0;
    foreach (order[i]) begin
      apb_write(REG_CONFIG | 12'(random_range(0, 3)), 32'(order[i]), error, done);
      if (config_legal(order[i] % 16, order[i] / 16)) begin
        if (error)
          fail($sformatf("legal CONFIG %02h completed with apb_pslverr", order[i]));
        config_value = 32'(order[i]);
        configured = 1;
      end else if (!error)
        fail($sformatf("illegal CONFIG %02h (SR %0d, SC %0d) completed without apb_pslverr", order[i], order[i] % 16, order[i] / 16));
      expect_read(REG_CONFIG, config_value, 32'hFF, "CONFIG after a write");
      expect_read(REG_STATUS, {31'h0, configured}, 32'h1, "STATUS.CONFIGURED");
      if (random_range(0, 3) == 0)
        wait_cycles(random_range(1, 40));
    end
    poll_read(REG_STATUS, 32'h3, 32'h3, 2000, "STATUS.LOADED after the CONFIG sweep", found);

    // LIMIT
    for (int i = 0; i < 12; i++) begin
      limit_value = i == 0 ? 32'hFF_FFFF : {8'h0, 24'(random_next())};
      apb_write(REG_LIMIT, limit_value, error, done);
      if (error)
        fail("a LIMIT write completed with apb_pslverr");
      expect_read(REG_LIMIT, limit_value, 32'hFF_FFFF, "LIMIT after a write");
    end
    apb_write(REG_LIMIT, 32'h0, error, done);

    // Read-only registers
    read_only = '{REG_ID, REG_STATUS, REG_PAIRS, REG_LAST, REG_SEARCH_CYCLES, REG_SEARCH_CANDIDATES, REG_PARAMS};
    foreach (read_only[i]) begin
      apb_read(read_only[i], data, error, done);
      apb_write(read_only[i], ~data, error, done);
      if (!error)
        fail($sformatf("a write to read-only offset %03h completed without apb_pslverr", read_only[i]));
      if (read_only[i] == REG_STATUS)
        expect_read(REG_STATUS, data, 32'h1, "STATUS.CONFIGURED after a write to STATUS");
      else
        expect_read(read_only[i], data, 32'hFFFF_FFFF, "a read-only register after a write to it");
    end

    // Every unmapped offset
    for (int offset = 12'h024; offset < 4096; offset += 4) begin
      apb_read(12'(offset | random_range(0, 3)), data, error, done);
      if (!error || data != 0)
        fail($sformatf("read of unmapped offset %03h gives %08h%s", offset, data, text_if(!error, " without apb_pslverr")));
      apb_write(12'(offset), random_next(), error, done);
      if (!error)
        fail($sformatf("write to unmapped offset %03h completed without apb_pslverr", offset));
    end
    expect_read(REG_CONFIG, config_value, 32'hFF, "CONFIG after the unmapped accesses");
    expect_read(REG_LIMIT, 32'h0, 32'hFF_FFFF, "LIMIT after the unmapped accesses");
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the unmapped accesses");
    poll_read(REG_STATUS, 32'h3, 32'h3, 2000, "STATUS.LOADED after the register test", found);
  endtask

  // A long core reset: CORE_RESET, apb_pslverr on core registers, a write while the core is away
  task automatic core_reset_register_test();
    logic [11:0] core_registers [4];
    logic [31:0] data;
    bit          error;
    bit          done;
    bit          found;
    int          probe;
    longint      release_ps;

    wait_idle("before the long core reset");
    core_registers = '{REG_PAIRS, REG_LAST, REG_SEARCH_CYCLES, REG_SEARCH_CANDIDATES};
    fork
      pulse_reset(1'b1, 1'b0, 800000);
    join_none
    wait_cycles(2);
    poll_read(REG_STATUS, 32'h4, 32'h4, 500, "STATUS.CORE_RESET during a core reset", found);
    foreach (core_registers[i]) begin
      apb_read(core_registers[i], data, error, done);
      if (rst_n)
        break;
      if (!error || data != 0)
        fail($sformatf("core register %03h read during a core reset gives %08h%s", core_registers[i], data,
                       text_if(!error, " without apb_pslverr")));
    end
    apb_write(REG_CONFIG, {24'h0, configs[probe_config_columns].spare_columns, configs[probe_config_columns].spare_rows}, error, done);
    if (error)
      fail("a legal CONFIG write during a core reset completed with apb_pslverr");
    apb_write(REG_LIMIT, 32'h0, error, done);
    if (!rst_n)
      expect_read(REG_STATUS, 32'h5, 32'h5, "STATUS during a core reset");
    while (!rst_n)
      @(posedge pclk);
    poll_read(REG_STATUS, 32'h3, 32'h7, 2000, "STATUS after a core reset", found);
    expect_read(REG_PAIRS, 32'h0, 32'hFFFF_FFFF, "PAIRS after a core reset");
    expect_read(REG_LAST, 32'h0, 32'hFFFF_FFFF, "LAST after a core reset");
    register_config_id = probe_config_columns;
    probe = add_probe(probe_config_columns, 16'hC0DE);
    collector_queue.push_back(probe);
    wait_idle("the probe after the long core reset");
  endtask

  // Resets of the minimum length swept over a configuration transfer, each checked by a probe pair
  task automatic reset_sweep(input bit core, input bit apb, input int steps);
    bit     error;
    bit     done;
    int     config_id;
    int     probe;
    longint offset_ps;

    for (int step = 0; step < steps; step++) begin
      wait_idle("before a sweep step");
      while (configuring || apb_followup_busy)
        @(posedge clk);
      config_id = step % 2 == 0 ? probe_config_row : probe_config_columns;
      apb_write(REG_LIMIT, 32'h0, error, done);
      apb_write(REG_CONFIG, {24'h0, configs[config_id].spare_columns, configs[config_id].spare_rows}, error, done);
      if (error || !done)
        fail("a probe CONFIG write failed");
      offset_ps = longint'(step) * 130000 / steps + random_range(0, 4999);
      #(real'(offset_ps) / 1000.0);
      fork
        pulse_reset(core, apb, RESET_MINIMUM_PS);
      join_none

      // The probe is offered while the reset is still low
      if (core)
        @(negedge rst_n);
      else
        @(negedge presetn);
      if (!apb)
        register_config_id = config_id;
      probe = add_probe(config_id, 16'(16'hB000 + step));
      collector_queue.push_back(probe);
      if (core)
        @(posedge rst_n);
      else
        @(posedge presetn);
    end
    wait_idle("after the sweep");
  endtask

  // Both resets are held around the change of test_mode
  task automatic switch_test_mode(input bit value);
    wait_idle("before test_mode changes");
    while (configuring || apb_followup_busy)
      @(posedge clk);
    fork
      pulse_reset(1'b1, 1'b1, 2 * RESET_MINIMUM_PS);
    join_none
    @(negedge rst_n);
    #(real'(RESET_MINIMUM_PS) / 1000.0);
    test_mode = value;
    @(posedge rst_n);
  endtask

  // Scan test mode with scan_en low: the block works from the pins' resets alone
  task automatic test_mode_test();
    int probe;
    int waited;

    switch_test_mode(1'b1);
    probe = add_probe(probe_config_row, 16'hD001);
    collector_queue.push_back(probe);
    wait_idle("the first probe in test_mode");

    // A core reset, if possible while fail_ready is 1, and a probe offered while it is low
    waited = 0;
    while (!fail_ready && waited < 500) begin
      @(posedge clk);
      waited++;
    end
    fork
      pulse_reset(1'b1, 1'b0, RESET_MINIMUM_PS);
    join_none
    @(negedge rst_n);
    probe = add_probe(probe_config_row, 16'hD002);
    collector_queue.push_back(probe);
    @(posedge rst_n);
    wait_idle("the probe after a core reset in test_mode");

    switch_test_mode(1'b0);
    probe = add_probe(probe_config_columns, 16'hD003);
    collector_queue.push_back(probe);
    wait_idle("the probe after test_mode");
  endtask

  // ---------------------------------------------------------------------------
  // Directed reset tests

  function automatic int add_pair(int config_id, logic [15:0] name, logic [7:0] rows [$], logic [255:0] masks [$],
                                  logic [31:0] words [$]);
    record_t entry;
    pair_t   pair;
    pair = '0;
    pair.first_record = records.size();
    pair.records      = rows.size();
    pair.config_id    = config_id;
    pair.name         = name;
    pair.first_word   = expected_words.size();
    pair.words        = words.size();
    foreach (rows[i]) begin
      entry = '0;
      entry.row  = rows[i];
      entry.mask = masks[i];
      entry.last = i == rows.size() - 1;
      entry.name = name;
      records.push_back(entry);
    end
    foreach (words[i])
      expected_words.push_back(words[i]);
    pairs.push_back(pair);
    return pairs.size() - 1;
  endfunction

  function automatic logic [255:0] columns_mask(int columns [$]);
    logic [255:0] mask;
    mask = '0;
    foreach (columns[i])
      mask[columns[i]] = 1'b1;
    return mask;
  endfunction

  // Rows 10, 30, 50 and 70 with two column shorts: SR 4 and SC 3 repair rows 10 and 50 and columns 40
  // and 80, while SR 0 and SC 0 leave must-repair rows without spares (code 1)
  function automatic int add_spread_pair(int config_id, logic [15:0] name);
    logic [7:0]   rows [$];
    logic [255:0] masks [$];
    logic [31:0]  words [$];
    rows = '{8'd10, 8'd30, 8'd50, 8'd70};
    masks.push_back(columns_mask('{20, 21}));
    masks.push_back(columns_mask('{40}));
    masks.push_back(columns_mask('{60, 61, 62}));
    masks.push_back(columns_mask('{80}));
    if (configs[config_id].spare_rows == 0) begin
      words.push_back(status_word(CODE_MUST_REPAIR, 0, 0, name));
    end else begin
      words.push_back(repair_word(1'b0, 1'b0, 0, 10, name));
      words.push_back(repair_word(1'b0, 1'b0, 1, 50, name));
      words.push_back(repair_word(1'b1, 1'b0, 0, 40, name));
      words.push_back(repair_word(1'b1, 1'b0, 1, 80, name));
      words.push_back(status_word(CODE_REPAIRED, 2, 2, name));
    end
    return add_pair(config_id, name, rows, masks, words);
  endfunction

  // Rows 5, 9 and 13 need a search with SR 2 and SC 2, which a LIMIT of 3 stops before any verdict
  function automatic int add_search_pair(int config_id, logic [15:0] name);
    logic [7:0]   rows [$];
    logic [255:0] masks [$];
    logic [31:0]  words [$];
    rows = '{8'd5, 8'd9, 8'd13};
    masks.push_back(columns_mask('{9, 10}));
    masks.push_back(columns_mask('{10, 12}));
    masks.push_back(columns_mask('{9, 12}));
    if (configs[config_id].limit != 0) begin
      words.push_back(status_word(CODE_LIMIT_NOTHING, 0, 0, name));
    end else begin
      words.push_back(repair_word(1'b0, 1'b0, 0, 5, name));
      words.push_back(repair_word(1'b0, 1'b0, 1, 9, name));
      words.push_back(repair_word(1'b1, 1'b0, 0, 9, name));
      words.push_back(repair_word(1'b1, 1'b0, 1, 12, name));
      words.push_back(status_word(CODE_REPAIRED, 2, 2, name));
    end
    return add_pair(config_id, name, rows, masks, words);
  endfunction

  // Row 33 failing at column 77: one column spare when SC is 1 or more, else one row spare
  function automatic int add_single_pair(int config_id, logic [15:0] name);
    logic [7:0]   rows [$];
    logic [255:0] masks [$];
    logic [31:0]  words [$];
    rows = '{8'd33};
    masks.push_back(columns_mask('{77}));
    if (configs[config_id].spare_columns == 0) begin
      words.push_back(repair_word(1'b0, 1'b0, 0, 33, name));
      words.push_back(status_word(CODE_REPAIRED, 1, 0, name));
    end else begin
      words.push_back(repair_word(1'b1, 1'b0, 0, 77, name));
      words.push_back(status_word(CODE_REPAIRED, 0, 1, name));
    end
    return add_pair(config_id, name, rows, masks, words);
  endfunction

  // One record with SR 0 and SC 0: a zero mask gives code 0, a fail gives code 1, each a lone status word
  function automatic int add_lone_pair(int config_id, logic [15:0] name, bit failing);
    logic [7:0]   rows [$];
    logic [255:0] masks [$];
    logic [31:0]  words [$];
    rows = '{8'(name)};
    masks.push_back(failing ? columns_mask('{int'(name[11:4])}) : '0);
    words.push_back(status_word(failing ? CODE_MUST_REPAIR : CODE_REPAIRED, 0, 0, name));
    return add_pair(config_id, name, rows, masks, words);
  endfunction

  task automatic write_config(input int config_id);
    bit error;
    bit done;
    apb_write(REG_LIMIT, {8'h0, configs[config_id].limit}, error, done);
    if (!done || error)
      fail("a LIMIT write failed");
    apb_write(REG_CONFIG, {24'h0, configs[config_id].spare_columns, configs[config_id].spare_rows}, error, done);
    if (!done || error)
      fail("a legal CONFIG write failed");
  endtask

  // First pclk edge after a time that lies off every edge, and the clk edge number at or after a time
  function automatic longint pclk_edge_after(longint time_ps);
    if (time_ps < pclk_first_rise_ps)
      return pclk_first_rise_ps;
    return pclk_first_rise_ps + ((time_ps - pclk_first_rise_ps) / PCLK_PERIOD_PS + 1) * PCLK_PERIOD_PS;
  endfunction

  function automatic longint clk_cycle_at(longint time_ps);
    longint period_ps;
    period_ps = 2 * clk_half_ps;
    return (time_ps - clk_first_rise_ps + period_ps - 1) / period_ps + 1;
  endfunction

  task automatic delayed_reset(input bit core, input bit apb, input longint start_ps, input longint length_ps);
    #(real'(start_ps - now_ps()) / 1000.0);
    pulse_reset(core, apb, length_ps);
  endtask

  // CONFIG or LIMIT written while rst_n is low, at each point of one pulse and in the second of two
  // pulses that cut the transfer answering the first. A pair offered as rst_n rises must take the
  // written values.
  task automatic reset_core_config_test();
    int          spread_configs [2];
    int          search_configs [2];
    int          held_config;
    int          written_config;
    int          pair;
    int          edges;
    int          clear_edge;
    int          latest_clear;
    int          latest_set;
    bit          twice;
    bit          limit_write;
    bit          error;
    bit          done;
    bit          found;
    logic [31:0] data;
    longint      base_ps;
    longint      start_ps;
    longint      second_ps;
    longint      rise_ps;
    longint      written_ps;
    int          write_edge;
    int          offset_ns;

    spread_configs[0] = add_config(4, 3, 0);
    spread_configs[1] = add_config(0, 0, 0);
    search_configs[0] = add_config(2, 2, 0);
    search_configs[1] = add_config(2, 2, 3);
    latest_clear = 0;
    latest_set = 0;
    for (int step = 0; step < 39 + 25; step++) begin
      twice       = step >= 39;
      limit_write = step % 2 == 1;
      offset_ns   = twice ? 1 + 2 * (step - 39) : 1 + step;
      held_config = limit_write ? search_configs[(step / 2) % 2] : spread_configs[(step / 2) % 2];
      written_config = limit_write ? search_configs[1 - (step / 2) % 2] : spread_configs[1 - (step / 2) % 2];

      wait_idle("before a core reset step");
      while (configuring || apb_followup_busy)
        @(posedge clk);
      write_config(held_config);
      poll_read(REG_STATUS, 32'h3, 32'h7, 2000, "STATUS.LOADED before a core reset step", found);
      register_config_id = held_config;

      // One pulse: the write lands offset_ns into it. Two pulses: the second falls offset_ns after the
      // first rises, and the write lands 5 to 38 ns into the second.
      @(posedge pclk);
      base_ps = now_ps();
      if (!twice) begin
        write_edge = 6;
        start_ps = pulse_start(base_ps + 60000 - longint'(offset_ns) * 1000, RESET_MINIMUM_PS);
        rise_ps = start_ps + RESET_MINIMUM_PS;
        fork
          delayed_reset(1'b1, 1'b0, start_ps, RESET_MINIMUM_PS);
        join_none
      end else begin
        start_ps = pulse_start(base_ps + 5300, RESET_MINIMUM_PS);
        second_ps = pulse_start(start_ps + RESET_MINIMUM_PS + longint'(offset_ns) * 1000, RESET_MINIMUM_PS);
        rise_ps = second_ps + RESET_MINIMUM_PS;
        write_edge = int'((second_ps + longint'(5 + 7 * (step - 39) % 25) * 1000 - base_ps + PCLK_PERIOD_PS - 1) / PCLK_PERIOD_PS);
        // The read after the first rise would delay the write
        core_followup_off = 1;
        fork
          begin
            delayed_reset(1'b1, 1'b0, start_ps, RESET_MINIMUM_PS);
            delayed_reset(1'b1, 1'b0, second_ps, RESET_MINIMUM_PS);
          end
        join_none
      end
      repeat (write_edge - 3)
        @(posedge pclk);
      if (limit_write)
        apb_write(REG_LIMIT, {8'h0, configs[written_config].limit}, error, done);
      else
        apb_write(REG_CONFIG, {24'h0, configs[written_config].spare_columns, configs[written_config].spare_rows}, error, done);
      written_ps = apb_last_end_ps;
      if (!done || error)
        fail("a write during a core reset failed");
      register_config_id = written_config;
      if (!rst_n)
        @(posedge rst_n);
      if (now_ps() != rise_ps || written_ps <= core_pin_fall_ps)
        fail($sformatf("the write at %0d ps missed the core reset pulse from %0d to %0d ps", written_ps, core_pin_fall_ps, rise_ps));
      core_followup_off = 0;

      pair = limit_write ? add_search_pair(written_config, 16'(16'h9600 + step)) : add_spread_pair(written_config, 16'(16'h9600 + step));
      collector_queue.push_back(pair);
      if (trace)
        $display("core reset step %0d: %s written %0d ps into the pulse, pair %04h offered at %s", step,
                 limit_write ? string'("LIMIT") : string'("CONFIG"), written_ps - core_pin_fall_ps, pairs[pair].name, now_text());

      // CORE_RESET as the core's counters arrive, read back to back
      clear_edge = 0;
      for (int i = 0; i < 20 && clear_edge == 0; i++) begin
        apb_read(REG_STATUS, data, error, done);
        if (!done || error || !rst_n)
          break;
        edges = pclk_edges_between(rise_ps, apb_last_end_ps - PCLK_PERIOD_PS);
        if (data[2])
          latest_set = edges > latest_set ? edges : latest_set;
        else
          clear_edge = edges;
      end
      if (clear_edge == 0)
        fail("STATUS.CORE_RESET did not clear after a core reset");
      latest_clear = clear_edge > latest_clear ? clear_edge : latest_clear;
    end
    wait_idle("after the core reset steps");
    $display("core reset: STATUS.CORE_RESET read 1 at pclk edge %0d and 0 from edge %0d after rst_n rose, at the latest",
             latest_set, latest_clear);
  endtask

  // A first record offered in each clk cycle from 10 ns before presetn rises to 70 ns after. It is
  // taken with the values that the core held, or waits for CONFIG and takes the values written then.
  task automatic reset_apb_ready_test();
    int     held;
    int     rewritten;
    int     pair;
    bit     found;
    longint start_ps;

    held      = add_config(8, 1, 0);
    rewritten = add_config(8, 0, 0);
    wait_idle("before the APB reset steps");
    hold_after_status = 0;
    check_before_status = 0;
    for (int step = 0; step <= 80; step++) begin
      wait_idle("before an APB reset step");
      while (configuring || apb_followup_busy || apb_check_pending)
        @(posedge clk);
      write_config(held);
      poll_read(REG_STATUS, 32'h3, 32'h7, 2000, "STATUS.LOADED before an APB reset step", found);
      register_config_id = held;

      @(posedge pclk);
      start_ps = pulse_start(now_ps() + 3300, RESET_MINIMUM_PS);
      fork
        delayed_reset(1'b0, 1'b1, start_ps, RESET_MINIMUM_PS);
      join_none
      #(real'(start_ps + RESET_MINIMUM_PS + longint'(step - 10) * 1000 - now_ps()) / 1000.0);
      pair = add_single_pair(rewritten, 16'(16'h3B00 + step));
      alternative_pair[pair] = add_single_pair(held, 16'(16'h3B00 + step));
      collector_force = pair;
      collector_queue.push_back(pair);
      if (trace)
        $display("APB reset step %0d: pair %04h offered %0d ns after presetn rose", step, pairs[pair].name, step - 10);
    end
    wait_idle("after the APB reset steps");
    hold_after_status = 1;
    check_before_status = 1;
  endtask

  // Core registers read back to back from the end of an APB reset: the first read without
  // apb_pslverr, and every one after it, shows the latest pair reported before the register block
  // left reset. Later pairs may show from their own status word on.
  task automatic read_counters_after_apb_reset(input longint rise_ps, input longint leave_ps, input longint take_ps,
                                               input logic [31:0] previous_pairs, input logic [31:0] previous_last,
                                               input bit late_start, inout int latest_error, inout int latest_clear);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] previous;
    logic [11:0] address;
    bit          error;
    bit          done;
    bit          strict;
    bit          cleared;
    bit          caught_up [2];
    int          clean_reads [2];
    int          edges;
    int          which;

    strict = take_ps < leave_ps;
    cleared = 0;
    caught_up = '{strict, strict};
    clean_reads = '{0, 0};
    repeat (late_start ? 4 : 2)
      @(posedge pclk);
    while (apb_lock)
      @(posedge pclk);
    for (int i = 0; i < 40 && (clean_reads[0] < 3 || clean_reads[1] < 3); i++) begin
      which = (i + int'(late_start)) % 2;
      address = which == 0 ? REG_LAST : REG_PAIRS;
      expected = which == 0 ? last_status : {16'(unrepairable_since_core_reset), 16'(pairs_since_core_reset)};
      previous = which == 0 ? previous_last : previous_pairs;
      apb_read(address, data, error, done, i == 0);
      if (!done || !presetn || !rst_n) begin
        fail("a core register read after an APB reset did not complete");
        return;
      end
      edges = pclk_edges_between(rise_ps, apb_last_end_ps - PCLK_PERIOD_PS);
      if (error) begin
        if (cleared)
          fail($sformatf("%s read with apb_pslverr at pclk edge %0d after presetn rose, after an earlier read without it",
                         which == 0 ? string'("LAST") : string'("PAIRS"), edges));
        if (data != 0)
          fail($sformatf("%s read with apb_pslverr gives %08h, not 0", which == 0 ? string'("LAST") : string'("PAIRS"), data));
        latest_error = edges > latest_error ? edges : latest_error;
        continue;
      end
      if (!cleared) begin
        latest_clear = edges > latest_clear ? edges : latest_clear;
        if (trace)
          $display("first read without apb_pslverr at pclk edge %0d after presetn rose", edges);
      end
      cleared = 1;
      clean_reads[which]++;
      if (data == expected) begin
        caught_up[which] = 1;
      end else if (caught_up[which] || data != previous) begin
        fail($sformatf("%s reads %08h at pclk edge %0d after presetn rose (read %0d without apb_pslverr), but the latest pair gives %08h%s",
                       which == 0 ? string'("LAST") : string'("PAIRS"), data, edges, clean_reads[which], expected,
                       strict ? string'(", taken before the register block left reset") : string'("")));
        caught_up[which] = 1;
      end
    end
    if (!cleared) begin
      fail("the core registers still read with apb_pslverr 40 reads after an APB reset");
      return;
    end

    // Pairs without a search read 0 in both search counters, and a late word has arrived by now
    expect_read(REG_SEARCH_CYCLES, 32'h0, 32'hFFFF_FFFF, "SEARCH_CYCLES after an APB reset");
    expect_read(REG_SEARCH_CANDIDATES, 32'h0, 32'hFFFF_FFFF, "SEARCH_CANDIDATES after an APB reset");
    expect_read(REG_LAST, last_status, 32'hFFFF_FFFF, "LAST after an APB reset");
    expect_read(REG_PAIRS, {16'(unrepairable_since_core_reset), 16'(pairs_since_core_reset)}, 32'hFFFF_FFFF,
                "PAIRS after an APB reset");
  endtask

  // CONFIG written again after an APB reset, without the wait for a pair that must not start
  task automatic set_config_after_apb_reset(input int config_id);
    bit found;
    write_config(config_id);
    poll_read(REG_STATUS, 32'h3, 32'h7, 2000, "STATUS.LOADED after CONFIG", found);
    apb_check_pending = 0;
    register_config_id = config_id;
  endtask

  // A status word taken at each clk edge from 20 ns before presetn rises until after the register
  // block leaves reset, then six status words during a long presetn
  task automatic reset_apb_counters_test();
    int          lone;
    int          pair;
    int          latest_error;
    int          latest_clear;
    logic [31:0] previous_pairs;
    logic [31:0] previous_last;
    longint      start_ps;
    longint      rise_ps;
    longint      leave_ps;
    longint      take_ps;
    longint      long_ps;

    lone = add_config(0, 0, 0);
    latest_error = 0;
    latest_clear = 0;
    wait_idle("before the APB counter steps");
    while (configuring || apb_followup_busy)
      @(posedge clk);
    hold_after_status = 0;
    check_before_status = 0;
    apb_followup_off = 1;

    for (int step = 0; step <= 64; step++) begin
      wait_idle("before an APB counter step");
      set_config_after_apb_reset(lone);
      previous_pairs = {16'(unrepairable_since_core_reset), 16'(pairs_since_core_reset)};
      previous_last = last_status;

      // The status word waits until the chosen edge
      fuse_take_armed = 1;
      fuse_take_cycle = 0;
      pair = add_lone_pair(lone, 16'(16'h8900 + step), step % 3 == 2);
      collector_queue.push_back(pair);
      while (!(fuse_valid && is_status(fuse_data) && !core_blocked && started_pairs.size() > 0))
        @(posedge clk);

      start_ps = pulse_start(now_ps() + 100000, RESET_MINIMUM_PS);
      rise_ps = start_ps + RESET_MINIMUM_PS;
      leave_ps = pclk_edge_after(rise_ps) + 3 * PCLK_PERIOD_PS;
      fuse_take_cycle = clk_cycle_at(rise_ps + longint'(step - 20) * 1000);
      take_ps = clk_first_rise_ps + (fuse_take_cycle - 1) * 2 * clk_half_ps;
      fork
        delayed_reset(1'b0, 1'b1, start_ps, RESET_MINIMUM_PS);
      join_none
      @(posedge presetn);
      read_counters_after_apb_reset(rise_ps, leave_ps, take_ps, previous_pairs, previous_last, step % 2 == 1,
                                    latest_error, latest_clear);
      if (started_pairs.size() > 0)
        fail($sformatf("the status word of pair %04h was not taken at %0d ps", pairs[pair].name, take_ps));
      if (trace)
        $display("APB counter step %0d: status word %08h taken %0d ps after presetn rose", step, last_status, last_status_ps - rise_ps);
      fuse_take_armed = 0;
    end

    // Six pairs reported during a long presetn, in which the core keeps its configuration
    wait_idle("before the long APB reset");
    set_config_after_apb_reset(lone);
    long_ps = 19000000;
    fork
      pulse_reset(1'b0, 1'b1, long_ps);
    join_none
    @(negedge presetn);
    rise_ps = now_ps() + long_ps;
    #0.1;
    register_config_id = lone;
    for (int i = 0; i < 6; i++) begin
      #(real'(random_range(1000000, 2500000)) / 1000.0);
      pair = add_lone_pair(lone, 16'(16'hC900 + i), i % 2 == 1);
      collector_queue.push_back(pair);
      wait_idle("a pair during the long APB reset");
    end
    if (!presetn)
      @(posedge presetn);
    register_config_id = -1;
    read_counters_after_apb_reset(rise_ps, rise_ps, 0, '0, '0, 1'b0, latest_error, latest_clear);
    $display("APB reset: core registers read with apb_pslverr at pclk edge %0d and without from edge %0d after presetn rose, at the latest",
             latest_error, latest_clear);

    apb_followup_off = 0;
    hold_after_status = 1;
    check_before_status = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Test selection

  task automatic setup_fuse(int ready_percent, int long_per_mille, int long_low, int long_high, int first_word_percent);
    fuse_ready_percent            = ready_percent;
    fuse_long_stall_per_mille     = long_per_mille;
    fuse_long_stall_low           = long_low;
    fuse_long_stall_high          = long_high;
    fuse_first_word_stall_percent = first_word_percent;
  endtask

  task automatic final_checks();
    bit found;
    wait_idle("at the end");
    wait_cycles(2000);
    if (fuse_words.size() != 0)
      fail($sformatf("%0d fuse words arrived after the last status word", fuse_words.size()));
    check_counters(1'b0);
    if (parity_words == 0)
      fail("no fuse word was taken, so no parity was checked");
    if (parity_last_reads == 0)
      fail("LAST never read a status word, so its parity was not checked");
  endtask

  task automatic print_figures();
    $display("counters: %0d status words held while the core registers were read, search counters of %0d pairs without search, %0d stopped by LIMIT, %0d complete",
             status_checks_done, searches_judged[0], searches_judged[1], searches_judged[2]);
    $display("search counters: %0d searches against the cycle model and the tree's bounds, %0d after a stopped search or a reset not judged; %0d status words timed to the registers",
             searches_exact, searches_unjudged, latency_judged);
    $display("parity: %0d fuse words and %0d reads of LAST checked", parity_words, parity_last_reads);
    $display("FIGURE cycles %0d", clock_cycle - start_cycle);
    if (test_name == "workload") begin
      if (beat_cycles_measured == 0)
        fail("no pair was sent without gaps, so fail_beats_per_cycle can't be measured");
      else
        $display("FIGURE fail_beats_per_cycle %0.4f", real'(beats_measured) / real'(beat_cycles_measured));
      if (searches_measured == 0)
        fail("no search lasted 2,000 cycles, so candidates_per_cycle can't be measured");
      else
        $display("FIGURE candidates_per_cycle %0.4f", real'(search_candidates_sum) / real'(search_cycles_sum));
      $display("FIGURE lanes %0d", lanes);
      $display("workload: %0d searches of 2,000 cycles or more, %0d beats in %0d cycles of gapless pairs",
               searches_measured, beats_measured, beat_cycles_measured);
    end
  endtask

  initial begin : main
    real period_ns;
    int  seed;

    // Inputs start defined; the design itself may start from any state
    clk         = 1'b0;
    pclk        = 1'b0;
    rst_n       = 1'b0;
    presetn     = 1'b0;
    fail_valid  = 1'b0;
    fail_row    = '0;
    fail_mask   = '0;
    fail_last   = 1'b0;
    fail_pair   = '0;
    fuse_ready  = 1'b0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = '0;
    apb_pwdata  = '0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    error_count = 0;
    first_error = "";
    collector_queue.delete();
    started_pairs.delete();
    fuse_words.delete();
    collector_record = 0;
    collector_gap = -1;
    collector_offering = 0;
    collector_started = 0;
    collector_force = -1;
    expect_no_start = 0;
    no_start_reason = "";
    register_config_id = -1;
    apb_check_pending = 1;
    apb_followup_busy = 0;
    fuse_hold = 0;
    fuse_hold_inject = 0;
    fuse_hold_followup = 0;
    fuse_stall = 0;
    hold_after_status = 0;
    counter_requests = 0;
    check_before_status = 0;
    fuse_hold_before_status = 0;
    status_examined = 0;
    status_checks_requested = 0;
    status_offered = 0;
    status_offer_cycle = 0;
    last_pair_index = 0;
    last_search_window = -1;
    last_status_ps = 0;
    search_known = 0;
    status_checks_done = 0;
    searches_judged = '{0, 0, 0};
    searches_exact = 0;
    searches_unjudged = 0;
    ring_clean = 0;
    status_gap_ps = 0;
    reset_change_ps = 0;
    latency_judged = 0;
    apb_sample_ps = 0;
    known_cycles = '0;
    known_candidates = '0;
    pairs_reported_total = 0;
    pairs_since_core_reset = 0;
    unrepairable_since_core_reset = 0;
    last_status = '0;
    lanes = 0;
    clock_cycle = 0;
    progress_cycle = 0;
    start_cycle = 0;
    beats_measured = 0;
    beat_cycles_measured = 0;
    pair_first_cycle = 0;
    pair_gapless = 0;
    search_cycles_sum = 0;
    search_candidates_sum = 0;
    searches_measured = 0;
    parity_words = 0;
    parity_last_reads = 0;
    fuse_take_armed = 0;
    fuse_take_cycle = 0;
    config_absent = 0;
    apb_followup_off = 0;
    core_followup_off = 0;
    core_pin_fall_ps = 0;
    core_fall_edges = 0;
    core_rise_edges = 0;
    core_blocked = 0;
    core_judging = 0;
    core_generation = 0;
    apb_fall_edges = 0;
    apb_rise_edges = 0;
    apb_blocked = 0;
    apb_judging = 0;
    apb_generation = 0;
    in_pair = 0;
    previous_fuse_valid = 0;
    previous_fuse_ready = 0;
    previous_fuse_data = '0;
    previous_judged = 0;
    previous_generation = 0;
    previous_stall_decided = 0;
    apb_lock = 0;
    apb_last_end_ps = -1;
    configuring = 0;
    traffic_done = 0;
    setup_fuse(70, 0, 0, 0, 0);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "smoke";
    case (test_name)
      "reset_core", "reset_apb", "reset_both": case_name = "random";
      "apb", "reset_core_config", "reset_apb_ready", "reset_apb_counters": case_name = "smoke";
      default: case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    case_folder = "tests/cases";
    void'($value$plusargs("cases=%s", case_folder));
    seed = 0;
    for (int i = 0; i < test_name.len(); i++)
      seed = seed * 31 + int'(test_name[i]);
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'(seed) ^ 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    apb_trace = $test$plusargs("apb_trace");
    trace = $test$plusargs("trace");
    cycle_cap = test_name == "workload" ? 2_000_000 : 800_000;
    void'($value$plusargs("cycle_cap=%d", cycle_cap));

    clk_period_ns      = period_ns;
    clk_half_ps        = longint'(period_ns * 500.0);
    clk_first_rise_ps  = clk_half_ps;
    pclk_first_rise_ps = 1000 + longint'(random_range(0, 9000));
    $display("test %s, case %s, seed %0d, clk period %0.3f ns, pclk phase %0d ps", test_name, case_name, seed,
             period_ns, pclk_first_rise_ps);

    probe_config_columns = add_config(0, 8, 0);
    probe_config_row     = add_config(2, 2, 0);
    load_case(case_name);

    run_clocks();
    fork
      config_server();
      apb_followup();
      core_followup();
    join_none

    case (test_name)
      "review":   setup_fuse(80, 1, 2000, 8000, 50);
      "workload": setup_fuse(100, 0, 0, 0, 0);
      "random":   setup_fuse(60, 1, 100, 1500, 0);
      default:    setup_fuse(70, 0, 0, 0, 0);
    endcase
    hold_after_status = 1;
    check_before_status = test_name != "workload";
    fork
      counter_checker(test_name == "workload");
      status_check_server();
    join_none

    power_up();
    read_params();
    if (test_name == "apb") begin
      register_test();
      apb_check_pending = 0;
    end

    send_case_pairs();
    injector_done = 0;
    fork
      begin
        case (test_name)
          "reset_core": inject_resets(1'b1, 1'b0, 8);
          "reset_apb":  inject_resets(1'b0, 1'b1, 8);
          "reset_both": inject_resets(1'b1, 1'b1, 6);
          default: ;
        endcase
        injector_done = 1;
      end
    join_none
    wait_idle("after the case");
    traffic_done = 1;
    while (!injector_done)
      @(posedge clk);
    wait_idle("after the last reset");

    case (test_name)
      "apb": begin
        core_reset_register_test();
        test_mode_test();
      end
      "reset_core": begin
        core_reset_register_test();
        reset_sweep(1'b1, 1'b0, 26);
        reset_core_config_test();
      end
      "reset_apb": begin
        reset_sweep(1'b0, 1'b1, 26);
        reset_apb_ready_test();
        reset_apb_counters_test();
      end
      "reset_both": reset_sweep(1'b1, 1'b1, 26);
      "reset_core_config":  reset_core_config_test();
      "reset_apb_ready":    reset_apb_ready_test();
      "reset_apb_counters": reset_apb_counters_test();
      default: ;
    endcase

    final_checks();
    print_figures();
    finish_run();
  end

endmodule
