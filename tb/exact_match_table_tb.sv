// Exact-match table testbench

`timescale 1ns/1ps

module exact_match_table_tb;

  import emt_model_pkg::*;

  localparam int W = WAY_BITS;

  // Register addresses
  localparam bit [7:0] REG_CONTROL = 8'h00;
  localparam bit [7:0] REG_MODE = 8'h01;
  localparam bit [7:0] REG_STATUS = 8'h02;
  localparam bit [7:0] REG_FLAGS = 8'h03;
  localparam bit [7:0] REG_COMMAND = 8'h04;
  localparam bit [7:0] REG_SEED0 = 8'h08;
  localparam bit [7:0] REG_KEY_MASK0 = 8'h10;
  localparam bit [7:0] REG_COUNT0 = 8'h20;
  localparam bit [7:0] REG_IND_ADDR = 8'h30;
  localparam bit [7:0] REG_IND_CMD = 8'h31;
  localparam bit [7:0] REG_IND_STATUS = 8'h32;
  localparam bit [7:0] REG_IND_DATA0 = 8'h34;

  // Flag bits
  localparam bit [31:0] FLAG_LOCKED = 32'h01;
  localparam bit [31:0] FLAG_ENABLE_REFUSED = 32'h02;
  localparam bit [31:0] FLAG_INDIRECT_REFUSED = 32'h04;
  localparam bit [31:0] FLAG_CLEAR_REFUSED = 32'h08;
  localparam bit [31:0] FLAG_MODE_REFUSED = 32'h10;
  localparam bit [31:0] FLAG_ENTRY_DROPPED = 32'h20;
  localparam bit [31:0] FLAG_HEAD_INVALIDATED = 32'h40;

  // Counter indices
  localparam int COUNT_LOOKUP = 0;
  localparam int COUNT_HIT = 1;
  localparam int COUNT_CORRECTED = 2;
  localparam int COUNT_UNCORRECTABLE = 3;
  localparam int COUNT_COMMIT = 4;
  localparam int COUNT_STARVED = 5;
  localparam longint COUNT_UNBOUNDED = 64'hFFFF_FFFF;

  // Indirect command codes
  localparam int IND_READ = 0;
  localparam int IND_RAW_WRITE = 1;
  localparam int IND_STAGE = 2;
  localparam int IND_DELETE = 3;
  localparam int IND_ACTION = 4;
  localparam int IND_ABANDON = 5;

  // Traffic patterns
  localparam int TRAFFIC_OFF = 0;
  localparam int TRAFFIC_WORKLOAD = 1;
  localparam int TRAFFIC_FULL = 2;
  localparam int TRAFFIC_GAPS = 3;
  localparam int TRAFFIC_RANDOM = 4;

  typedef struct {
    bit [1:0] operation;
    int way;
    int row;
    int segment;
    bit last;
    bit entry_valid;
    segment_t key;
    bit [11:0] action;
  } transfer_t;

  // One key in flight and the results it may give
  class expectation;
    longint due;
    bit optional;
    bit [11:0] tag;
    bit enable_window;
    int enable_write;
    bit enable_old;
    bit enable_new;
    result_t options [$];
    bit option_lookup [$];
  endclass

  // Run settings
  real core_period_ns = 0.952;
  real mgmt_period_ns = 4.0;
  int reg_patience = 300;
  int latency = 7;
  int seed = 1;
  string test = "workload";

  // Clocks and resets
  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic mgmt_rst_n = 1'b0;

  // Key and result
  logic key_valid = 1'b0;
  logic [415:0] key_data = '0;
  logic [11:0] key_tag = '0;
  logic result_valid;
  logic result_hit;
  logic [W-1:0] result_way;
  logic [11:0] result_action;
  logic [11:0] result_tag;

  // Write port
  logic write_valid = 1'b0;
  logic write_ready;
  logic [1:0] write_operation = '0;
  logic [W-1:0] write_way = '0;
  logic [7:0] write_row = '0;
  logic [1:0] write_segment = '0;
  logic write_last = 1'b0;
  logic write_entry_valid = 1'b0;
  logic [103:0] write_key = '0;
  logic [11:0] write_action = '0;

  // Register port
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  // Scan, held off
  logic scan_enable = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Pins of the inputs that the sequence class drives
  // Copy each bit on its own edges. Verilator does not wake the combinational
  // logic that reads a variable written inside a class method, so a netlist gate
  // on such an input would keep its old value. An edge-triggered copy is a
  // process of its own and wakes it.
  logic core_rst_n_pin = 1'b0;
  logic mgmt_rst_n_pin = 1'b0;
  logic reg_req_pin = 1'b0;
  logic reg_write_pin = 1'b0;
  logic [7:0] reg_addr_pin = '0;
  logic [31:0] reg_wdata_pin = '0;

  always @(posedge core_rst_n or negedge core_rst_n) core_rst_n_pin = core_rst_n;
  always @(posedge mgmt_rst_n or negedge mgmt_rst_n) mgmt_rst_n_pin = mgmt_rst_n;
  always @(posedge reg_req or negedge reg_req) reg_req_pin = reg_req;
  always @(posedge reg_write or negedge reg_write) reg_write_pin = reg_write;

  for (genvar i = 0; i < 8; i++) begin : g_addr_pin
    always @(posedge reg_addr[i] or negedge reg_addr[i]) reg_addr_pin[i] = reg_addr[i];
  end

  for (genvar i = 0; i < 32; i++) begin : g_wdata_pin
    always @(posedge reg_wdata[i] or negedge reg_wdata[i]) reg_wdata_pin[i] = reg_wdata[i];
  end

  exact_match_table dut (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_pin),
    .mgmt_clk          (mgmt_clk),
    .mgmt_rst_n        (mgmt_rst_n_pin),
    .key_valid         (key_valid),
    .key_data          (key_data),
    .key_tag           (key_tag),
    .result_valid      (result_valid),
    .result_hit        (result_hit),
    .result_way        (result_way),
    .result_action     (result_action),
    .result_tag        (result_tag),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_operation   (write_operation),
    .write_way         (write_way),
    .write_row         (write_row),
    .write_segment     (write_segment),
    .write_last        (write_last),
    .write_entry_valid (write_entry_valid),
    .write_key         (write_key),
    .write_action      (write_action),
    .reg_req           (reg_req_pin),
    .reg_write         (reg_write_pin),
    .reg_addr          (reg_addr_pin),
    .reg_wdata         (reg_wdata_pin),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .scan_enable       (scan_enable),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  emt_model model;
  int errors = 0;

  // Core-side state
  longint cycle = 0;
  bit core_held = 0;
  int core_release_count = 0;
  longint core_reset_edge = -100;
  longint core_release_edge = -100;
  bit key_at_release = 0;
  bit outputs_armed = 0;
  expectation expected [$];

  // Stimulus settings
  int traffic = TRAFFIC_OFF;
  int traffic_density = 50;
  int gap_length = 2;
  int pool_percent = 75;
  bit scramble_ignored = 1;
  bit idle_garbage = 1;
  int write_gap_percent = 0;
  bit write_hold = 0;
  bit offer_in_reset = 0;
  key_t key_pool [$];

  // Register shadows
  bit enable_state = 0;
  bit enable_window = 0;
  bit enable_next = 0;
  int enable_writes = 0;
  int switched_write = -1;
  bit clear_required = 1;
  bit table_known = 0;
  bit [31:0] expected_flags = 0;
  int mode_code = 0;
  longint count_low [6];
  longint count_high [6];
  int count_window [6];

  // Write unit shadows
  transfer_t write_queue [$];
  transfer_t presented;
  bit presenting = 0;
  bit write_op_active = 0;
  bit write_op_real = 0;
  longint write_op_last_edge = 0;
  segment_t staged [MAX_CHAIN];
  bit [MAX_CHAIN-1:0] staged_received = '0;
  bit forbid_transfer = 0;
  bit clear_pending = 0;
  longint ready_seen_edge = -1;
  longint ready_low_from = -1;
  longint ready_low_edges = 0;

  // Figures
  longint results_seen = 0;
  longint hits_seen = 0;
  longint keys_sampled = 0;
  longint keys_with_choice = 0;
  longint transfers_taken = 0;
  longint transfer_edge = -1;
  longint operations_ended = 0;

  // Management-side state
  longint mgmt_cycle = 0;
  bit mgmt_held = 0;
  int mgmt_release_count = 0;
  longint mgmt_reset_edge = -100;
  longint mgmt_release_edge = -100;

  // Report and stop
  function automatic void error(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  task automatic note(string message);
    $display("[%0d] %s", cycle, message);
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic abort(string message);
    error(message);
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  endtask

  // Build a random key
  function automatic key_t random_key();
    key_t key;
    for (int i = 0; i < KEY_BITS; i += 32)
      key[i +: 32] = $urandom();
    return key;
  endfunction

  function automatic segment_t random_segment();
    segment_t value;
    for (int i = 0; i < SEGMENT_BITS; i += 32)
      value[i +: 32] = $urandom();
    return value;
  endfunction

  function automatic key_t pool_key();
    int index;
    if (key_pool.size() == 0)
      return random_key();
    index = $urandom_range(key_pool.size() - 1);
    return key_pool[index];
  endfunction

  function automatic word_t random_word();
    word_t word;
    for (int i = 0; i < 128; i += 32)
      word[i +: 32] = $urandom();
    return word;
  endfunction

  function automatic result_t miss_result();
    result_t result;
    result.hit = 0;
    result.way = 0;
    result.action = '0;
    result.corrected = 0;
    result.uncorrectable = 0;
    result.flags_unknown = 0;
    return result;
  endfunction

  task automatic empty_staging();
    for (int p = 0; p < MAX_CHAIN; p++)
      staged[p] = '0;
    staged_received = '0;
  endtask

  function automatic bit staging_complete();
    for (int p = 0; p < model.chain; p++)
      if (!staged_received[p])
        return 0;
    return 1;
  endfunction

  // Core reset effects on the shadows
  task automatic core_reset_effects();
    expectation kept [$];
    foreach (expected[i])
      if (expected[i].due <= cycle + 1) begin
        expected[i].optional = 1;
        kept.push_back(expected[i]);
      end
    expected = kept;
    model.pending.delete();
    model.chain = 1;
    model.key_mask = '1;
    for (int unit = 0; unit < HASH_UNITS; unit++)
      model.set_seed(unit, 8'h00);
    mode_code = 0;
    enable_state = 0;
    enable_window = 0;
    clear_required = 1;
    table_known = 0;
    expected_flags = 0;
    for (int i = 0; i < 6; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      count_window[i] = 0;
    end
    write_queue.delete();
    presenting = 0;
    write_op_active = 0;
    forbid_transfer = 0;
    clear_pending = 0;
    empty_staging();
    write_valid <= 1'b0;
  endtask

  // Track the core reset as the design sees it
  task automatic track_core_reset();
    if (!core_rst_n) begin
      if (!core_held || core_release_count > 0) begin
        core_reset_edge = cycle;
        core_reset_effects();
      end
      core_held = 1;
      core_release_count = 0;
    end else if (core_held) begin
      core_release_count++;
      if (core_release_count == 3) begin
        core_held = 0;
        core_release_edge = cycle;
        key_at_release = key_valid;
        ready_low_from = cycle;
        if (!outputs_armed)
          outputs_armed = 1;
      end
    end
  endtask

  // Edges at which the outputs must show the reset state
  function automatic bit core_strict_reset(int settle);
    return (core_held && cycle >= core_reset_edge + settle) || cycle == core_release_edge;
  endfunction

  // Count a checked result
  task automatic count_result(expectation item, bit matched [$]);
    bit all_lookup = 1;
    bit any_lookup = 0;
    bit all_corrected = 1;
    bit any_corrected = 0;
    bit all_uncorrectable = 1;
    bit any_uncorrectable = 0;
    for (int i = 0; i < item.options.size(); i++)
      if (matched[i]) begin
        all_lookup &= item.option_lookup[i];
        any_lookup |= item.option_lookup[i];
        all_corrected &= item.options[i].corrected && !item.options[i].flags_unknown;
        any_corrected |= item.options[i].corrected || item.options[i].flags_unknown;
        all_uncorrectable &= item.options[i].uncorrectable && !item.options[i].flags_unknown;
        any_uncorrectable |= item.options[i].uncorrectable || item.options[i].flags_unknown;
      end
    bump_counter(COUNT_LOOKUP, all_lookup, any_lookup);
    bump_counter(COUNT_HIT, result_hit, result_hit);
    bump_counter(COUNT_CORRECTED, all_corrected, any_corrected);
    bump_counter(COUNT_UNCORRECTABLE, all_uncorrectable, any_uncorrectable);
  endtask

  function automatic void bump_counter(int index, bit surely, bit maybe);
    if (surely && count_window[index] == 0)
      count_low[index]++;
    if (maybe)
      count_high[index]++;
  endfunction

  // Compare one result with its options
  task automatic compare_result(expectation item);
    bit matched [$];
    bit any_match = 0;
    bit follows_old = 0;
    bit follows_new = 0;
    string text;
    if (result_tag != item.tag)
      error($sformatf("result tag %03h, expected %03h", result_tag, item.tag));
    for (int i = 0; i < item.options.size(); i++) begin
      matched.push_back(result_hit == item.options[i].hit
                        && result_way == W'(item.options[i].way)
                        && result_action == item.options[i].action);
      if (matched[i]) begin
        any_match = 1;
        if (item.option_lookup[i] == item.enable_old)
          follows_old = 1;
        if (item.option_lookup[i] == item.enable_new)
          follows_new = 1;
      end
    end
    if (!any_match) begin
      text = $sformatf("tag %03h gave hit %0d way %0d action %03h; allowed:",
                       item.tag, result_hit, result_way, result_action);
      for (int i = 0; i < item.options.size(); i++)
        text = {text, $sformatf(" (hit %0d way %0d action %03h)", item.options[i].hit,
                                item.options[i].way, item.options[i].action)};
      error(text);
      return;
    end
    // Order keys only against keys of the same enable write. Results of one
    // window can still be due after the next write has opened its own.
    if (item.enable_window) begin
      if (follows_new && !follows_old)
        switched_write = item.enable_write;
      if (follows_old && !follows_new && switched_write == item.enable_write)
        error($sformatf("tag %03h followed the old enable after a newer key followed the new one", item.tag));
    end
    if (!item.optional)
      count_result(item, matched);
  endtask

  // Check the result outputs sampled at this edge
  task automatic check_result();
    expectation item;
    if (result_valid !== 1'b1 && outputs_armed
        && (result_hit !== 1'b0 || result_way !== '0 || result_action !== '0 || result_tag !== '0))
      error("result outputs are not 0 while result_valid is 0");
    while (expected.size() > 0 && expected[0].due < cycle) begin
      if (!expected[0].optional)
        error($sformatf("no result for tag %03h due at %0d", expected[0].tag, expected[0].due));
      void'(expected.pop_front());
    end
    item = null;
    if (expected.size() > 0 && expected[0].due == cycle)
      item = expected.pop_front();
    // Judge no result before the first reset has reached the pipeline, which
    // starts from an arbitrary state at power-up.
    if (result_valid === 1'b1 && (outputs_armed || core_strict_reset(2))) begin
      results_seen++;
      if (result_hit === 1'b1)
        hits_seen++;
      if (core_strict_reset(2))
        error("result_valid is 1 while the core is in reset");
      if (item == null)
        error($sformatf("result with tag %03h that no key asked for", result_tag));
      else
        compare_result(item);
    end else if (item != null) begin
      if (!item.optional)
        error($sformatf("no result for tag %03h at the fixed latency", item.tag));
    end
  endtask

  // Record the key sampled at this edge
  task automatic sample_key();
    expectation item;
    result_t lookups [$];
    if (key_valid !== 1'b1 || core_held)
      return;
    keys_sampled++;
    item = new();
    item.due = cycle + latency;
    item.tag = key_tag;
    item.optional = 0;
    item.enable_old = enable_state;
    item.enable_new = enable_next;
    item.enable_window = enable_window && (enable_next != enable_state);
    item.enable_write = enable_writes;
    if (enable_state || item.enable_window) begin
      model.lookup_options(key_data, lookups);
      foreach (lookups[i]) begin
        item.options.push_back(lookups[i]);
        item.option_lookup.push_back(1);
      end
    end
    if (!enable_state || item.enable_window) begin
      item.options.push_back(miss_result());
      item.option_lookup.push_back(0);
    end
    if (item.options.size() > 1)
      keys_with_choice++;
    expected.push_back(item);
  endtask

  // End the write port's operation
  task automatic finish_write_op();
    for (int i = 0; i < model.pending.size(); i++)
      if (model.pending[i].source == 0) begin
        model.apply(model.pending[i]);
        model.pending.delete(i);
        break;
      end
    if (write_op_real)
      count_low[COUNT_COMMIT]++;
    count_high[COUNT_COMMIT]++;
    write_op_active = 0;
    operations_ended++;
  endtask

  task automatic start_write_op(operation_t operation);
    operation.source = 0;
    if (operation.head_lost)
      expected_flags |= FLAG_HEAD_INVALIDATED;
    write_op_active = 1;
    write_op_real = operation.way >= 0;
    write_op_last_edge = cycle;
    if (write_op_real)
      model.pending.push_back(operation);
    empty_staging();
  endtask

  // Take the transfer accepted at this edge
  task automatic accept_transfer();
    transfer_t t;
    t = presented;
    presenting = 0;
    transfers_taken++;
    transfer_edge = cycle;
    case (t.operation)
      2'd0: begin
        if (t.segment < model.chain) begin
          staged[t.segment] = t.key;
          staged_received[t.segment] = 1'b1;
        end
        if (t.last && staging_complete()) begin
          start_write_op(model.entry_operation(t.way, t.row, staged, t.action, t.entry_valid));
        end else if (t.last) begin
          expected_flags |= FLAG_ENTRY_DROPPED;
          empty_staging();
        end
      end
      2'd1: if (t.last)
        start_write_op(model.delete_operation(t.way, t.row));
      2'd2: if (t.last)
        start_write_op(model.action_operation(t.way, t.row, t.action));
      default: ;
    endcase
  endtask

  task automatic sample_write_port();
    if (write_ready === 1'b1 && clear_pending && !core_held) begin
      model.clear();
      empty_staging();
      clear_pending = 0;
    end
    if (write_ready === 1'b1) begin
      ready_seen_edge = cycle;
      if (core_strict_reset(1))
        error("write_ready is 1 while the core is in reset");
      if (write_op_active && cycle > write_op_last_edge)
        finish_write_op();
    end else begin
      ready_low_edges++;
    end
    if (write_valid === 1'b1 && write_ready === 1'b1) begin
      if (forbid_transfer)
        error("write port took a transfer while the register port owns the staging buffer");
      if (!core_held && presenting)
        accept_transfer();
    end
  endtask

  // Drive the next key
  task automatic drive_key();
    bit valid;
    key_t key;
    longint slot;
    slot = cycle + 1;
    case (traffic)
      TRAFFIC_WORKLOAD: valid = (slot % 16) != 15;
      TRAFFIC_FULL: valid = 1;
      TRAFFIC_GAPS: valid = (slot % 16) >= gap_length;
      TRAFFIC_RANDOM: valid = $urandom_range(99) < traffic_density;
      default: valid = 0;
    endcase
    if (valid) begin
      if (key_pool.size() > 0 && $urandom_range(99) < pool_percent)
        key = pool_key();
      else
        key = random_key();
      if (scramble_ignored)
        key = key ^ (random_key() & ~model.effective('1));
      key_valid <= 1'b1;
      key_data <= key;
      key_tag <= 12'($urandom());
    end else begin
      key_valid <= 1'b0;
      if (idle_garbage) begin
        key_data <= random_key();
        key_tag <= 12'($urandom());
      end
    end
  endtask

  // Drive the next write transfer
  task automatic drive_write_port();
    if (!presenting && write_queue.size() > 0 && (!core_held || offer_in_reset) && !write_hold
        && (write_gap_percent == 0 || $urandom_range(99) >= write_gap_percent)) begin
      presented = write_queue.pop_front();
      presenting = 1;
      write_valid <= 1'b1;
      write_operation <= presented.operation;
      write_way <= W'(presented.way);
      write_row <= 8'(presented.row);
      write_segment <= 2'(presented.segment);
      write_last <= presented.last;
      write_entry_valid <= presented.entry_valid;
      write_key <= presented.key;
      write_action <= presented.action;
    end else if (!presenting) begin
      write_valid <= 1'b0;
      if (idle_garbage) begin
        write_operation <= 2'($urandom());
        write_way <= W'($urandom());
        write_row <= 8'($urandom());
        write_segment <= 2'($urandom());
        write_last <= 1'($urandom());
        write_entry_valid <= 1'($urandom());
        write_key <= random_segment();
        write_action <= 12'($urandom());
      end
    end
  endtask

  // Offer the next queued transfer between clock edges
  // Drive it from a process of its own rather than from the sequence class, so
  // that the logic behind the port wakes at once.
  event offer_now;

  always @(offer_now) begin
    presented = write_queue.pop_front();
    presenting = 1;
    write_valid = 1'b1;
    write_operation = presented.operation;
    write_way = W'(presented.way);
    write_row = 8'(presented.row);
    write_segment = 2'(presented.segment);
    write_last = presented.last;
    write_entry_valid = presented.entry_valid;
    write_key = presented.key;
    write_action = presented.action;
  end

  // Core edge
  always @(posedge core_clk) begin
    cycle++;
    track_core_reset();
    check_result();
    sample_key();
    sample_write_port();
    drive_key();
    drive_write_port();
  end

  // Management edge
  always @(posedge mgmt_clk) begin
    mgmt_cycle++;
    if (!mgmt_rst_n) begin
      if (!mgmt_held || mgmt_release_count > 0)
        mgmt_reset_edge = mgmt_cycle;
      mgmt_held = 1;
      mgmt_release_count = 0;
    end else if (mgmt_held) begin
      mgmt_release_count++;
      if (mgmt_release_count == 3) begin
        mgmt_held = 0;
        mgmt_release_edge = mgmt_cycle;
      end
    end
    if (((mgmt_held && mgmt_cycle >= mgmt_reset_edge + 1) || mgmt_cycle == mgmt_release_edge)
        && (reg_ack !== 1'b0 || reg_rdata !== '0))
      error("reg_ack or reg_rdata is not 0 while the management domain is in reset");
  end

  // Test sequences, kept as class methods so that the simulator compiles each once
  class bench_sequence;

    // Wait helpers
    task automatic wait_cycles(int count);
      repeat (count) @(posedge core_clk);
    endtask

    task automatic wait_mgmt(int count);
      repeat (count) @(posedge mgmt_clk);
    endtask

    task automatic wait_write_idle(int limit = 20000);
      int waited = 0;
      while (write_queue.size() > 0 || presenting || write_op_active) begin
        @(posedge core_clk);
        waited++;
        if (waited > limit)
          abort("write port operation did not end");
      end
    endtask

    task automatic drain();
      traffic = TRAFFIC_OFF;
      wait_cycles(latency + 8);
    endtask

    // Register handshake, driven and sampled on the falling edge so that no input moves at a sampling edge
    task automatic reg_begin(bit write, bit [7:0] address, bit [31:0] data);
      @(negedge mgmt_clk);
      reg_req = 1'b1;
      reg_write = write;
      reg_addr = address;
      reg_wdata = data;
    endtask

    task automatic reg_wait_ack(output bit [31:0] data);
      int waited = 0;
      do begin
        @(negedge mgmt_clk);
        waited++;
        if (waited > reg_patience)
          abort($sformatf("no acknowledge for address %02h", reg_addr));
      end while (reg_ack !== 1'b1);
      data = reg_rdata;
      if (reg_write && reg_rdata !== '0)
        error($sformatf("reg_rdata is %08h after a write", reg_rdata));
    endtask

    task automatic reg_end();
      int waited = 0;
      reg_req = 1'b0;
      do begin
        @(negedge mgmt_clk);
        waited++;
        if (waited > reg_patience)
          abort("reg_ack did not fall");
      end while (reg_ack !== 1'b0);
      reg_write = 1'($urandom());
      reg_addr = 8'($urandom());
      reg_wdata = $urandom();
    endtask

    task automatic reg_write_word(bit [7:0] address, bit [31:0] data);
      bit [31:0] ignored;
      reg_begin(1, address, data);
      reg_wait_ack(ignored);
      reg_end();
    endtask

    task automatic reg_read_word(bit [7:0] address, output bit [31:0] data);
      reg_begin(0, address, $urandom());
      reg_wait_ack(data);
      reg_end();
    endtask

    task automatic expect_reg(bit [7:0] address, bit [31:0] value, bit [31:0] mask, string name);
      bit [31:0] data;
      reg_read_word(address, data);
      if ((data & mask) != (value & mask))
        error($sformatf("%s reads %08h, expected %08h", name, data & mask, value & mask));
    endtask

    // Flags
    task automatic check_flags();
      expect_reg(REG_FLAGS, expected_flags, 32'h7F, "FLAGS");
      if (expected_flags != 0) begin
        reg_write_word(REG_FLAGS, expected_flags);
        expected_flags = 0;
        expect_reg(REG_FLAGS, 0, 32'hFFFF_FFFF, "FLAGS after clearing");
      end
    endtask

    // Status, with the write_ready check for a required clear
    task automatic read_status(output bit [31:0] status);
      longint ready_before;
      longint low_from;
      low_from = ready_low_from;
      reg_begin(0, REG_STATUS, 0);
      ready_before = ready_seen_edge;
      reg_wait_ack(status);
      reg_end();
      if (status[0] && low_from >= 0 && ready_before >= low_from)
        error($sformatf("write_ready was 1 at cycle %0d while a clear was required", ready_before));
      if (status[1] && !status[0])
        error("clear_running without clear_required");
    endtask

    // Configuration
    task automatic write_enable(bit value);
      bit [31:0] ignored;
      bit refused;
      refused = value && clear_required;
      enable_next = refused ? enable_state : value;
      enable_writes++;
      enable_window = 1;
      reg_begin(1, REG_CONTROL, {31'($urandom()) << 1, value});
      reg_wait_ack(ignored);
      if (refused)
        expected_flags |= FLAG_ENABLE_REFUSED;
      else
        enable_state = value;
      enable_window = 0;
      reg_end();
    endtask

    task automatic write_mode(int code);
      reg_write_word(REG_MODE, 32'(code));
      if (enable_state) begin
        expected_flags |= FLAG_LOCKED;
      end else if (code == 3) begin
        expected_flags |= FLAG_MODE_REFUSED;
      end else begin
        mode_code = code;
        model.chain = 1 << code;
        clear_required = 1;

        // Start one edge on, since a fast management clock can answer at the edge of the write itself
        ready_low_from = cycle + 1;
        empty_staging();
      end
    endtask

    task automatic write_seeds(bit [7:0] values [HASH_UNITS]);
      for (int index = 0; index < 3; index++) begin
        bit [31:0] data;
        data = $urandom();
        for (int k = 0; k < 4; k++)
          if (index * 4 + k < HASH_UNITS)
            data[8*k +: 8] = values[index * 4 + k];
        if (index == 2)
          data[31:16] = '0;
        write_seed_register(index, data);
      end
    endtask

    task automatic write_seed_register(int index, bit [31:0] data);
      reg_write_word(REG_SEED0 + 8'(index), data);
      if (enable_state)
        expected_flags |= FLAG_LOCKED;
      else
        for (int k = 0; k < 4; k++)
          if (index * 4 + k < HASH_UNITS)
            model.set_seed(index * 4 + k, data[8*k +: 8]);
    endtask

    // Seed bytes as read back, 0 for units beyond the table
    function automatic bit [31:0] seed_register_value(int index);
      bit [31:0] data = 0;
      for (int k = 0; k < 4; k++)
        if (index * 4 + k < NUM_BLOCKS)
          data[8*k +: 8] = model.seed[index * 4 + k];
      return data;
    endfunction

    task automatic write_mask(key_t mask);
      for (int index = 0; index < 13; index++)
        reg_write_word(REG_KEY_MASK0 + 8'(index), mask[32*index +: 32]);
      if (enable_state)
        expected_flags |= FLAG_LOCKED;
      else
        model.key_mask = mask;
    endtask

    task automatic check_configuration();
      expect_reg(REG_MODE, mode_code, 32'hFFFF_FFFF, "MODE");
      for (int index = 0; index < 3; index++)
        expect_reg(REG_SEED0 + 8'(index), seed_register_value(index), 32'hFFFF_FFFF,
                   $sformatf("SEED%0d", index));
      for (int index = 0; index < 13; index++)
        expect_reg(REG_KEY_MASK0 + 8'(index), model.key_mask[32*index +: 32], 32'hFFFF_FFFF,
                   $sformatf("KEY_MASK%0d", index));
    endtask

    // Table clear
    task automatic run_clear();
      bit [31:0] status;
      int polls = 0;
      bit was_required;
      bit running_seen = 0;
      was_required = clear_required;

      // While a clear is required, write_ready rising marks the end of the clear
      clear_pending = clear_required && !enable_state;
      reg_write_word(REG_COMMAND, 32'h1);
      if (enable_state) begin
        expected_flags |= FLAG_CLEAR_REFUSED;
        return;
      end
      do begin
        read_status(status);
        polls++;
        if (status[1])
          running_seen = 1;
        if (polls > 100)
          abort("table clear did not end");
      end while (status[0] || status[1]);
      if (!running_seen)
        error("STATUS.clear_running was never read as 1 during a 256-cycle clear");
      if (clear_pending || !was_required) begin
        model.clear();
        empty_staging();
        clear_pending = 0;
      end
      clear_required = 0;
      table_known = 1;
      ready_low_from = -1;
      note($sformatf("table clear ended after %0d status reads", polls));
    endtask

    // Resets
    task automatic reset_both();
      @(negedge core_clk);
      core_rst_n = 1'b0;
      mgmt_rst_n = 1'b0;
      reg_req = 1'b0;

      // Hold each reset for its own clock, since the clock ratio is a run setting
      fork
        wait_mgmt(6);
        wait_cycles(6);
      join
      @(negedge core_clk);
      core_rst_n = 1'b1;
      @(negedge mgmt_clk);
      mgmt_rst_n = 1'b1;
      wait_mgmt(4);
      wait_cycles(4);
    endtask

    // Bring the block up in one mode
    task automatic start_block(int code, bit random_seeds, bit random_mask);
      bit [7:0] seeds [HASH_UNITS];
      key_t mask;
      reset_both();
      note($sformatf("configuring chain length %0d", 1 << code));
      expect_reg(REG_STATUS, 32'h1, 32'h1F, "STATUS after reset");
      expect_reg(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after reset");
      check_configuration();
      for (int unit = 0; unit < HASH_UNITS; unit++)
        seeds[unit] = random_seeds ? 8'($urandom()) : 8'h00;
      mask = '1;
      if (random_mask)
        for (int i = 0; i < KEY_BITS; i += 32)
          mask[i +: 32] = ~($urandom() & $urandom() & $urandom() & $urandom());
      write_mode(code);
      write_seeds(seeds);
      write_mask(mask);
      run_clear();
      write_enable(1);
      check_flags();
    endtask

    // Registers other than SEED0 after a core reset
    task automatic check_reset_values();
      expect_reg(REG_CONTROL, 0, 32'hFFFF_FFFF, "CONTROL after the core reset");
      expect_reg(REG_MODE, 0, 32'hFFFF_FFFF, "MODE after the core reset");
      expect_reg(REG_SEED0 + 8'd1, 0, 32'hFFFF_FFFF, "SEED1 after the core reset");
      for (int index = 0; index < 13; index++)
        expect_reg(REG_KEY_MASK0 + 8'(index), 32'hFFFF_FFFF, 32'hFFFF_FFFF, "KEY_MASK after the core reset");
      expect_reg(REG_IND_ADDR, 0, 32'hFFFF_FFFF, "IND_ADDR after the core reset");
      expect_reg(REG_IND_STATUS, 0, 32'hFFFF_FFFF, "IND_STATUS after the core reset");
      for (int index = 0; index < 4; index++)
        expect_reg(REG_IND_DATA0 + 8'(index), 0, 32'hFFFF_FFFF, "IND_DATA after the core reset");
    endtask

    // Counters
    function automatic string counter_name(int index);
      case (index)
        COUNT_LOOKUP: return "LOOKUP_COUNT";
        COUNT_HIT: return "HIT_COUNT";
        COUNT_CORRECTED: return "CORRECTED_COUNT";
        COUNT_UNCORRECTABLE: return "UNCORRECTABLE_COUNT";
        COUNT_COMMIT: return "COMMIT_COUNT";
        default: return "STARVED_COUNT";
      endcase
    endfunction

    task automatic check_counters(bit starved_seen = 0);
      bit [31:0] value;
      string name;
      for (int index = 0; index < 6; index++) begin
        reg_read_word(REG_COUNT0 + 8'(index), value);
        name = counter_name(index);

        // Fold the expected range back below 2^32, since the counters wrap
        if (count_low[index] >= 64'h1_0000_0000) begin
          count_low[index] -= 64'h1_0000_0000;
          count_high[index] -= 64'h1_0000_0000;
        end
        if (count_high[index] >= 64'h1_0000_0000 && count_high[index] != COUNT_UNBOUNDED) begin
          if (longint'(value) < count_low[index] && longint'(value) > count_high[index] - 64'h1_0000_0000)
            error($sformatf("%s reads %0d, expected %0d to %0d modulo 2^32", name, value,
                            count_low[index], count_high[index]));
        end else if (longint'(value) < count_low[index] || longint'(value) > count_high[index])
          error($sformatf("%s reads %0d, expected %0d to %0d", name, value,
                          count_low[index], count_high[index]));
        else
          note($sformatf("%s %0d", name, value));
        if (index == COUNT_STARVED && starved_seen && value == 0)
          error("STARVED_COUNT stayed 0 although writes waited behind lookups");
      end
    endtask

    task automatic set_counter(int index, bit [31:0] value);
      count_window[index] = 1;
      count_low[index] = value;
      count_high[index] = value;
      reg_write_word(REG_COUNT0 + 8'(index), value);
      wait_cycles(latency + 2);
      count_window[index] = 0;
      count_low[index] = count_high[index] > value ? value : count_high[index];
    endtask

    // Let the starvation counter run free while writes meet lookups
    task automatic starvation_possible();
      count_high[COUNT_STARVED] = COUNT_UNBOUNDED;
    endtask

    // Entry writes through the write port
    function automatic int row_of(int way, key_t key);
      return model.row_of(way, key);
    endfunction

    task automatic queue_entry(int way, key_t key, bit [11:0] action, bit entry_valid = 1,
                               int omit = -1, int row = -1);
      key_t key_effective;
      int order [$];
      int count;
      transfer_t t;
      key_effective = model.effective(key);
      if (row < 0)
        row = (way < model.ways()) ? row_of(way, key) : $urandom_range(255);
      for (int p = 0; p < model.chain; p++)
        if (p != omit)
          order.push_back(p);
      order.shuffle();
      count = order.size();
      foreach (order[i]) begin
        t.operation = 2'd0;
        t.way = way;
        t.row = row;
        t.segment = order[i];
        t.last = (i == count - 1);
        t.entry_valid = entry_valid;
        t.key = model.segment_of(key_effective, order[i]);
        t.action = action;
        write_queue.push_back(t);
      end
      if (enable_state)
        starvation_possible();
    endtask

    task automatic queue_simple(int operation, int way, int row, bit [11:0] action, bit last = 1);
      transfer_t t;
      t.operation = 2'(operation);
      t.way = way;
      t.row = row;
      t.segment = $urandom_range(3);
      t.last = last;
      t.entry_valid = 1'($urandom());
      t.key = random_segment();
      t.action = action;
      write_queue.push_back(t);
      if (enable_state)
        starvation_possible();
    endtask

    task automatic install(int way, key_t key, bit [11:0] action, bit entry_valid = 1);
      queue_entry(way, key, action, entry_valid);
      key_pool.push_back(key);
    endtask

    // Indirect access
    task automatic write_indirect_address(int row, int block, int way, int segment);
      bit [31:0] data;
      data = 0;
      data[7:0] = 8'(row);
      data[11:8] = 4'(block);
      data[15:12] = 4'(way);
      data[17:16] = 2'(segment);
      reg_write_word(REG_IND_ADDR, data);
    endtask

    task automatic write_indirect_data(word_t word);
      for (int index = 0; index < 4; index++)
        reg_write_word(REG_IND_DATA0 + 8'(index), word[32*index +: 32]);
    endtask

    task automatic read_indirect_data(output word_t word);
      bit [31:0] data;
      for (int index = 0; index < 4; index++) begin
        reg_read_word(REG_IND_DATA0 + 8'(index), data);
        word[32*index +: 32] = data;
      end
    endtask

    task automatic write_indirect_command(int code, bit last, bit entry_valid);
      reg_write_word(REG_IND_CMD, {27'($urandom()) << 5, entry_valid, last, 3'(code)});
    endtask

    task automatic wait_indirect_idle(output bit [31:0] status);
      int polls = 0;
      do begin
        reg_read_word(REG_IND_STATUS, status);
        polls++;
        if (polls > 200)
          abort("IND_STATUS.busy did not fall");
      end while (status[0]);
    endtask

    // Run one indirect table operation, with its visibility window
    task automatic indirect_operation(int code, operation_t operation, bit last, bit entry_valid,
                                      bit refused);
      bit [31:0] status;
      bit real_operation;
      real_operation = !refused && (code != IND_STAGE || last) && code != IND_ABANDON;
      if (real_operation && operation.way >= 0) begin
        operation.source = 1;
        model.pending.push_back(operation);
      end
      if (real_operation && operation.head_lost)
        expected_flags |= FLAG_HEAD_INVALIDATED;
      if (real_operation && enable_state)
        starvation_possible();
      write_indirect_command(code, last, entry_valid);
      if (refused)
        expected_flags |= FLAG_INDIRECT_REFUSED;
      wait_indirect_idle(status);
      if (real_operation) begin
        for (int i = 0; i < model.pending.size(); i++)
          if (model.pending[i].source == 1) begin
            model.apply(model.pending[i]);
            model.pending.delete(i);
            break;
          end
        if (operation.way >= 0)
          count_low[COUNT_COMMIT]++;
        count_high[COUNT_COMMIT]++;
        empty_staging();
      end
    endtask

    task automatic indirect_entry(int way, key_t key, bit [11:0] action, bit entry_valid = 1,
                                  bit refused = 0);
      key_t key_effective;
      int row;
      int order [$];
      word_t data;
      operation_t operation;
      key_effective = model.effective(key);
      row = (way < model.ways()) ? row_of(way, key) : $urandom_range(255);
      for (int p = 0; p < model.chain; p++)
        order.push_back(p);
      order.shuffle();
      foreach (order[i]) begin
        write_indirect_address(row, $urandom_range(15), way, order[i]);
        data = {12'($urandom()), 12'h000, model.segment_of(key_effective, order[i])};
        data[115:104] = action;
        write_indirect_data(data);
        if (!refused) begin
          staged[order[i]] = model.segment_of(key_effective, order[i]);
          staged_received[order[i]] = 1'b1;
        end
        if (i < order.size() - 1) begin
          write_indirect_command(IND_STAGE, 0, entry_valid);
          if (refused)
            expected_flags |= FLAG_INDIRECT_REFUSED;
        end else begin
          operation = model.entry_operation(way, row, staged, action, entry_valid);
          indirect_operation(IND_STAGE, operation, 1, entry_valid, refused);
        end
      end
      if (!refused)
        key_pool.push_back(key);
    endtask

    task automatic indirect_delete(int way, int row, bit refused = 0);
      write_indirect_address(row, $urandom_range(15), way, $urandom_range(3));
      indirect_operation(IND_DELETE, model.delete_operation(way, row), 1, 1'($urandom()), refused);
    endtask

    task automatic indirect_action(int way, int row, bit [11:0] action, bit refused = 0);
      word_t data;
      write_indirect_address(row, $urandom_range(15), way, $urandom_range(3));
      data = random_word();
      data[115:104] = action;
      write_indirect_data(data);
      indirect_operation(IND_ACTION, model.action_operation(way, row, action), 1, 1'($urandom()),
                         refused);
    endtask

    task automatic indirect_raw_write(int block, int row, word_t word);
      bit [31:0] status;
      bit refused;
      refused = enable_state;
      write_indirect_address(row, block, $urandom_range(15), $urandom_range(3));
      write_indirect_data(word);
      write_indirect_command(IND_RAW_WRITE, 1'($urandom()), 1'($urandom()));
      wait_indirect_idle(status);
      if (refused)
        expected_flags |= FLAG_INDIRECT_REFUSED;
      else
        model.raw_write(block, row, word);
    endtask

    // Collect the words that a read of one block may return
    task automatic read_candidates(int block, int row, ref word_t words [$], ref word_t cares [$]);
      int position;
      words.push_back(model.words[block][row]);
      cares.push_back(model.care[block][row]);
      for (int i = 0; i < model.pending.size(); i++) begin
        position = block - model.pending[i].way * model.pending[i].length;
        if (model.pending[i].way >= 0 && model.pending[i].row == row
            && position >= 0 && position < model.pending[i].length) begin
          words.push_back(model.pending[i].after[position]);
          cares.push_back(model.pending[i].after_care[position]);
        end
      end
    endtask

    // Read one word back and compare it with the model
    task automatic check_indirect_read(int block, int row);
      bit [31:0] status;
      word_t word;
      word_t words [$];
      word_t cares [$];
      decoded_t decoded;
      bit matched;
      string text;
      write_indirect_address(row, block, $urandom_range(15), $urandom_range(3));
      if (block < NUM_BLOCKS)
        read_candidates(block, row, words, cares);
      write_indirect_command(IND_READ, 1'($urandom()), 1'($urandom()));
      wait_indirect_idle(status);
      if (block < NUM_BLOCKS)
        read_candidates(block, row, words, cares);
      read_indirect_data(word);
      if (!table_known || block >= NUM_BLOCKS)
        return;
      matched = 0;
      text = "";
      foreach (words[i]) begin
        decoded = hsiao_decode(words[i]);
        if (status[2:1] == {decoded.uncorrectable, decoded.corrected}
            && (decoded.uncorrectable || ((word ^ decoded.corrected_word) & cares[i]) == 0))
          matched = 1;
        text = {text, $sformatf(" %032h status %0h", decoded.corrected_word,
                                {decoded.uncorrectable, decoded.corrected, 1'b0})};
      end
      if (!matched)
        error($sformatf("indirect read of block %0d row %0d gave %032h status %0h, expected%s",
                        block, row, word, status[2:0], text));
    endtask

    task automatic check_chain_read(int way, int row);
      for (int p = 0; p < model.chain; p++)
        check_indirect_read(way * model.chain + p, row);
    endtask

    // Pick keys that land on different rows of their ways
    function automatic bit row_taken(int way, int row, int used_ways [$], int used_rows [$]);
      foreach (used_ways[i])
        if (used_ways[i] == way && used_rows[i] == row)
          return 1;
      return 0;
    endfunction

    // Workload
    task automatic run_workload();
      longint window_start;
      longint window_results;
      longint window_cycles;
      real rate;
      int installs = 0;
      start_block(1, 1, 0);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 70;
      scramble_ignored = 0;
      idle_garbage = 0;
      note("installing the first entries under traffic");
      for (int i = 0; i < 48; i++)
        install($urandom_range(model.ways() - 1), random_key(), 12'($urandom()));
      wait_write_idle();
      note("steady traffic with entry writes");
      window_cycles = 16384;
      window_start = cycle;
      window_results = results_seen;
      while (cycle < window_start + window_cycles) begin
        if (write_queue.size() < 4) begin
          case ($urandom_range(9))
            0: queue_simple(2, $urandom_range(model.ways() - 1),
                            row_of(0, pool_key()), 12'($urandom()));
            1: queue_simple(1, $urandom_range(model.ways() - 1), $urandom_range(255), 0);
            default: install($urandom_range(model.ways() - 1), random_key(), 12'($urandom()));
          endcase
          installs++;
          if (key_pool.size() > 256)
            void'(key_pool.pop_front());
        end
        @(posedge core_clk);
      end
      window_results = results_seen - window_results;
      rate = real'(window_results) * 1000.0 / (real'(window_cycles) * core_period_ns);
      note($sformatf("%0d results in %0d cycles, %0d operations queued", window_results,
                     window_cycles, installs));
      $display("FIGURE lookups_per_us %0.1f", rate);
      if (rate < 980.0)
        error($sformatf("throughput %0.1f lookups per us is below 980", rate));
      wait_write_idle();
      drain();
      check_counters(1);
      check_flags();
    endtask

    // Chains of one length
    task automatic run_chain(int code);
      int length;
      int ways;
      key_t key;
      key_t variant;
      key_t difference;
      int way;
      int row;
      bit [31:0] data;
      length = 1 << code;
      start_block(code, 1, 1);
      ways = model.ways();
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 70;

      note("installing entries in every way");
      for (int i = 0; i < 3 * ways; i++)
        install(i % ways, random_key(), 12'($urandom()));
      wait_write_idle();
      for (int i = 0; i < 2; i++)
        check_chain_read(i, row_of(i, key_pool[i]));
      wait_cycles(200);

      note("one key in two ways");
      key = random_key();
      install(ways - 1, key, 12'h5A5);
      wait_write_idle();
      wait_cycles(100);
      if (ways > 1) begin
        install(0, key, 12'hA5A);
        wait_write_idle();
        wait_cycles(100);
        queue_simple(1, 0, row_of(0, key), 0);
        wait_write_idle();
        wait_cycles(100);
      end

      note("keys that differ in one segment only");
      for (int position = 0; position < length; position++) begin
        way = $urandom_range(ways - 1);
        key = random_key();
        install(way, key, 12'($urandom()));
        difference = model.row_preserving_difference(way, position);
        variant = key ^ difference;
        key_pool.push_back(variant);
        wait_write_idle();
        wait_cycles(150);
        install(way, variant, 12'($urandom()));
        wait_write_idle();
        wait_cycles(150);
        install(way, key, 12'($urandom()));
        wait_write_idle();
        wait_cycles(100);
      end

      if (length > 1) begin
        note("entry with a segment left out");
        way = $urandom_range(ways - 1);
        key = random_key();
        install(way, key, 12'($urandom()));
        wait_write_idle();
        variant = key ^ model.row_preserving_difference(way, length - 1);
        queue_entry(way, variant, 12'($urandom()), 1, length - 1);
        key_pool.push_back(variant);
        wait_write_idle();
        wait_cycles(100);
        check_flags();
      end

      note("ignored transfers and operations");
      key = random_key();
      install(0, key, 12'($urandom()));
      wait_write_idle();
      queue_simple(3, 0, row_of(0, key), 12'($urandom()));
      queue_simple(1, 0, row_of(0, key), 0, 0);
      queue_simple(2, 0, row_of(0, key), 12'($urandom()), 0);
      if (ways < NUM_BLOCKS) begin
        queue_simple(1, ways, row_of(0, key), 0);
        queue_entry(NUM_BLOCKS - 1, key, 12'($urandom()));
      end
      if (length < 4) begin
        transfer_t t;
        t.operation = 0;
        t.way = 0;
        t.row = row_of(0, key);
        t.segment = 3;
        t.last = 0;
        t.entry_valid = 1;
        t.key = random_segment();
        t.action = 0;
        write_queue.push_back(t);
        install(0, key, 12'($urandom()));
      end
      wait_write_idle();
      wait_cycles(100);

      note("deletes, action updates and invalid entries");
      for (int i = 0; i < 2 * ways; i++) begin
        key = pool_key();
        way = $urandom_range(ways - 1);
        case (i % 3)
          0: queue_simple(1, way, row_of(way, key), 0);
          1: queue_simple(2, way, row_of(way, key), 12'($urandom()));
          default: install(way, random_key(), 12'($urandom()), 0);
        endcase
      end
      wait_write_idle();

      note("writes starved by full traffic");
      install(0, random_key(), 12'($urandom()));
      traffic = TRAFFIC_FULL;
      wait_cycles(300);
      traffic = TRAFFIC_WORKLOAD;
      wait_write_idle();
      wait_cycles(100);

      note("counter write under traffic");
      count_window[COUNT_LOOKUP] = 1;
      count_low[COUNT_LOOKUP] = 32'h1000_0000;
      count_high[COUNT_LOOKUP] = 32'h1000_0000;
      reg_write_word(REG_COUNT0 + 8'(COUNT_LOOKUP), 32'h1000_0000);
      wait_cycles(latency + 2);
      count_window[COUNT_LOOKUP] = 0;
      wait_cycles(200);

      drain();
      check_counters(1);

      note("counters wrap");
      set_counter(COUNT_LOOKUP, 32'hFFFF_FF00);
      set_counter(COUNT_HIT, 32'hFFFF_FFF0);
      traffic = TRAFFIC_WORKLOAD;
      wait_cycles(400);
      drain();
      check_counters();
      for (int index = 0; index < 6; index++)
        set_counter(index, 32'h0100_0000 * (index + 1) + $urandom_range(1000));
      check_counters();
      check_flags();
      check_configuration();
    endtask

    // Updates that share a segment with a live entry
    task automatic run_update();
      key_t base;
      key_t variant;
      key_t entry;
      int row;
      for (int code = 1; code <= 2; code++) begin
        int length;
        length = 1 << code;
        if (code == 1) begin
          start_block(code, 1, 0);
        end else begin
          write_enable(0);
          write_mode(code);
          run_clear();
          write_enable(1);
          check_flags();
        end
        key_pool.delete();
        pool_percent = 90;
        traffic = TRAFFIC_GAPS;
        gap_length = 2;
        note($sformatf("chain length %0d: installs sharing segment 0 with a live entry", length));
        base = random_key();
        install(0, base, 12'h111);
        wait_write_idle();
        for (int i = 0; i < 20; i++) begin
          gap_length = 2 + (i % 4);
          variant = base ^ model.row_preserving_difference(0, 1 + (i % (length - 1)));
          if (i % 5 == 4)
            variant = base;
          install(0, variant, 12'(i + 12'h200));
          wait_write_idle();
          wait_cycles($urandom_range(40));
        end
        check_chain_read(0, row_of(0, base));
      end

      note("action updates under full traffic");
      traffic = TRAFFIC_WORKLOAD;
      key_pool.delete();
      pool_percent = 95;
      entry = random_key();
      install(1, entry, 12'h300);
      wait_write_idle();
      row = row_of(1, entry);
      for (int i = 0; i < 24; i++)
        queue_simple(2, 1, row, 12'(12'h400 + i));
      wait_write_idle();
      wait_cycles(50);
      for (int i = 0; i < 6; i++) begin
        indirect_action(1, row, 12'(12'h500 + i));
        wait_cycles($urandom_range(30));
      end
      check_chain_read(1, row);
      drain();
      check_counters(1);
      check_flags();
    endtask

    // Single and double errors
    task automatic run_errors();
      key_t keys [8];
      int ways_used [$];
      int rows_used [$];
      int way;
      int row;
      int head;
      word_t head_word;
      word_t tail_word;
      reset_both();
      note("raw words with single and double errors");
      begin
        bit [7:0] seeds [HASH_UNITS];
        foreach (seeds[unit])
          seeds[unit] = 8'($urandom());
        write_mode(1);
        write_seeds(seeds);
      end
      run_clear();
      for (int i = 0; i < 8; i++) begin
        way = i % model.ways();
        do begin
          keys[i] = random_key();
          row = row_of(way, keys[i]);
        end while (row_taken(way, row, ways_used, rows_used));
        ways_used.push_back(way);
        rows_used.push_back(row);
        head = way * 2;
        head_word = make_word(model.segment_of(keys[i], 0), 3'(i), 1'b1, 12'(12'h700 + i));
        tail_word = make_word(model.segment_of(keys[i], 1), 3'(i), 1'b1, 12'h000);
        case (i)
          0: head_word[5] ^= 1'b1;
          1: tail_word[123] ^= 1'b1;
          2: head_word[110] ^= 1'b1;
          3: begin tail_word[3] ^= 1'b1; tail_word[77] ^= 1'b1; end
          4: begin head_word[10] ^= 1'b1; head_word[121] ^= 1'b1; end
          5: head_word[105] ^= 1'b1;
          6: begin head_word[0] ^= 1'b1; head_word[1] ^= 1'b1; end
          default: ;
        endcase
        indirect_raw_write(head, row, head_word);
        indirect_raw_write(head + 1, row, tail_word);
        key_pool.push_back(keys[i]);
      end
      indirect_raw_write(9, 3, '1);
      indirect_raw_write(15, 4, '1);
      note("reading the words back");
      for (int i = 0; i < 8; i++)
        check_chain_read(ways_used[i], rows_used[i]);
      check_flags();

      note("lookups of damaged entries");
      write_enable(1);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 80;
      wait_cycles(1500);
      drain();
      check_counters();

      note("action updates of heads with a corrected error");
      traffic = TRAFFIC_WORKLOAD;
      queue_simple(2, ways_used[5], rows_used[5], 12'h7B5);
      queue_simple(2, ways_used[0], rows_used[0], 12'h7B0);
      wait_write_idle(4000);
      wait_cycles(300);
      check_chain_read(ways_used[5], rows_used[5]);

      note("entry writes over damaged heads and tails");
      traffic = TRAFFIC_WORKLOAD;
      install(ways_used[4], keys[4], 12'h7A4);
      wait_write_idle(4000);
      queue_simple(2, ways_used[6], rows_used[6], 12'h7A6);
      wait_write_idle(4000);
      install(ways_used[3], keys[3], 12'h7A3);
      wait_write_idle(4000);
      install(ways_used[0], keys[0] ^ model.row_preserving_difference(ways_used[0], 1), 12'h7A0);
      wait_write_idle(4000);
      wait_cycles(500);
      drain();
      check_chain_read(ways_used[4], rows_used[4]);
      check_chain_read(ways_used[6], rows_used[6]);
      check_chain_read(ways_used[3], rows_used[3]);
      check_chain_read(ways_used[0], rows_used[0]);
      check_counters(1);

      note("raw write refused while enabled");
      indirect_raw_write(1, rows_used[0], '0);
      check_chain_read(ways_used[0], rows_used[0]);
      check_flags();
      set_counter(COUNT_UNCORRECTABLE, 5);
      set_counter(COUNT_CORRECTED, 7);
      check_counters();

      note("single errors across the word at chain length 1");
      write_enable(0);
      write_mode(0);
      run_clear();
      key_pool.delete();
      ways_used.delete();
      rows_used.delete();
      for (int position = 0; position < 128; position += 3) begin
        key_t key;
        way = (position / 3) % NUM_BLOCKS;
        do begin
          key = random_key();
          row = row_of(way, key);
        end while (row_taken(way, row, ways_used, rows_used));
        ways_used.push_back(way);
        rows_used.push_back(row);
        head_word = make_word(model.segment_of(model.effective(key), 0), 3'($urandom()), 1'b1,
                              12'($urandom()));
        head_word[position] ^= 1'b1;
        indirect_raw_write(way, row, head_word);
        key_pool.push_back(key);
      end
      for (int i = 0; i < 6; i++)
        check_indirect_read(ways_used[7 * i], rows_used[7 * i]);

      note("double errors in every block at chain length 1");
      for (int block = 0; block < NUM_BLOCKS; block++) begin
        key_t key;
        int first;
        int second;
        do begin
          key = random_key();
          row = row_of(block, key);
        end while (row_taken(block, row, ways_used, rows_used));
        ways_used.push_back(block);
        rows_used.push_back(row);
        head_word = make_word(model.segment_of(model.effective(key), 0), 3'($urandom()), 1'b1,
                              12'($urandom()));
        first = $urandom_range(127);
        second = (first + $urandom_range(1, 127)) % 128;
        head_word[first] ^= 1'b1;
        head_word[second] ^= 1'b1;
        indirect_raw_write(block, row, head_word);
        check_indirect_read(block, row);
        key_pool.push_back(key);
      end
      write_enable(1);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 90;
      wait_cycles(1500);
      drain();
      check_counters();
      check_flags();
    endtask

    // Mode changes and locked configuration
    task automatic run_mode();
      bit [7:0] seeds [HASH_UNITS];
      bit [31:0] status;
      key_t key;
      int row;
      start_block(0, 1, 1);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 80;
      note("entries at chain length 1");
      for (int i = 0; i < 16; i++)
        install(i % 8, random_key(), 12'($urandom()));
      wait_write_idle();
      wait_cycles(200);

      note("configuration writes while enabled");
      write_mode(1);
      foreach (seeds[unit])
        seeds[unit] = 8'($urandom());
      write_seeds(seeds);
      write_mask(random_key());
      run_clear();
      wait_cycles(200);
      expect_reg(REG_FLAGS, FLAG_LOCKED | FLAG_CLEAR_REFUSED, 32'hFFFF_FFFF, "FLAGS after locked writes");

      // Clear one flag at a time
      reg_write_word(REG_FLAGS, FLAG_LOCKED);
      expect_reg(REG_FLAGS, FLAG_CLEAR_REFUSED, 32'hFFFF_FFFF, "FLAGS after clearing locked");
      expected_flags = FLAG_CLEAR_REFUSED;
      check_flags();
      check_configuration();

      note("unlisted addresses");
      for (int i = 0; i < 8; i++) begin
        bit [7:0] address;
        case (i)
          0: address = 8'h05;
          1: address = 8'h0B;
          2: address = 8'h1D;
          3: address = 8'h26;
          4: address = 8'h33;
          5: address = 8'h38;
          6: address = 8'h80;
          default: address = 8'hFF;
        endcase
        reg_write_word(address, $urandom());
        expect_reg(address, 0, 32'hFFFF_FFFF, $sformatf("unlisted address %02h", address));
      end
      expect_reg(REG_CONTROL, 1, 32'hFFFF_FFFF, "CONTROL");
      check_flags();
      check_configuration();

      note("disable under traffic");
      write_enable(0);
      wait_cycles(300);
      write_mode(3);
      check_flags();
      expect_reg(REG_MODE, 0, 32'hFFFF_FFFF, "MODE after a refused write");

      note("mode change with entries installed");
      write_mode(2);
      expect_reg(REG_STATUS, 32'h1, 32'h03, "STATUS after a mode write");
      key = random_key();
      row = row_of(0, key);
      queue_entry(0, key, 12'h321);
      key_pool.push_back(key);
      wait_cycles(100);
      if (write_queue.size() + presenting != 4)
        error("write port took a transfer while a clear was required");
      write_enable(1);
      check_flags();
      expect_reg(REG_CONTROL, 0, 32'h1, "CONTROL after a refused enable");
      foreach (seeds[unit])
        seeds[unit] = 8'($urandom());
      write_seeds(seeds);
      write_mask('1);
      run_clear();
      wait_write_idle();
      check_chain_read(0, row);
      write_enable(1);
      check_flags();
      for (int i = 0; i < 6; i++)
        install(i % 2, random_key(), 12'($urandom()));
      wait_write_idle();
      wait_cycles(400);

      note("mode write while an operation runs");
      write_enable(0);
      key = random_key();
      row = row_of(1, key);
      write_gap_percent = 90;
      queue_entry(1, key, 12'h654);
      write_mode(1);
      write_gap_percent = 0;
      wait_cycles(50);
      run_clear();
      wait_write_idle();
      for (int block = 0; block < NUM_BLOCKS; block++)
        check_indirect_read(block, row);
      write_enable(1);
      wait_cycles(300);
      drain();
      read_status(status);
      if (status[4:0] != 0)
        error($sformatf("STATUS reads %02h at rest", status[4:0]));
      check_flags();
      check_configuration();
    endtask

    // Register-port entry writes and staging ownership
    task automatic run_indirect();
      key_t key;
      word_t data_kept;
      word_t data_now;
      bit [31:0] status;
      int row;
      start_block(1, 1, 1);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 75;

      note("entries through the register port under traffic");
      for (int i = 0; i < 6; i++)
        indirect_entry(i % 4, random_key(), 12'($urandom()));
      for (int i = 0; i < 3; i++)
        check_chain_read(i, row_of(i, key_pool[i]));
      indirect_delete(0, row_of(0, key_pool[0]));
      indirect_action(1, row_of(1, key_pool[1]), 12'hBEE);
      indirect_entry(2, random_key(), 12'h0AB, 0);
      check_chain_read(1, row_of(1, key_pool[1]));

      note("raw write while enabled");
      row = row_of(3, key_pool[3]);
      indirect_raw_write(6, row, '1);
      check_chain_read(3, row);
      check_flags();

      note("register port owns the staging buffer");
      write_indirect_address(77, 0, 2, 1);
      write_indirect_data({24'h0, random_segment()});
      write_indirect_command(IND_STAGE, 0, 1);
      expect_reg(REG_STATUS, 32'h08, 32'h18, "STATUS with register staging");
      forbid_transfer = 1;
      install(3, random_key(), 12'hC3C);
      wait_cycles(300);
      forbid_transfer = 0;
      write_indirect_command(IND_ABANDON, 0, 0);
      wait_indirect_idle(status);
      wait_write_idle();
      wait_cycles(100);

      note("entry staged after an abandon");
      write_indirect_address(77, 0, 2, 0);
      write_indirect_data({24'h0, random_segment()});
      write_indirect_command(IND_STAGE, 1, 1);
      wait_indirect_idle(status);
      expected_flags |= FLAG_ENTRY_DROPPED;
      check_chain_read(2, 77);
      check_flags();

      note("write port owns the staging buffer");
      key = random_key();
      begin
        transfer_t t;
        t.operation = 0;
        t.way = 1;
        t.row = row_of(1, key);
        t.segment = 1;
        t.last = 0;
        t.entry_valid = 1;
        t.key = model.segment_of(model.effective(key), 1);
        t.action = 12'hD1D;
        write_queue.push_back(t);
      end
      while (write_queue.size() > 0 || presenting)
        @(posedge core_clk);
      expect_reg(REG_STATUS, 32'h10, 32'h18, "STATUS with write-port staging");
      indirect_entry(2, random_key(), 12'h111, 1, 1);
      indirect_delete(0, 5, 1);
      check_flags();
      check_chain_read(1, row_of(1, key_pool[1]));
      begin
        transfer_t t;
        t.operation = 0;
        t.way = 1;
        t.row = row_of(1, key);
        t.segment = 0;
        t.last = 1;
        t.entry_valid = 1;
        t.key = model.segment_of(model.effective(key), 0);
        t.action = 12'hD1D;
        write_queue.push_back(t);
      end
      key_pool.push_back(key);
      wait_write_idle();
      indirect_entry(2, random_key(), 12'h222);

      note("commands refused while busy");
      write_indirect_address(row_of(1, key), 3, 0, 0);
      traffic = TRAFFIC_FULL;
      wait_cycles(20);
      write_indirect_command(IND_READ, 0, 0);
      expect_reg(REG_IND_STATUS, 32'h1, 32'h1, "IND_STATUS while a read waits");
      write_indirect_command(IND_DELETE, 1, 0);
      expected_flags |= FLAG_INDIRECT_REFUSED;
      traffic = TRAFFIC_WORKLOAD;
      wait_indirect_idle(status);
      check_flags();

      note("read of a block beyond the table");
      check_indirect_read(2, row_of(1, key));
      read_indirect_data(data_kept);
      write_indirect_address(9, 9, 0, 0);
      write_indirect_command(IND_READ, 0, 0);
      wait_indirect_idle(status);
      read_indirect_data(data_now);
      if (data_now != data_kept)
        error("a read of a block beyond the table changed IND_DATA");

      note("read of a row that a commit is writing");
      for (int i = 0; i < 4; i++) begin
        key = random_key();
        install(i, key, 12'($urandom()));
        check_chain_read(i, row_of(i, key));
        wait_write_idle();
      end

      note("staging commands while a write-port delete or action update waits");
      for (int operation = 1; operation <= 2; operation++) begin
        key_t target;
        key = random_key();
        install(1, key, 12'($urandom()));
        target = random_key();
        install(2, target, 12'($urandom()));
        wait_write_idle();
        traffic = TRAFFIC_FULL;
        queue_simple(operation, 1, row_of(1, key), 12'($urandom()));
        while (write_queue.size() > 0 || presenting)
          @(posedge core_clk);
        expect_reg(REG_STATUS, 32'h10, 32'h18, "STATUS with a write-port operation waiting");
        indirect_entry(2, random_key(), 12'($urandom()), 1, 1);
        indirect_delete(2, row_of(2, target), 1);
        indirect_action(2, row_of(2, target), 12'($urandom()), 1);
        expect_reg(REG_STATUS, 32'h10, 32'h18, "STATUS after refused staging commands");
        check_flags();
        traffic = TRAFFIC_WORKLOAD;
        wait_write_idle();
        check_chain_read(2, row_of(2, target));
        check_chain_read(1, row_of(1, key));
      end

      note("staging command against a write-port delete or action update at nearby edges");
      begin
        int latest = 0;
        bit stage_won = 0;

        // Find the first delay at which the stage lands ahead of the write-port operation
        for (int delay = 2; delay < 40 && !stage_won; delay++) begin
          staging_race(delay, 1, stage_won);
          latest = delay;
        end
        if (!stage_won)
          error("the write-port operation was taken ahead of the stage at every delay");

        // Repeat the delays around it, where both ports claim the buffer at one edge
        for (int trial = 0; trial < 18; trial++)
          staging_race(latest - trial % 3, 1 + trial % 2, stage_won);
      end
      drain();
      check_counters(1);
      check_flags();
    endtask

    // Race a register-port stage against a write-port delete or action update.
    // Full traffic keeps the write-port operation waiting past the acknowledge, so exactly one
    // port can own the staging buffer whatever the edge at which the core performs the command.
    task automatic staging_race(int delay, int operation, output bit stage_won);
      key_t key;
      int way;
      int segment;
      longint request_edge;
      longint answer_edge;
      longint taken_before;
      bit [31:0] ignored;
      bit [31:0] status;
      bit [31:0] flags;
      bit refused;
      bit owned;
      bit transfer_seen;
      wait_write_idle();
      key = pool_key();
      way = $urandom_range(model.ways() - 1);
      segment = $urandom_range(model.chain - 1);
      write_indirect_address($urandom_range(255), $urandom_range(15), $urandom_range(model.ways() - 1),
                             segment);
      write_indirect_data({24'($urandom()), random_segment()});

      // Raise the command, then offer the write-port operation some cycles later
      traffic = TRAFFIC_FULL;
      wait_cycles($urandom_range(3));
      taken_before = transfers_taken;
      reg_begin(1, REG_IND_CMD, {27'($urandom()) << 5, 1'b1, 1'b0, 3'(IND_STAGE)});
      request_edge = cycle;
      wait_cycles(delay);
      queue_simple(operation, way, row_of(way, key), 12'($urandom()));
      reg_wait_ack(ignored);
      answer_edge = cycle;
      reg_end();
      read_status(status);
      reg_read_word(REG_FLAGS, flags);
      transfer_seen = transfers_taken != taken_before;
      refused = flags[2];
      owned = status[3];
      note($sformatf("stage raised at %0d, answered at %0d, transfer %s, stage %s", request_edge,
                     answer_edge, transfer_seen ? $sformatf("taken at %0d", transfer_edge) : "waiting",
                     refused ? "refused" : "taken"));

      // Check that exactly one port took the buffer
      if (refused == owned)
        error($sformatf("STATUS.staging_register %0d with FLAGS.indirect_refused %0d", owned, refused));
      else if (owned && transfer_seen)
        error("both the register-port stage and the write-port operation were taken");
      else if (refused && !(transfer_seen && transfer_edge <= answer_edge))
        error("stage refused with no write-port operation waiting");

      stage_won = owned && !refused;

      // Release the buffer
      if (refused) begin
        expected_flags |= FLAG_INDIRECT_REFUSED;
      end else begin
        forbid_transfer = 1;
        wait_cycles(40);
        forbid_transfer = 0;
        write_indirect_command(IND_ABANDON, 0, 0);
        empty_staging();
      end
      traffic = TRAFFIC_WORKLOAD;
      wait_write_idle();
      check_flags();
    endtask

    // Core reset alone in mid-traffic
    task automatic run_core_reset();
      bit [31:0] seed_value;
      bit access_done;
      bit [31:0] status;
      bit [31:0] data;
      start_block(1, 1, 1);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 70;
      for (int i = 0; i < 12; i++)
        install(i % 4, random_key(), 12'($urandom()));
      wait_write_idle();
      write_indirect_address(12, 3, 1, 1);
      write_indirect_data(random_word());
      for (int round = 0; round < 3; round++) begin
        note($sformatf("core reset %0d with writes and a register access pending", round));

        // Leave the register port staging an entry in the last round
        if (round == 2) begin
          wait_write_idle();
          write_indirect_address(40, 0, 1, 1);
          write_indirect_data({24'h0, random_segment()});
          write_indirect_command(IND_STAGE, 0, 1);
          expect_reg(REG_STATUS, 32'h08, 32'h08, "STATUS with register staging");
        end
        for (int i = 0; i < 6; i++)
          install(i % 4, random_key(), 12'($urandom()));
        wait_cycles(20 + 37 * round);

        // Raise an access before, during or at the end of the reset
        seed_value = $urandom();
        access_done = 0;
        fork
          begin
            bit [31:0] ignored;
            if (round == 1)
              wait (core_held);
            if (round == 2)
              wait (core_held && core_release_count > 0);
            reg_begin(1, REG_SEED0, seed_value);
            reg_wait_ack(ignored);
            reg_end();
            access_done = 1;
          end
        join_none
        if (round == 0)
          wait_mgmt(2);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        traffic = TRAFFIC_FULL;
        wait_cycles(6 + 4 * round);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        do
          @(negedge core_clk);
        while (core_held);
        if (!key_at_release)
          error("no key in the first cycle after the core reset");
        traffic = TRAFFIC_WORKLOAD;

        // Status once the access has been performed
        wait (access_done);
        note("access after the core reset done");
        read_status(status);
        if (status[4:0] != 5'h01)
          error($sformatf("STATUS reads %02h after the core reset", status[4:0]));

        // A write performed before the reset is undone by it, one held back is performed after it
        reg_read_word(REG_SEED0, data);
        if (data != seed_value && !(round == 0 && data == 0))
          error($sformatf("SEED0 reads %08h after the core reset, expected %08h", data, seed_value));
        model.set_seed(0, data[7:0]);
        model.set_seed(1, data[15:8]);
        model.set_seed(2, data[23:16]);
        model.set_seed(3, data[31:24]);
        check_flags();
        check_counters();
        check_reset_values();

        // Bring the table back
        write_enable(1);
        check_flags();
        write_mode(1);
        run_clear();
        write_enable(1);
        check_flags();
        for (int i = 0; i < 8; i++)
          install(i % 4, random_key(), 12'($urandom()));
        wait_write_idle();
        wait_cycles(200);
      end
      drain();
      check_counters(1);
    endtask

    // Management reset alone with an access pending
    task automatic run_mgmt_reset();
      bit [31:0] data;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [31:0] ignored;
      start_block(1, 1, 0);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 70;
      for (int i = 0; i < 8; i++)
        install(i % 4, random_key(), 12'($urandom()));
      old_value = 32'h0001_2345;
      reg_write_word(REG_IND_ADDR, old_value);
      for (int round = 0; round < 14; round++) begin
        bit performed;
        bit pending_read;
        pending_read = round % 2;
        new_value = 32'h0002_0000 | 32'($urandom_range(16'hFFFF));
        if (new_value == old_value)
          new_value ^= 1;
        if (pending_read)
          note($sformatf("management reset %0d, %0d cycles into a read", round, round / 2 * 2 + 1));
        else
          note($sformatf("management reset %0d, %0d cycles into a write", round, round / 2 * 2 + 1));
        for (int i = 0; i < 2; i++)
          install($urandom_range(3), random_key(), 12'($urandom()));

        // Raise the access and reset the management side part-way through
        performed = 0;
        if (pending_read)
          reg_begin(0, REG_IND_ADDR, 0);
        else
          reg_begin(1, REG_IND_ADDR, new_value);
        for (int i = 0; i < round / 2 * 2 + 1; i++) begin
          @(negedge mgmt_clk);
          if (reg_ack === 1'b1)
            performed = 1;
        end
        mgmt_rst_n = 1'b0;
        reg_req = 1'b0;
        wait_mgmt(4 + round % 3);
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b1;
        @(negedge mgmt_clk);

        // Access in the first cycle after the reset
        if (pending_read) begin
          reg_begin(1, REG_IND_ADDR, new_value);
          reg_wait_ack(ignored);
          reg_end();
          old_value = new_value;
          reg_read_word(REG_IND_ADDR, data);
          if (data != new_value)
            error($sformatf("IND_ADDR reads %08h after a write that followed the reset, expected %08h",
                            data, new_value));
        end else begin
          reg_begin(0, REG_IND_ADDR, 0);
          reg_wait_ack(data);
          reg_end();
          if (data != old_value && data != new_value)
            error($sformatf("first read after the management reset gave %08h, expected %08h or %08h",
                            data, old_value, new_value));
          if (performed && data != new_value)
            error("an acknowledged write was lost in the management reset");
          if (data == new_value && performed)
            note("pending write kept after its acknowledge");
          else if (data == new_value)
            note("pending write kept");
          else
            note("pending write dropped");
          old_value = data;
        end
        expect_reg(REG_IND_ADDR, old_value, 32'hFFFF_FFFF, "IND_ADDR");
      end
      wait_write_idle();
      drain();
      check_counters(1);
      check_flags();
    endtask

    // Every port offered through a core reset and in the first cycle after it
    task automatic run_core_reset_access();
      int used_ways [$];
      int used_rows [$];
      start_block(1, 1, 1);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 70;
      for (int round = 0; round < 4; round++) begin
        key_t key;
        key_t held_key;
        int way;
        int length;
        int kept;
        longint taken_before;
        bit [31:0] seed_value;
        bit [31:0] status;
        bit access_done;

        // Install six entries that the reset must leave in the SRAM, then four on other rows
        // that are still being written when it comes
        note($sformatf("core reset access %0d: entries at rest", round));
        key_pool.delete();
        used_ways.delete();
        used_rows.delete();
        length = model.chain;
        kept = 6;
        for (int i = 0; i < kept + 4; i++) begin
          if (i == kept)
            wait_write_idle();
          do begin
            key = random_key();
            way = $urandom_range(model.ways() - 1);
          end while (row_taken(way, row_of(way, key), used_ways, used_rows));
          used_ways.push_back(way);
          used_rows.push_back(row_of(way, key));
          install(way, key, 12'($urandom()));
        end
        wait_cycles(12 + 9 * round);

        // Reset the core under full traffic
        note($sformatf("core reset access %0d: reset with %0d transfers queued, operation %s", round,
                       write_queue.size() + presenting, write_op_active ? "running" : "idle"));
        @(negedge core_clk);
        core_rst_n = 1'b0;
        traffic = TRAFFIC_FULL;
        wait (core_held);

        // Offer an entry on the write port from inside the reset
        held_key = random_key();
        offer_in_reset = 1;
        taken_before = transfers_taken;
        queue_entry(0, held_key, 12'($urandom()));
        wait_cycles(6);

        // Raise a register write inside the reset, at its release or just after it
        seed_value = $urandom();
        access_done = 0;
        fork
          begin
            int waited = 0;
            if (round == 2)
              wait (core_held && core_release_count > 0);
            if (round == 3)
              wait (!core_held);
            reg_begin(1, REG_SEED0 + 8'd1, seed_value);
            do begin
              @(negedge mgmt_clk);
              waited++;
              if (reg_ack === 1'b1 && core_held)
                error("reg_ack rose while the core was in reset");
              if (waited > reg_patience)
                abort("no acknowledge for the register write around the core reset");
            end while (reg_ack !== 1'b1);
            reg_end();
            access_done = 1;
          end
        join_none
        if (round < 2) begin
          wait (reg_req === 1'b1);
          repeat (round == 0 ? 40 : 2)
            @(negedge core_clk);
        end else begin
          wait_cycles(4);
          @(negedge core_clk);
        end
        core_rst_n = 1'b1;
        do
          @(negedge core_clk);
        while (core_held);
        if (!key_at_release)
          error("no key in the first cycle after the core reset");
        traffic = TRAFFIC_WORKLOAD;
        wait (access_done);

        // Check that the write waited for the release and was performed once
        if (transfers_taken != taken_before)
          error("write port took a transfer while a clear was required after the core reset");
        read_status(status);
        if (status[4:0] != 5'h01)
          error($sformatf("STATUS reads %02h after the core reset", status[4:0]));
        expect_reg(REG_SEED0 + 8'd1, seed_value, 32'hFFFF_FFFF, "SEED1 written around the core reset");
        for (int k = 0; k < 4; k++)
          model.set_seed(4 + k, seed_value[8*k +: 8]);

        // Read back the entries that were at rest
        table_known = 1;
        for (int i = 0; i < kept; i++)
          for (int p = 0; p < length; p++)
            check_indirect_read(used_ways[i] * length + p, used_rows[i]);
        table_known = 0;
        note($sformatf("core reset access %0d: %0d entries read back", round, kept));

        // Let the clear end, which takes the entry offered through the reset
        run_clear();
        wait_write_idle();
        offer_in_reset = 0;
        if (transfers_taken == taken_before)
          error("the entry offered through the core reset was not taken after the clear");
        key_pool.push_back(held_key);
        check_indirect_read(0, row_of(0, held_key));
        write_enable(1);
        check_flags();
        wait_cycles(200);

        // Return to chain length 2
        write_enable(0);
        write_mode(1);
        run_clear();
        write_enable(1);
        check_flags();
      end
      drain();
      check_counters();
    endtask

    // Register accesses that the core performed before its reset
    task automatic run_core_reset_handshake();
      start_block(1, 1, 0);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 70;
      for (int round = 0; round < 8; round++) begin
        bit read_access;
        bit drop_in_reset;
        bit [31:0] value;
        bit [31:0] second_value;
        bit [31:0] answer;
        int waited;
        string access_name;
        string request_name;
        read_access = round % 2 == 0;
        drop_in_reset = (round / 2) % 2 == 1;
        value = 32'($urandom_range(32'h3FFFF, 1));
        second_value = value ^ 32'h2_A5A5;
        access_name = read_access ? "read" : "write";
        request_name = drop_in_reset ? "lowered inside it" : "held through it";
        note($sformatf("core reset handshake %0d: %s answered before the reset, request %s", round,
                       access_name, request_name));

        // Entries in flight and an access that the core has answered
        for (int i = 0; i < 4; i++)
          install(i % 4, random_key(), 12'($urandom()));
        if (read_access) begin
          reg_write_word(REG_IND_ADDR, value);
          reg_begin(0, REG_IND_ADDR, $urandom());
        end else begin
          reg_begin(1, REG_IND_ADDR, value);
        end
        reg_wait_ack(answer);
        if (read_access && answer != value)
          error($sformatf("IND_ADDR read gave %08h, expected %08h", answer, value));

        // Reset the core with the request still high
        @(negedge core_clk);
        core_rst_n = 1'b0;
        traffic = TRAFFIC_FULL;
        for (int i = 0; i < 3 + round / 4 * 3; i++) begin
          @(negedge mgmt_clk);
          if (reg_ack !== 1'b1 || reg_rdata !== answer)
            error($sformatf("reg_ack %b, reg_rdata %08h in the core reset, expected 1 and %08h",
                            reg_ack, reg_rdata, answer));
        end

        if (drop_in_reset) begin
          // Lower the request inside the reset, then raise one that must wait for the release
          reg_req = 1'b0;
          waited = 0;
          do begin
            @(negedge mgmt_clk);
            waited++;
          end while (reg_ack !== 1'b0 && waited < 8);
          if (reg_ack !== 1'b0)
            error("reg_ack did not fall in the core reset after the request fell");
          reg_write = 1'b1;
          reg_addr = REG_IND_ADDR;
          reg_wdata = second_value;
          reg_req = 1'b1;
          repeat (6) begin
            @(negedge mgmt_clk);
            if (reg_ack === 1'b1)
              error("reg_ack rose while the core was in reset");
          end
          @(negedge core_clk);
          core_rst_n = 1'b1;
          waited = 0;
          do begin
            @(negedge mgmt_clk);
            waited++;
            if (reg_ack === 1'b1 && core_held)
              error("reg_ack rose while the core was in reset");
            if (waited > reg_patience)
              abort("no acknowledge for the register write raised in the core reset");
          end while (reg_ack !== 1'b1);
          reg_end();
        end else begin
          // Hold the request through the release
          @(negedge core_clk);
          core_rst_n = 1'b1;
          do
            @(negedge core_clk);
          while (core_held);
          for (int i = 0; i < 6; i++) begin
            @(negedge mgmt_clk);
            if (reg_ack !== 1'b1 || reg_rdata !== answer)
              error($sformatf("reg_ack %b, reg_rdata %08h after the core reset with the request high, expected 1 and %08h",
                              reg_ack, reg_rdata, answer));
          end
          reg_end();
        end
        traffic = TRAFFIC_WORKLOAD;

        // The reset undid the access performed before it, and nothing performed it again
        expect_reg(REG_IND_ADDR, drop_in_reset ? second_value : 32'h0, 32'hFFFF_FFFF,
                   "IND_ADDR after the core reset");

        // Bring the table back
        write_mode(1);
        run_clear();
        write_enable(1);
        check_flags();
      end
      drain();
      check_counters();
    endtask

    // Requests held in a management reset, and every port in the first cycle after it
    task automatic run_mgmt_reset_access();
      bit [31:0] address_value;
      start_block(1, 1, 0);
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 70;
      for (int i = 0; i < 8; i++)
        install(i % 4, random_key(), 12'($urandom()));
      wait_write_idle();
      address_value = 32'h0001_2345;
      reg_write_word(REG_IND_ADDR, address_value);
      for (int round = 0; round < 6; round++) begin
        int kind;
        bit across;
        bit idle_port;
        bit [31:0] new_value;
        bit [31:0] data;
        longint low_before;
        longint taken_before;
        longint keys_before;
        longint first_edge;
        int waited;
        int last_way;
        key_t last_key;
        string access_name;
        kind = round % 3;
        across = round == 3 || round == 5;
        idle_port = round % 2 == 1;
        new_value = address_value ^ 32'($urandom_range(32'h3FFFF, 1));
        case (kind)
          0: access_name = "IND_ADDR write";
          1: access_name = "CONTROL write";
          default: access_name = "IND_ADDR read";
        endcase
        if (across)
          access_name = {access_name, " held through the reset"};
        else
          access_name = {access_name, " inside the reset"};
        if (idle_port)
          access_name = {access_name, ", write port idle"};
        else
          access_name = {access_name, ", writes in flight"};
        note($sformatf("management reset access %0d: %s", round, access_name));

        // Queue writes that run through the reset, or hold one back for the first cycle after it
        if (idle_port) begin
          wait_write_idle();
          write_hold = 1;
        end else begin
          for (int i = 0; i < 2; i++)
            install($urandom_range(model.ways() - 1), random_key(), 12'($urandom()));
        end
        last_way = $urandom_range(model.ways() - 1);
        last_key = random_key();
        install(last_way, last_key, 12'($urandom()));
        traffic = TRAFFIC_FULL;
        low_before = ready_low_edges;
        taken_before = transfers_taken;

        // Assert the reset and raise a request inside it
        @(negedge mgmt_clk);
        mgmt_rst_n = 1'b0;
        repeat (2)
          @(negedge mgmt_clk);
        reg_write = kind != 2;
        reg_addr = (kind == 1) ? REG_CONTROL : REG_IND_ADDR;
        reg_wdata = (kind == 1) ? ($urandom() & ~32'h1) : new_value;
        reg_req = 1'b1;
        repeat (4 + round % 2)
          @(negedge mgmt_clk);
        if (!across) begin
          reg_req = 1'b0;
          @(negedge mgmt_clk);
        end
        mgmt_rst_n = 1'b1;

        // Raise the next access so that the first edge out of the reset samples it
        repeat (2)
          @(negedge mgmt_clk);
        if (!across) begin
          reg_write = kind == 2;
          reg_addr = (kind == 1) ? REG_CONTROL : REG_IND_ADDR;
          reg_wdata = new_value;
          reg_req = 1'b1;
        end

        // Offer the held transfer for the first core edge after that
        @(posedge mgmt_clk);
        #0.001;
        if (mgmt_held)
          abort("the management reset did not end when expected");
        first_edge = cycle + 1;
        keys_before = keys_sampled;
        note($sformatf("management reset access %0d: %0d transfers taken during the reset", round,
                       transfers_taken - taken_before));
        if (idle_port) begin
          -> offer_now;
          write_hold = 0;
        end
        wait (cycle == first_edge);
        if (keys_sampled != keys_before + 1)
          error("no key in the first core cycle after the management reset");
        if (idle_port && transfer_edge != first_edge)
          error("write port did not take the transfer offered in the first core cycle after the management reset");
        if (idle_port && ready_low_edges != low_before)
          error($sformatf("write_ready was low in %0d cycles while the write port was idle through the management reset",
                          ready_low_edges - low_before));
        traffic = TRAFFIC_WORKLOAD;

        // Finish the first access after the reset
        waited = 0;
        do begin
          @(negedge mgmt_clk);
          waited++;
          if (waited > reg_patience)
            abort("no acknowledge for the first access after the management reset");
        end while (reg_ack !== 1'b1);
        data = reg_rdata;
        reg_end();
        if (across && kind == 0)
          address_value = new_value;
        else if (across && data != address_value)
          error($sformatf("IND_ADDR read held through the management reset gave %08h, expected %08h",
                          data, address_value));
        else if (!across && kind == 0 && data != address_value)
          error($sformatf("IND_ADDR reads %08h after a write held inside the management reset, expected %08h",
                          data, address_value));
        else if (!across && kind == 1 && data[0] !== 1'b1)
          error("CONTROL.enable reads 0 after a write held inside the management reset");
        else if (!across && kind == 2)
          address_value = new_value;

        // Check that the configuration and the writes went on unchanged
        expect_reg(REG_IND_ADDR, address_value, 32'hFFFF_FFFF, "IND_ADDR after the management reset");
        expect_reg(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after the management reset");
        check_configuration();
        wait_write_idle();
        check_chain_read(last_way, row_of(last_way, last_key));
        check_flags();

        // Restore the address that the read-back moved
        reg_write_word(REG_IND_ADDR, address_value);
      end
      drain();
      check_counters(1);
      check_flags();
    endtask

    // Mixed random traffic and operations
    task automatic run_random();
      int code;
      int steps;
      code = $urandom_range(2);
      start_block(code, 1, 1);
      steps = 40;
      for (int step = 0; step < steps; step++) begin
        int choice;
        int way;
        key_t key;
        choice = $urandom_range(99);
        // Keep one free cycle in sixteen on average, since full traffic stops every write
        traffic = ($urandom_range(2) == 0) ? TRAFFIC_GAPS : ($urandom_range(1) ? TRAFFIC_WORKLOAD : TRAFFIC_RANDOM);
        traffic_density = $urandom_range(30, 93);
        gap_length = $urandom_range(1, 6);
        pool_percent = $urandom_range(40, 95);
        write_gap_percent = $urandom_range(0, 2) * 20;
        way = $urandom_range(model.ways() - 1);
        if (choice < 40) begin
          note("write-port operations");
          for (int i = 0; i < $urandom_range(1, 6); i++) begin
            key = ($urandom_range(1) == 1) ? pool_key() : random_key();
            case ($urandom_range(5))
              0: queue_simple(1, way, row_of(way, key), 0);
              1: queue_simple(2, way, row_of(way, key), 12'($urandom()));
              // Reserved operation only, since a lone entry segment would hold the staging buffer
              2: queue_simple(3, $urandom_range(NUM_BLOCKS - 1), $urandom_range(255), 12'($urandom()),
                              1'($urandom()));
              default: install($urandom_range(model.ways() - 1), random_key(), 12'($urandom()),
                               $urandom_range(7) != 0);
            endcase
          end
          wait_write_idle();
        end else if (choice < 55) begin
          note("register-port operations");
          wait_write_idle();
          key = pool_key();
          case ($urandom_range(2))
            0: indirect_entry(way, random_key(), 12'($urandom()));
            1: indirect_delete(way, row_of(way, key));
            default: indirect_action(way, row_of(way, key), 12'($urandom()));
          endcase
          check_chain_read(way, row_of(way, key));
        end else if (choice < 65) begin
          note("enable off and on under traffic");
          write_enable(0);
          wait_cycles($urandom_range(20, 200));
          write_enable(1);
        end else if (choice < 75) begin
          note("counters at rest");
          wait_write_idle();
          drain();
          check_counters();
          check_flags();
        end else if (choice < 80) begin
          note("mode change");
          wait_write_idle();
          write_enable(0);
          write_mode($urandom_range(2));
          run_clear();
          key_pool.delete();
          write_enable(1);
          check_flags();
        end else if (choice < 85) begin
          note("raw write with an error while disabled");
          wait_write_idle();
          write_enable(0);
          key = random_key();
          begin
            int row;
            int position;
            word_t word;
            row = row_of(way, key);
            for (int p = 0; p < model.chain; p++) begin
              decoded_t head;
              if (p == 0) begin
                word = make_word(model.segment_of(model.effective(key), 0), 3'($urandom()), 1'b1,
                                 12'($urandom()));
              end else begin
                head = hsiao_decode(model.words[way * model.chain][row]);
                word = make_word(model.segment_of(model.effective(key), p), head.fields.version,
                                 1'b1, 12'h000);
              end
              position = $urandom_range(127);
              word[position] ^= 1'b1;
              position = $urandom_range(127);
              if ($urandom_range(3) == 0)
                word[position] ^= 1'b1;
              indirect_raw_write(way * model.chain + p, row, word);
            end
          end
          key_pool.push_back(key);
          write_enable(1);
        end else begin
          note("traffic only");
          wait_cycles($urandom_range(100, 600));
        end
      end
      wait_write_idle();
      drain();
      check_counters();
      check_flags();
    endtask

    // Seed registers written back to back, and lookups under the new seeds
    task automatic run_seeds();
      int order [$];
      start_block(0, 1, 0);
      check_configuration();
      traffic = TRAFFIC_WORKLOAD;
      pool_percent = 80;
      for (int i = 0; i < 16; i++)
        install(i % model.ways(), random_key(), 12'($urandom()));
      wait_write_idle();
      wait_cycles(200);
      for (int round = 0; round < 6; round++) begin
        int code;
        code = round % 3;
        note($sformatf("seed round %0d at chain length %0d", round, 1 << code));
        wait_write_idle();
        write_enable(0);
        if (code != mode_code) begin
          write_mode(code);
          run_clear();
          key_pool.delete();
        end

        // Write each register and read it straight back
        order = '{0, 1, 2};
        order.shuffle();
        foreach (order[i]) begin
          write_seed_register(order[i], $urandom());
          expect_reg(REG_SEED0 + 8'(order[i]), seed_register_value(order[i]), 32'hFFFF_FFFF,
                     $sformatf("SEED%0d read right after its write", order[i]));
        end

        // Write all three back to back, one of them twice, then read them
        order.shuffle();
        order.push_back(order[$urandom_range(2)]);
        foreach (order[i])
          write_seed_register(order[i], $urandom());
        check_configuration();

        // Look up old and new entries under the new seeds
        write_enable(1);
        check_flags();
        for (int i = 0; i < 12; i++)
          install(i % model.ways(), random_key(), 12'($urandom()));
        wait_write_idle();
        check_chain_read(0, row_of(0, key_pool[key_pool.size() - 1]));
        wait_cycles(300);

        // Locked writes change nothing
        write_seed_register(round % 3, $urandom());
        check_flags();
        check_configuration();
        wait_cycles(100);
      end
      drain();
      check_counters(1);
      check_flags();
    endtask

  endclass

  // Watchdog
  initial begin
    #400_000;
    abort("watchdog expired");
  end

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("mgmt_period_ns=%f", mgmt_period_ns));
    if (mgmt_period_ns < 4.0)
      reg_patience = int'(300.0 * 4.0 / mgmt_period_ns);
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(mgmt_period_ns / 2.0) mgmt_clk = ~mgmt_clk;
    join_none
  end

  // Test sequence
  bench_sequence steps;
  string names [$];

  // Split a list of tests joined by '+'
  function automatic void split_tests(string list, ref string parts [$]);
    int start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == "+") begin
        parts.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", latency));
    void'($urandom(seed));
    model = new();
    for (int i = 0; i < 6; i++) begin
      count_low[i] = 0;
      count_high[i] = 0;
      count_window[i] = 0;
    end
    $display("test %s, seed %0d, latency %0d, core period %0.3f ns, management period %0.3f ns", test, seed,
             latency, core_period_ns, mgmt_period_ns);

    // Check the fast CRC against the bit-serial one
    for (int i = 0; i < 20; i++) begin
      key_t key;
      int unit;
      bit [7:0] seed_value;
      key = random_key();
      unit = $urandom_range(HASH_UNITS - 1);
      seed_value = 8'($urandom());
      if (crc_fast(unit, crc_row(unit, seed_value, '0), key) != crc_row(unit, seed_value, key))
        abort("model CRC forms disagree");
    end

    steps = new();

    // Run each test of the list in turn
    split_tests(test, names);
    foreach (names[i]) begin
      int errors_before;
      errors_before = errors;
      note($sformatf("test %s", names[i]));
      case (names[i])
        "workload": steps.run_workload();
        "chain1": steps.run_chain(0);
        "chain2": steps.run_chain(1);
        "chain4": steps.run_chain(2);
        "update": steps.run_update();
        "errors": steps.run_errors();
        "mode": steps.run_mode();
        "indirect": steps.run_indirect();
        "core_reset": steps.run_core_reset();
        "core_reset_access": steps.run_core_reset_access();
        "core_reset_handshake": steps.run_core_reset_handshake();
        "mgmt_reset": steps.run_mgmt_reset();
        "mgmt_reset_access": steps.run_mgmt_reset_access();
        "random": steps.run_random();
        "seeds": steps.run_seeds();
        default: abort($sformatf("unknown test %s", names[i]));
      endcase
      steps.wait_write_idle();
      steps.drain();
      note($sformatf("test %s done with %0d errors", names[i], errors - errors_before));
    end
    note($sformatf("%0d keys (%0d with more than one allowed result), %0d results, %0d hits",
                   keys_sampled, keys_with_choice, results_seen, hits_seen));
    note($sformatf("%0d write transfers, %0d write-port operations ended", transfers_taken,
                   operations_ended));
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
