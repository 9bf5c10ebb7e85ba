// Write unit

module write_unit #(
  parameter int NUM_BLOCKS = 8,
  // The look-ahead comes from the key pipeline, so the stages before the SRAM are not counted here.
  // verilator lint_off UNUSEDPARAM
  parameter int PRE_SRAM_STAGES = 3,
  // verilator lint_on UNUSEDPARAM
  parameter int POST_SRAM_STAGES = 1,
  localparam int WAY_BITS = $clog2(NUM_BLOCKS)
) (
  input  logic                  core_clk,
  input  logic                  core_reset,
  input  logic                  scan_enable,
  input  logic [1:0]            chain,
  input  logic                  clear_required,
  input  logic                  slot_busy_ahead,

  input  logic                  write_valid,
  output logic                  write_ready,
  input  logic [1:0]            write_operation,
  input  logic [WAY_BITS-1:0]   write_way,
  input  logic [7:0]            write_row,
  input  logic [1:0]            write_segment,
  input  logic                  write_last,
  input  logic                  write_entry_valid,
  input  logic [103:0]          write_key,
  input  logic [11:0]           write_action,

  input  logic                  indirect_valid,
  input  logic [2:0]            indirect_operation,
  input  logic                  indirect_last,
  input  logic                  indirect_entry_valid,
  input  logic [7:0]            indirect_row,
  input  logic [3:0]            indirect_block,
  input  logic [3:0]            indirect_way,
  input  logic [1:0]            indirect_segment,
  input  logic [127:0]          indirect_data,
  input  logic                  clear_start,
  input  logic                  stage_drop,

  input  logic [31:0]           return_data,
  // The head's valid bit is rewritten by the block itself on an action update.
  // verilator lint_off UNUSEDSIGNAL
  input  logic                  return_valid_bit,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2:0]            return_version,
  input  logic                  return_corrected,
  input  logic                  return_uncorrectable,

  output logic                  command_valid,
  output logic [NUM_BLOCKS-1:0] command_mask,
  output logic                  command_write,
  output logic [7:0]            command_row,
  output logic                  command_raw,
  output logic                  command_keep,
  output logic [127:0]          command_data,
  output logic [NUM_BLOCKS-1:0] return_select,
  output logic [1:0]            return_beat,

  output logic                  indirect_busy,
  output logic                  staging_owner_register,
  output logic                  staging_owner_write,
  output logic                  clear_running,
  output logic                  clear_done,
  output logic                  indirect_result_write,
  output logic [1:0]            indirect_result_beat,
  output logic [31:0]           indirect_result_data,
  output logic                  indirect_result_corrected,
  output logic                  indirect_result_uncorrectable,
  output logic                  event_commit,
  output logic                  event_starved,
  output logic                  event_entry_dropped,
  output logic                  event_head_invalidated
);

  localparam int N = NUM_BLOCKS;
  localparam int RETURN_GAP = POST_SRAM_STAGES + 3;
  localparam int GAP_BITS = $clog2(RETURN_GAP);
  localparam logic [GAP_BITS-1:0] GAP_START = GAP_BITS'(RETURN_GAP - 1);

  // Operation kinds, the write port's codes first
  localparam logic [2:0] KIND_ENTRY = 3'd0;
  localparam logic [2:0] KIND_DELETE = 3'd1;
  localparam logic [2:0] KIND_ACTION = 3'd2;
  localparam logic [2:0] KIND_READ = 3'd3;
  localparam logic [2:0] KIND_RAW = 3'd4;

  // Indirect command codes
  localparam logic [2:0] CODE_READ = 3'd0;
  localparam logic [2:0] CODE_RAW = 3'd1;
  localparam logic [2:0] CODE_STAGE = 3'd2;
  localparam logic [2:0] CODE_DELETE = 3'd3;
  localparam logic [2:0] CODE_ACTION = 3'd4;
  localparam logic [2:0] CODE_ABANDON = 3'd5;

  // Operation sources
  localparam logic [1:0] SOURCE_CLEAR = 2'd0;
  localparam logic [1:0] SOURCE_REGISTER = 2'd1;
  localparam logic [1:0] SOURCE_WRITE = 2'd2;

  // Sequencer phases
  localparam logic [1:0] PHASE_READ = 2'd0;
  localparam logic [1:0] PHASE_GAP = 2'd1;
  localparam logic [1:0] PHASE_WRITE = 2'd2;
  localparam logic [1:0] PHASE_CLEAR = 2'd3;

  // Staging buffer
  logic [103:0]          segment [4];
  logic [3:0]            segment_sent;
  logic [3:0]            segment_sent_next;
  logic [3:0]            segment_load;
  logic [103:0]          segment_value;
  logic                  staging_clear;
  logic [3:0]            segment_needed;
  logic                  staging_complete;
  logic                  write_entry_incomplete;
  logic                  register_entry_incomplete;

  // Write port operation
  logic                  write_holding;
  logic                  write_holding_next;
  logic                  write_op_valid;
  logic                  write_op_valid_next;
  logic [2:0]            write_op_kind;
  logic [2:0]            write_op_kind_next;
  logic [WAY_BITS-1:0]   write_op_way;
  logic [7:0]            write_op_row;
  logic [11:0]           write_op_action;
  logic                  write_op_entry_valid;

  // Register port operation
  logic                  register_holding;
  logic                  register_holding_next;
  logic                  register_op_valid;
  logic                  register_op_valid_next;
  logic [2:0]            register_op_kind;
  logic [2:0]            register_op_kind_next;
  logic [7:0]            register_op_row;
  logic [3:0]            register_op_block;
  logic [3:0]            register_op_way;
  logic                  register_op_entry_valid;
  logic [127:0]          register_word;
  logic [11:0]           register_action;

  // Clear
  logic                  clear_pending;
  logic                  clear_pending_next;
  logic [7:0]            clear_row;

  // Sequencer
  logic                  active;
  logic                  active_next;
  logic [1:0]            active_source;
  logic [1:0]            active_chain;
  logic [1:0]            phase;
  logic [1:0]            position;
  logic [2:0]            version;
  logic [GAP_BITS-1:0]   gap;
  logic [2:0]            beat;

  // Write port input register
  logic                  transfer;
  logic                  transfer_last;
  logic                  port_transfer;
  logic                  port_drop;
  logic [1:0]            port_operation;
  logic [WAY_BITS-1:0]   port_way;
  logic [7:0]            port_row;
  logic [1:0]            port_segment;
  logic                  port_last;
  logic                  port_entry_valid;
  logic [103:0]          port_key;
  logic [11:0]           port_action;

  // Port decode
  logic                  indirect_taken;
  logic                  indirect_staging;
  logic                  indirect_accepted;
  logic                  transfer_store;
  logic                  transfer_operation;
  logic                  transfer_claim;
  logic                  indirect_store;
  logic                  indirect_start;
  logic                  indirect_abandon;
  logic                  drop;

  // Selected operation
  logic                  pick;
  logic [1:0]            candidate_source;
  logic [1:0]            select_source;
  logic [1:0]            select_chain;
  logic [2:0]            select_kind;
  logic [7:0]            select_row;
  logic [3:0]            select_way;
  logic [3:0]            select_block;
  logic [11:0]           select_action;
  logic                  select_entry_valid;
  logic                  select_in_range;
  logic [4:0]            way_count;
  logic [5:0]            head_index;
  logic [5:0]            target_index;
  logic [1:0]            last_position;
  logic [2:0]            return_next_version;

  // Sequencer decisions
  logic                  want_issue;
  logic                  issue;
  logic                  copy;
  logic                  finish;
  logic                  discard;
  logic                  gap_done;
  logic                  beat_done;

  // Next command
  logic [N-1:0]          next_mask;
  logic                  next_write;
  logic                  next_raw;
  logic                  next_keep;
  logic [127:0]          next_data;
  logic [7:0]            next_row;

  logic                  clear_running_next;
  logic                  register_owner_next;
  logic                  write_ready_state;

  // Gated clocks
  logic                  port_clk;
  logic                  command_clk;
  logic                  result_clk;
  logic                  write_op_clk;
  logic                  register_op_clk;

  // Register the write port
  // Capture each transfer as it is and decode it a cycle later, because the
  // port's inputs arrive late in the cycle.
  assign transfer = write_valid & write_ready;
  assign transfer_last = write_valid & write_ready_state & write_last;

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (transfer | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    if (core_reset) begin
      port_operation <= '0;
      port_way <= '0;
      port_row <= '0;
      port_segment <= '0;
      port_last <= 1'b0;
      port_entry_valid <= 1'b0;
      port_key <= '0;
      port_action <= '0;
    end else begin
      port_operation <= write_operation;
      port_way <= write_way;
      port_row <= write_row;
      port_segment <= write_segment;
      port_last <= write_last;
      port_entry_valid <= write_entry_valid;
      port_key <= write_key;
      port_action <= write_action;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_transfer <= 1'b0;
      port_drop <= 1'b0;
    end else begin
      port_transfer <= transfer;
      port_drop <= stage_drop | clear_start;
    end
  end

  // Decode the registered transfer
  assign transfer_store = port_transfer & (port_operation == 2'd0);
  assign transfer_operation = port_transfer & port_last & (port_operation != 2'd3);
  assign transfer_claim = transfer_store | transfer_operation;

  // Hold back each indirect command for a cycle
  // A staging command performed at the same edge as a write-port claim is refused here, once the
  // claim sits in the input register, so that no write-port input reaches the command logic.
  // The register port keeps the command fields until its next access.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      indirect_taken <= 1'b0;
    end else begin
      indirect_taken <= indirect_valid;
    end
  end

  assign indirect_staging = (indirect_operation == CODE_STAGE) | (indirect_operation == CODE_DELETE) | (indirect_operation == CODE_ACTION);
  assign indirect_accepted = indirect_taken & ~(indirect_staging & staging_owner_write);

  // Decode indirect commands
  assign indirect_store = indirect_accepted & (indirect_operation == CODE_STAGE);
  assign indirect_start = indirect_accepted & ((indirect_operation == CODE_READ) | (indirect_operation == CODE_RAW) | (indirect_store & indirect_last & ~register_entry_incomplete) | (indirect_operation == CODE_DELETE) | (indirect_operation == CODE_ACTION));
  assign indirect_abandon = indirect_accepted & (indirect_operation == CODE_ABANDON) & register_holding;

  // Repeat a drop for a transfer taken at its edge, since that transfer reaches the buffer a cycle later
  assign drop = stage_drop | clear_start | (port_transfer & port_drop);

  // Load staged segments below the chain length
  assign segment_value = transfer_store ? port_key : indirect_data[103:0];

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      segment_load[p] = 1'b0;
      if (transfer_store & (port_segment == 2'(p)) & ((p >> chain) == 0)) begin
        segment_load[p] = 1'b1;
      end
      if (indirect_store & (indirect_segment == 2'(p)) & ((p >> chain) == 0)) begin
        segment_load[p] = 1'b1;
      end
    end
  end

  // Commit an entry only when every segment of the chain has arrived since the buffer was emptied
  always_comb begin
    case (chain)
      2'd0: begin
        segment_needed = 4'b0001;
      end
      2'd1: begin
        segment_needed = 4'b0011;
      end
      default: begin
        segment_needed = 4'b1111;
      end
    endcase
  end

  assign staging_complete = ((segment_sent | segment_load) & segment_needed) == segment_needed;
  assign write_entry_incomplete = transfer_operation & (port_operation == 2'd0) & ~staging_complete;
  assign register_entry_incomplete = indirect_store & indirect_last & ~staging_complete;

  for (genvar p = 0; p < 4; p++) begin : g_segment
    logic         segment_clk;
    logic [103:0] stored;

    clock_gate u_segment_gate (
      .clk         (core_clk),
      .enable      (segment_load[p] | core_reset),
      .test_enable (scan_enable),
      .gated_clk   (segment_clk)
    );

    always_ff @(posedge segment_clk) begin
      if (core_reset) begin
        stored <= '0;
      end else begin
        stored <= segment_value;
      end
    end

    assign segment[p] = stored;
  end

  // Pick the next operation, clear first, then the register port
  always_comb begin
    if (clear_pending) begin
      candidate_source = SOURCE_CLEAR;
    end else if (register_op_valid) begin
      candidate_source = SOURCE_REGISTER;
    end else begin
      candidate_source = SOURCE_WRITE;
    end
  end

  assign pick = ~active & ~drop & (clear_pending | register_op_valid | write_op_valid);
  assign select_source = active ? active_source : candidate_source;
  assign select_chain = active ? active_chain : chain;

  // Select the fields of the operation
  always_comb begin
    if (select_source == SOURCE_REGISTER) begin
      select_kind = register_op_kind;
      select_row = register_op_row;
      select_way = register_op_way;
      select_action = register_action;
      select_entry_valid = register_op_entry_valid;
    end else begin
      select_kind = write_op_kind;
      select_row = write_op_row;
      select_way = 4'(write_op_way);
      select_action = write_op_action;
      select_entry_valid = write_op_entry_valid;
    end
  end

  assign select_block = register_op_block;
  assign register_action = register_word[115:104];

  // Check the target against the mode
  assign way_count = 5'(N >> select_chain);

  always_comb begin
    if ((select_kind == KIND_READ) | (select_kind == KIND_RAW)) begin
      select_in_range = 5'(select_block) < 5'(N);
    end else begin
      select_in_range = 5'(select_way) < way_count;
    end
  end

  assign head_index = 6'(select_way) << active_chain;
  assign last_position = 2'((3'd1 << active_chain) - 3'd1);
  assign return_next_version = return_version + 3'd1;

  // Wait for the head word to come back
  assign gap_done = gap == '0;
  assign beat_done = beat[2];

  always_comb begin
    want_issue = 1'b0;
    copy = 1'b0;
    if (active) begin
      case (phase)
        PHASE_READ: begin
          want_issue = 1'b1;
        end
        PHASE_GAP: begin
          if (gap_done & (select_kind == KIND_READ)) begin
            copy = ~beat_done;
          end else begin
            want_issue = gap_done;
          end
        end
        default: begin
          want_issue = 1'b1;
        end
      endcase
    end
  end

  // Use only SRAM cycles that no lookup takes
  assign issue = want_issue & ~slot_busy_ahead;

  always_comb begin
    finish = 1'b0;
    if (active) begin
      case (phase)
        PHASE_GAP: begin
          if (select_kind == KIND_READ) begin
            finish = gap_done & beat_done;
          end else begin
            finish = issue & (select_kind == KIND_ACTION);
          end
        end
        PHASE_WRITE: begin
          finish = issue & ((select_kind != KIND_ENTRY) | (position == 2'd0));
        end
        PHASE_CLEAR: begin
          finish = issue & (clear_row == 8'hFF);
        end
        default: begin
          finish = 1'b0;
        end
      endcase
    end
  end

  // Drop an operation whose way or block does not exist in this mode
  assign discard = pick & (candidate_source != SOURCE_CLEAR) & ~select_in_range;

  // Form the next command.
  // The first write after a head read takes the version straight from the return bus, so that it can
  // reach the SRAM exactly R cycles after the read. The bus arrives from the blocks without a register.
  always_comb begin
    target_index = head_index;
    next_write = 1'b1;
    next_raw = 1'b0;
    next_keep = 1'b0;
    next_data = '0;
    next_row = select_row;
    case (phase)
      PHASE_READ: begin
        next_write = 1'b0;
        if (select_kind == KIND_READ) begin
          target_index = 6'(select_block);
        end
      end
      PHASE_GAP: begin
        if (return_uncorrectable) begin
          target_index = head_index;
        end else if (select_kind == KIND_ACTION) begin
          next_keep = 1'b1;
          next_data[119:108] = select_action;
        end else begin
          target_index = head_index + 6'(last_position);
          next_data[107] = select_entry_valid;
          next_data[106:104] = return_next_version;
          next_data[103:0] = segment_sent[last_position] ? segment[last_position] : '0;
        end
      end
      PHASE_WRITE: begin
        if (select_kind == KIND_RAW) begin
          target_index = 6'(select_block);
          next_raw = 1'b1;
          next_data = register_word;
        end else if (select_kind == KIND_ENTRY) begin
          target_index = head_index + 6'(position);
          if (position == 2'd0) begin
            next_data[119:108] = select_action;
          end
          next_data[107] = select_entry_valid;
          next_data[106:104] = version;
          next_data[103:0] = segment_sent[position] ? segment[position] : '0;
        end
      end
      default: begin
        next_raw = 1'b1;
        next_row = clear_row;
      end
    endcase
  end

  always_comb begin
    for (int b = 0; b < N; b++) begin
      next_mask[b] = (phase == PHASE_CLEAR) | (target_index == 6'(b));
    end
  end

  // Register the command bus
  clock_gate u_command_gate (
    .clk         (core_clk),
    .enable      (issue | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (core_reset) begin
      command_mask <= '0;
      command_write <= 1'b0;
      command_row <= '0;
      command_raw <= 1'b0;
      command_keep <= 1'b0;
      command_data <= '0;
    end else begin
      command_mask <= next_mask;
      command_write <= next_write;
      command_row <= next_row;
      command_raw <= next_raw;
      command_keep <= next_keep;
      command_data <= next_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= issue;
    end
  end

  // Step the sequencer
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active_source <= SOURCE_CLEAR;
      active_chain <= '0;
      phase <= PHASE_READ;
      position <= '0;
      version <= '0;
      gap <= '0;
      beat <= '0;
      clear_row <= '0;
      return_select <= '0;
    end else if (pick & ~discard) begin
      active_source <= candidate_source;
      active_chain <= chain;
      position <= '0;
      version <= '0;
      clear_row <= '0;
      if (candidate_source == SOURCE_CLEAR) begin
        phase <= PHASE_CLEAR;
      end else if ((select_kind == KIND_DELETE) | (select_kind == KIND_RAW) | ((select_kind == KIND_ENTRY) & (chain == 2'd0))) begin
        phase <= PHASE_WRITE;
      end else begin
        phase <= PHASE_READ;
      end
    end else if (active) begin
      case (phase)
        PHASE_READ: begin
          if (issue) begin
            phase <= PHASE_GAP;
            gap <= GAP_START;
            beat <= '0;
            return_select <= next_mask;
          end
        end
        PHASE_GAP: begin
          if (~gap_done) begin
            gap <= gap - 1'b1;
          end
          if (copy) begin
            beat <= beat + 3'd1;
          end
          if (issue & (select_kind == KIND_ENTRY)) begin
            phase <= PHASE_WRITE;
            if (return_uncorrectable) begin
              version <= 3'd1;
              position <= last_position;
            end else begin
              version <= return_next_version;
              position <= last_position - 2'd1;
            end
          end
        end
        PHASE_WRITE: begin
          if (issue & (position != 2'd0)) begin
            position <= position - 2'd1;
          end
        end
        default: begin
          if (issue) begin
            clear_row <= clear_row + 8'd1;
          end
        end
      endcase
    end
  end

  assign return_beat = beat[1:0];

  assign active_next = (active & ~finish) | (pick & ~discard);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  // Empty the buffer when its entry ends or is dropped
  always_comb begin
    staging_clear = 1'b0;
    if (finish & (select_kind == KIND_ENTRY) & (active_source != SOURCE_CLEAR)) begin
      staging_clear = 1'b1;
    end
    if (discard & (select_kind == KIND_ENTRY)) begin
      staging_clear = 1'b1;
    end
    if (transfer_operation & (port_operation != 2'd0)) begin
      staging_clear = 1'b1;
    end
    if (indirect_accepted & ((indirect_operation == CODE_DELETE) | (indirect_operation == CODE_ACTION))) begin
      staging_clear = 1'b1;
    end
    if (indirect_abandon | write_entry_incomplete | register_entry_incomplete) begin
      staging_clear = 1'b1;
    end
    if (drop & ~(active & (active_source != SOURCE_CLEAR) & (select_kind == KIND_ENTRY))) begin
      staging_clear = 1'b1;
    end
  end

  assign segment_sent_next = staging_clear ? '0 : (segment_sent | segment_load);

  // Track the write port's operation
  always_comb begin
    write_holding_next = write_holding;
    if (transfer_store) begin
      write_holding_next = 1'b1;
    end
    if (transfer_operation | drop) begin
      write_holding_next = 1'b0;
    end

    write_op_kind_next = transfer_operation ? {1'b0, port_operation} : write_op_kind;

    write_op_valid_next = write_op_valid;
    if ((finish | discard) & (select_source == SOURCE_WRITE)) begin
      write_op_valid_next = 1'b0;
    end
    if (transfer_operation & ~write_entry_incomplete) begin
      write_op_valid_next = 1'b1;
    end

    // Cancel a waiting entry on a drop, since its segments are gone, but let a running one finish
    if (drop & write_op_valid_next & ~(active & (active_source == SOURCE_WRITE)) & (write_op_kind_next == KIND_ENTRY)) begin
      write_op_valid_next = 1'b0;
    end
  end

  // Track the register port's operation
  always_comb begin
    register_holding_next = register_holding;
    if (indirect_store & ~indirect_last) begin
      register_holding_next = 1'b1;
    end
    if ((indirect_start & (indirect_operation != CODE_READ) & (indirect_operation != CODE_RAW)) | register_entry_incomplete | indirect_abandon | drop) begin
      register_holding_next = 1'b0;
    end

    case (indirect_operation)
      CODE_READ: begin
        register_op_kind_next = KIND_READ;
      end
      CODE_RAW: begin
        register_op_kind_next = KIND_RAW;
      end
      CODE_DELETE: begin
        register_op_kind_next = KIND_DELETE;
      end
      CODE_ACTION: begin
        register_op_kind_next = KIND_ACTION;
      end
      default: begin
        register_op_kind_next = KIND_ENTRY;
      end
    endcase
    if (~indirect_start) begin
      register_op_kind_next = register_op_kind;
    end

    register_op_valid_next = register_op_valid;
    if ((finish | discard) & (select_source == SOURCE_REGISTER)) begin
      register_op_valid_next = 1'b0;
    end
    if (indirect_start) begin
      register_op_valid_next = 1'b1;
    end

    // Cancel a waiting entry on a drop
    if (drop & register_op_valid_next & ~(active & (active_source == SOURCE_REGISTER)) & (register_op_kind_next == KIND_ENTRY)) begin
      register_op_valid_next = 1'b0;
    end
  end

  assign register_owner_next = register_holding_next | (register_op_valid_next & (register_op_kind_next == KIND_ENTRY));

  // Queue a clear behind a running operation
  always_comb begin
    clear_pending_next = clear_pending;
    if (pick & (candidate_source == SOURCE_CLEAR)) begin
      clear_pending_next = 1'b0;
    end
    if (clear_start) begin
      clear_pending_next = 1'b1;
    end
  end

  // Hold the running flag one cycle past the last row so that it falls with clear_required
  assign clear_running_next = clear_pending_next | (active_next & (active ? (active_source == SOURCE_CLEAR) : (candidate_source == SOURCE_CLEAR))) | (finish & (active_source == SOURCE_CLEAR));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      segment_sent <= '0;
      write_holding <= 1'b0;
      write_op_valid <= 1'b0;
      register_holding <= 1'b0;
      register_op_valid <= 1'b0;
      register_op_kind <= KIND_ENTRY;
      clear_pending <= 1'b0;
      clear_running <= 1'b0;
      clear_done <= 1'b0;
      write_ready_state <= 1'b0;
    end else begin
      segment_sent <= segment_sent_next;
      write_holding <= write_holding_next;
      write_op_valid <= write_op_valid_next;
      register_holding <= register_holding_next;
      register_op_valid <= register_op_valid_next;
      register_op_kind <= register_op_kind_next;
      clear_pending <= clear_pending_next;
      clear_running <= clear_running_next;
      clear_done <= finish & (active_source == SOURCE_CLEAR);
      // Close the port at a last transfer and at a staging command, a cycle before either is decoded
      write_ready_state <= ~clear_required & ~clear_running_next & ~drop & ~register_owner_next & ~write_op_valid_next & ~transfer_last & ~(indirect_valid & indirect_staging);
    end
  end

  // Sample the write port's operation
  clock_gate u_write_op_gate (
    .clk         (core_clk),
    .enable      (transfer_operation | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (write_op_clk)
  );

  always_ff @(posedge write_op_clk) begin
    if (core_reset) begin
      write_op_kind <= KIND_ENTRY;
      write_op_way <= '0;
      write_op_row <= '0;
      write_op_action <= '0;
      write_op_entry_valid <= 1'b0;
    end else begin
      write_op_kind <= {1'b0, port_operation};
      write_op_way <= port_way;
      write_op_row <= port_row;
      write_op_action <= port_action;
      write_op_entry_valid <= port_entry_valid;
    end
  end

  // Sample the register port's operation
  clock_gate u_register_op_gate (
    .clk         (core_clk),
    .enable      (indirect_start | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (register_op_clk)
  );

  always_ff @(posedge register_op_clk) begin
    if (core_reset) begin
      register_op_row <= '0;
      register_op_block <= '0;
      register_op_way <= '0;
      register_op_entry_valid <= 1'b0;
      register_word <= '0;
    end else begin
      register_op_row <= indirect_row;
      register_op_block <= indirect_block;
      register_op_way <= indirect_way;
      register_op_entry_valid <= indirect_entry_valid;
      register_word <= indirect_data;
    end
  end

  // Copy the read word out one beat at a time
  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (copy | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (core_reset) begin
      indirect_result_beat <= '0;
      indirect_result_data <= '0;
      indirect_result_corrected <= 1'b0;
      indirect_result_uncorrectable <= 1'b0;
    end else begin
      indirect_result_beat <= beat[1:0];
      indirect_result_data <= return_data;
      indirect_result_corrected <= return_corrected;
      indirect_result_uncorrectable <= return_uncorrectable;
    end
  end

  // Register events
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      indirect_result_write <= 1'b0;
      event_commit <= 1'b0;
      event_starved <= 1'b0;
      event_entry_dropped <= 1'b0;
      event_head_invalidated <= 1'b0;
    end else begin
      indirect_result_write <= copy;
      event_commit <= finish & (active_source != SOURCE_CLEAR) & ((select_kind == KIND_ENTRY) | (select_kind == KIND_DELETE) | (select_kind == KIND_ACTION));
      event_starved <= want_issue & slot_busy_ahead;
      event_entry_dropped <= write_entry_incomplete | register_entry_incomplete;
      event_head_invalidated <= issue & (phase == PHASE_GAP) & return_uncorrectable;
    end
  end

  // Drop ready right after the first edge of a reset, before the registers see it
  assign write_ready = write_ready_state & ~core_reset;

  // Report ownership
  assign staging_owner_write = write_holding | write_op_valid | transfer_claim;
  assign staging_owner_register = register_holding | (register_op_valid & (register_op_kind == KIND_ENTRY));
  assign indirect_busy = register_op_valid;

endmodule
