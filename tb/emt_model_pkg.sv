// Exact-match table reference model

`timescale 1ns/1ps

package emt_model_pkg;

  localparam int NUM_BLOCKS = 8;
  localparam int ROWS = 256;
  localparam int KEY_BITS = 416;
  localparam int SEGMENT_BITS = 104;
  localparam int MAX_CHAIN = 4;
  localparam int HASH_UNITS = 10;
  localparam int WAY_BITS = $clog2(NUM_BLOCKS);

  typedef bit [KEY_BITS-1:0] key_t;
  typedef bit [SEGMENT_BITS-1:0] segment_t;
  typedef bit [127:0] word_t;
  typedef bit [MAX_CHAIN-1:0][127:0] chain_t;

  // Data fields of a word, bits 119:0
  typedef struct packed {
    bit [11:0] action;
    bit valid;
    bit [2:0] version;
    segment_t segment;
  } fields_t;

  typedef struct {
    fields_t fields;
    word_t corrected_word;
    bit corrected;
    bit uncorrectable;
  } decoded_t;

  // The error flags of a chain caught half written are unknown
  typedef struct {
    bit hit;
    bit [11:0] action;
    bit corrected;
    bit uncorrectable;
    bit flags_unknown;
  } way_outcome_t;

  typedef struct {
    bit hit;
    int way;
    bit [11:0] action;
    bit corrected;
    bit uncorrectable;
    bit flags_unknown;
  } result_t;

  // Operation kinds
  localparam int OP_ENTRY = 0;
  localparam int OP_DELETE = 1;
  localparam int OP_ACTION = 2;

  // One table update, with the chain words before and after it
  typedef struct {
    int kind;
    int source;
    bit head_lost;
    int way;
    int row;
    int length;
    chain_t original;
    chain_t after;
    chain_t after_care;
  } operation_t;

  // Generator polynomial of each unit, low byte
  function automatic bit [7:0] poly(int unit);
    case (unit)
      0: return 8'h1D;
      1: return 8'h2B;
      2: return 8'h2D;
      3: return 8'h4D;
      4: return 8'h5F;
      5: return 8'h63;
      6: return 8'h65;
      7: return 8'h69;
      8: return 8'h71;
      default: return 8'h87;
    endcase
  endfunction

  // CRC of one unit, bit by bit
  function automatic bit [7:0] crc_row(int unit, bit [7:0] seed, key_t key);
    bit [7:0] crc;
    bit feedback;
    crc = seed;
    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = crc[7] ^ key[i];
      crc = crc << 1;
      if (feedback)
        crc = crc ^ poly(unit);
    end
    return crc;
  endfunction

  // Linear form of each CRC, one key mask per row bit
  key_t crc_mask [HASH_UNITS][8];
  bit [7:0] column_table [128];
  int column_of_syndrome [256];
  word_t syndrome_mask [8];
  bit tables_ready = 0;

  // Build the CRC and Hsiao tables
  function automatic void build_tables();
    key_t state [8];
    key_t feedback;
    int count;

    for (int unit = 0; unit < HASH_UNITS; unit++) begin
      bit [7:0] generator;
      generator = poly(unit);
      for (int k = 0; k < 8; k++)
        state[k] = '0;
      for (int i = KEY_BITS - 1; i >= 0; i--) begin
        feedback = state[7];
        feedback[i] = ~feedback[i];
        for (int k = 7; k >= 1; k--)
          state[k] = state[k-1];
        state[0] = '0;
        for (int k = 0; k < 8; k++)
          if (generator[k])
            state[k] = state[k] ^ feedback;
      end
      for (int k = 0; k < 8; k++)
        crc_mask[unit][k] = state[k];
    end

    count = 0;
    for (int weight = 3; weight <= 7; weight += 2)
      for (int value = 0; value < 256; value++)
        if ($countones(value) == weight) begin
          column_table[count] = 8'(value);
          count++;
        end
    for (int k = 0; k < 8; k++)
      column_table[120 + k] = 8'(1 << k);

    for (int s = 0; s < 256; s++)
      column_of_syndrome[s] = -1;
    for (int j = 0; j < 128; j++)
      column_of_syndrome[column_table[j]] = j;

    for (int k = 0; k < 8; k++) begin
      syndrome_mask[k] = '0;
      for (int j = 0; j < 128; j++)
        syndrome_mask[k][j] = column_table[j][k];
    end
    tables_ready = 1;
  endfunction

  // Row of one unit from the linear form
  function automatic bit [7:0] crc_fast(int unit, bit [7:0] seed_term, key_t key);
    bit [7:0] crc;
    for (int k = 0; k < 8; k++)
      crc[k] = ^(key & crc_mask[unit][k]);
    return crc ^ seed_term;
  endfunction

  function automatic word_t hsiao_encode(fields_t fields);
    word_t word;
    word = {8'h00, 120'(fields)};
    for (int k = 0; k < 8; k++)
      word[120 + k] = ^(word[119:0] & syndrome_mask[k][119:0]);
    return word;
  endfunction

  function automatic bit [7:0] hsiao_syndrome(word_t word);
    bit [7:0] syndrome;
    for (int k = 0; k < 8; k++)
      syndrome[k] = ^(word & syndrome_mask[k]);
    return syndrome;
  endfunction

  function automatic decoded_t hsiao_decode(word_t word);
    decoded_t decoded;
    bit [7:0] syndrome;
    syndrome = hsiao_syndrome(word);
    decoded.corrected_word = word;
    decoded.corrected = 0;
    decoded.uncorrectable = 0;
    if (syndrome != 0) begin
      if ($countones(syndrome) % 2 == 1) begin
        decoded.corrected = 1;
        decoded.corrected_word[column_of_syndrome[syndrome]] = ~word[column_of_syndrome[syndrome]];
      end else begin
        decoded.uncorrectable = 1;
      end
    end
    decoded.fields = fields_t'(decoded.corrected_word[119:0]);
    return decoded;
  endfunction

  function automatic word_t make_word(segment_t segment, bit [2:0] version, bit valid, bit [11:0] action);
    fields_t fields;
    fields.segment = segment;
    fields.version = version;
    fields.valid = valid;
    fields.action = action;
    return hsiao_encode(fields);
  endfunction

  class emt_model;
    int chain;
    bit [7:0] seed [HASH_UNITS];
    bit [7:0] seed_term [HASH_UNITS];
    key_t key_mask;
    word_t words [NUM_BLOCKS][ROWS];
    word_t care [NUM_BLOCKS][ROWS];
    operation_t pending [$];

    function new();
      if (!tables_ready)
        build_tables();
      chain = 1;
      key_mask = '1;
      for (int unit = 0; unit < HASH_UNITS; unit++)
        set_seed(unit, 8'h00);
      clear();
    endfunction

    function void set_seed(int unit, bit [7:0] value);
      seed[unit] = value;
      seed_term[unit] = crc_row(unit, value, '0);
    endfunction

    function void clear();
      for (int b = 0; b < NUM_BLOCKS; b++)
        for (int r = 0; r < ROWS; r++) begin
          words[b][r] = '0;
          care[b][r] = '1;
        end
      pending.delete();
    endfunction

    function int ways();
      return NUM_BLOCKS / chain;
    endfunction

    function key_t effective(key_t key);
      key_t mode_mask;
      mode_mask = ~({KEY_BITS{1'b1}} << (SEGMENT_BITS * chain));
      return key & key_mask & mode_mask;
    endfunction

    function segment_t segment_of(key_t key, int position);
      return key[SEGMENT_BITS*position +: SEGMENT_BITS];
    endfunction

    function int row_of(int way, key_t key);
      int head;
      head = way * chain;
      return int'(crc_fast(head, seed_term[head], effective(key)));
    endfunction

    // Find a key difference inside one segment that leaves the row of a way unchanged
    function key_t row_preserving_difference(int way, int position);
      key_t difference;
      int head;
      head = way * chain;
      for (int attempt = 0; attempt < 100000; attempt++) begin
        difference = '0;
        for (int i = 0; i < SEGMENT_BITS; i += 32)
          difference[SEGMENT_BITS*position + i +: 32] = $urandom();
        difference = effective(difference & ~({KEY_BITS{1'b1}} << (SEGMENT_BITS * (position + 1))));
        if (difference != 0 && crc_fast(head, 8'h00, difference) == 8'h00)
          return difference;
      end
      return '0;
    endfunction

    function chain_t chain_words(int way, int row);
      chain_t result;
      result = '0;
      for (int p = 0; p < chain; p++)
        result[p] = words[way*chain + p][row];
      return result;
    endfunction

    // Compare one chain of words with a key
    function way_outcome_t chain_outcome(chain_t stored, key_t key);
      way_outcome_t outcome;
      decoded_t decoded;
      key_t key_effective;
      bit [2:0] head_version;
      bit all_match;
      key_effective = effective(key);
      outcome.hit = 0;
      outcome.action = '0;
      outcome.corrected = 0;
      outcome.uncorrectable = 0;
      outcome.flags_unknown = 0;
      all_match = 1;
      head_version = '0;
      for (int p = 0; p < chain; p++) begin
        decoded = hsiao_decode(stored[p]);
        if (decoded.corrected)
          outcome.corrected = 1;
        if (decoded.uncorrectable)
          outcome.uncorrectable = 1;
        if (p == 0) begin
          head_version = decoded.fields.version;
          outcome.action = decoded.fields.action;
        end
        if (!decoded.fields.valid || decoded.uncorrectable
            || decoded.fields.segment != segment_of(key_effective, p)
            || decoded.fields.version != head_version)
          all_match = 0;
      end
      outcome.hit = all_match;
      if (!all_match)
        outcome.action = '0;
      return outcome;
    endfunction

    // Priority pick over the outcomes of every way
    function result_t pick(way_outcome_t outcomes [NUM_BLOCKS]);
      result_t result;
      result.hit = 0;
      result.way = 0;
      result.action = '0;
      result.corrected = 0;
      result.uncorrectable = 0;
      result.flags_unknown = 0;
      for (int w = 0; w < ways(); w++) begin
        if (outcomes[w].flags_unknown)
          result.flags_unknown = 1;
        if (outcomes[w].corrected)
          result.corrected = 1;
        if (outcomes[w].uncorrectable)
          result.uncorrectable = 1;
        if (outcomes[w].hit && !result.hit) begin
          result.hit = 1;
          result.way = w;
          result.action = outcomes[w].action;
        end
      end
      return result;
    endfunction

    function result_t lookup(key_t key);
      way_outcome_t outcomes [NUM_BLOCKS];
      for (int w = 0; w < ways(); w++)
        outcomes[w] = chain_outcome(chain_words(w, row_of(w, key)), key);
      return pick(outcomes);
    endfunction

    // Every result that a key may see while the pending operations run
    function void lookup_options(key_t key, ref result_t options [$]);
      way_outcome_t outcomes [NUM_BLOCKS];
      way_outcome_t alternatives [NUM_BLOCKS][$];
      way_outcome_t miss;
      int affected [$];
      int index [$];
      int w;
      bit done;

      miss.hit = 0;
      miss.action = '0;
      miss.corrected = 0;
      miss.uncorrectable = 0;
      miss.flags_unknown = 1;
      options.delete();

      // Start from the committed table
      for (int way = 0; way < ways(); way++)
        outcomes[way] = chain_outcome(chain_words(way, row_of(way, key)), key);

      // Collect the ways that a pending operation touches at this key's row
      foreach (pending[i]) begin
        w = pending[i].way;
        if (w >= 0 && w < ways() && row_of(w, key) == pending[i].row) begin
          if (alternatives[w].size() == 0) begin
            alternatives[w].push_back(outcomes[w]);
            affected.push_back(w);
          end
          alternatives[w].push_back(chain_outcome(pending[i].after, key));
          if (pending[i].kind == OP_ENTRY)
            alternatives[w].push_back(miss);
        end
      end

      // Enumerate every combination
      foreach (affected[i])
        index.push_back(0);
      done = 0;
      while (!done) begin
        foreach (affected[i])
          outcomes[affected[i]] = alternatives[affected[i]][index[i]];
        options.push_back(pick(outcomes));
        done = 1;
        foreach (affected[i]) begin
          if (done) begin
            index[i]++;
            if (index[i] < alternatives[affected[i]].size())
              done = 0;
            else
              index[i] = 0;
          end
        end
      end
    endfunction

    // Words that an entry commit leaves in a chain
    function operation_t entry_operation(int way, int row, segment_t segments [MAX_CHAIN],
                                         bit [11:0] action, bit entry_valid);
      operation_t operation;
      decoded_t head;
      bit [2:0] version;
      operation = blank_operation(OP_ENTRY, way, row);
      if (operation.way < 0)
        return operation;
      if (chain == 1) begin
        version = 0;
      end else begin
        head = hsiao_decode(operation.original[0]);
        operation.head_lost = head.uncorrectable;
        version = head.uncorrectable ? 3'd1 : head.fields.version + 3'd1;
      end
      for (int p = 1; p < chain; p++) begin
        operation.after[p] = make_word(segments[p], version, 1'b1, 12'h000);
        operation.after_care[p] = '1;
        // Leave the valid and check bits of a tail behind an invalid head uncompared, since no lookup reads them
        if (!entry_valid)
          operation.after_care[p] = {8'h00, 12'hFFF, 1'b0, 3'h7, {SEGMENT_BITS{1'b1}}};
      end
      operation.after[0] = make_word(segments[0], version, entry_valid, action);
      operation.after_care[0] = '1;
      return operation;
    endfunction

    function operation_t delete_operation(int way, int row);
      operation_t operation;
      operation = blank_operation(OP_DELETE, way, row);
      if (operation.way >= 0) begin
        operation.after[0] = '0;
        operation.after_care[0] = '1;
      end
      return operation;
    endfunction

    function operation_t action_operation(int way, int row, bit [11:0] action);
      operation_t operation;
      decoded_t head;
      operation = blank_operation(OP_ACTION, way, row);
      if (operation.way < 0)
        return operation;
      head = hsiao_decode(operation.original[0]);
      operation.head_lost = head.uncorrectable;
      if (head.uncorrectable) begin
        // Only the valid bit and version of the invalidated head are defined
        operation.after[0] = make_word('0, 3'd0, 1'b0, 12'h000);
        operation.after_care[0] = {8'h00, 12'h000, 1'b1, 3'h7, {SEGMENT_BITS{1'b0}}};
      end else begin
        operation.after[0] = make_word(head.fields.segment, head.fields.version,
                                       head.fields.valid, action);
        operation.after_care[0] = '1;
      end
      return operation;
    endfunction

    function operation_t blank_operation(int kind, int way, int row);
      operation_t operation;
      operation.kind = kind;
      operation.source = 0;
      operation.head_lost = 0;
      operation.way = (way < ways()) ? way : -1;
      operation.row = row;
      operation.length = chain;
      operation.original = '0;
      operation.after_care = '1;
      if (operation.way >= 0) begin
        operation.original = chain_words(way, row);
        for (int p = 0; p < chain; p++)
          operation.after_care[p] = care[way*chain + p][row];
      end
      operation.after = operation.original;
      return operation;
    endfunction

    function void apply(operation_t operation);
      if (operation.way < 0)
        return;
      for (int p = 0; p < operation.length; p++) begin
        words[operation.way*operation.length + p][operation.row] = operation.after[p];
        care[operation.way*operation.length + p][operation.row] = operation.after_care[p];
      end
    endfunction

    function void raw_write(int block, int row, word_t word);
      if (block >= NUM_BLOCKS)
        return;
      words[block][row] = word;
      care[block][row] = '1;
    endfunction

  endclass

endpackage
