// Control registers

module control_registers #(
  parameter int NUM_BLOCKS = 8
) (
  input  logic                    core_clk,
  input  logic                    core_reset,

  input  logic                    request_sync,
  input  logic                    request_write,
  input  logic [7:0]              request_address,
  input  logic [31:0]             request_wdata,
  output logic                    acknowledge,
  output logic [31:0]             response_data,

  output logic                    enable,
  output logic [1:0]              chain,
  output logic                    clear_required,
  output logic [12:0]             mask_write,
  output logic [31:0]             mask_wdata,
  output logic [3:0]              mask_read_word,
  input  logic [31:0]             mask_rdata,
  output logic [NUM_BLOCKS-1:0]   seed_write,
  output logic [7:0]              seed_wdata,
  input  logic [8*NUM_BLOCKS-1:0] seed,

  output logic                    indirect_valid,
  output logic [2:0]              indirect_operation,
  output logic                    indirect_last,
  output logic                    indirect_entry_valid,
  output logic [7:0]              indirect_row,
  output logic [3:0]              indirect_block,
  output logic [3:0]              indirect_way,
  output logic [1:0]              indirect_segment,
  output logic [127:0]            indirect_data,
  output logic                    clear_start,
  output logic                    stage_drop,

  input  logic                    indirect_busy,
  input  logic                    staging_owner_register,
  input  logic                    staging_owner_write,
  input  logic                    clear_running,
  input  logic                    clear_done,
  input  logic                    indirect_result_write,
  input  logic [1:0]              indirect_result_beat,
  input  logic [31:0]             indirect_result_data,
  input  logic                    indirect_result_corrected,
  input  logic                    indirect_result_uncorrectable,

  input  logic                    event_lookup,
  input  logic                    event_hit,
  input  logic                    event_corrected,
  input  logic                    event_uncorrectable,
  input  logic                    event_commit,
  input  logic                    event_starved,
  input  logic                    event_entry_dropped,
  input  logic                    event_head_invalidated
);

  localparam int N = NUM_BLOCKS;

  // Register addresses
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_MODE = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_FLAGS = 8'h03;
  localparam logic [7:0] ADDRESS_COMMAND = 8'h04;
  localparam logic [7:0] ADDRESS_SEED0 = 8'h08;
  localparam logic [7:0] ADDRESS_SEED2 = 8'h0A;
  localparam logic [7:0] ADDRESS_KEY_MASK0 = 8'h10;
  localparam logic [7:0] ADDRESS_KEY_MASK12 = 8'h1C;
  localparam logic [7:0] ADDRESS_COUNTER0 = 8'h20;
  localparam logic [7:0] ADDRESS_COUNTER5 = 8'h25;
  localparam logic [7:0] ADDRESS_IND_ADDR = 8'h30;
  localparam logic [7:0] ADDRESS_IND_CMD = 8'h31;
  localparam logic [7:0] ADDRESS_IND_STATUS = 8'h32;
  localparam logic [7:0] ADDRESS_IND_DATA0 = 8'h34;
  localparam logic [7:0] ADDRESS_IND_DATA3 = 8'h37;

  // Flag bits
  localparam int FLAG_LOCKED = 0;
  localparam int FLAG_ENABLE_REFUSED = 1;
  localparam int FLAG_INDIRECT_REFUSED = 2;
  localparam int FLAG_CLEAR_REFUSED = 3;
  localparam int FLAG_MODE_REFUSED = 4;
  localparam int FLAG_ENTRY_DROPPED = 5;
  localparam int FLAG_HEAD_INVALIDATED = 6;

  // Indirect command codes
  localparam logic [2:0] CODE_RAW = 3'd1;
  localparam logic [2:0] CODE_STAGE = 3'd2;
  localparam logic [2:0] CODE_DELETE = 3'd3;
  localparam logic [2:0] CODE_ACTION = 3'd4;
  localparam logic [2:0] CODE_ABANDON = 3'd5;

  // Captured access
  logic             acknowledge_state;
  logic             access_pending;
  logic             access_write;
  logic [7:0]       access_address;
  logic [31:0]      access_wdata;
  logic             capture;
  logic             perform;
  logic             write_access;

  // Register state
  logic [6:0]       flags;
  logic [6:0]       flags_set;
  logic [17:0]      indirect_address;
  logic [31:0]      indirect_word [4];
  logic             indirect_corrected;
  logic             indirect_uncorrectable;
  logic [31:0]      counter [6];
  logic [5:0]       counter_event;
  logic [31:0]      read_value;
  logic [1:0]       word_select;
  logic [2:0]       counter_select;
  logic             counter_access;
  logic             indirect_data_access;
  logic [95:0]      seed_word;

  // Write decode
  logic             enable_request;
  logic [1:0]       mode_request;
  logic             control_write;
  logic             mode_write;
  logic             mode_taken;
  logic             flags_write;
  logic             command_write;
  logic             seed_access;
  logic             mask_access;
  logic             config_locked;
  logic             indirect_command;
  logic             indirect_refused;
  logic             staging_command;
  logic             staging_taken;

  // Seed write sequence
  logic             seed_busy;
  logic [1:0]       seed_step;
  logic [1:0]       seed_register;
  logic [31:0]      seed_value;

  // Take an access once per rising request and drop it if the request falls first
  assign capture = request_sync & ~acknowledge_state & ~access_pending;
  assign perform = access_pending & request_sync;
  assign write_access = perform & access_write;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      access_pending <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
    end else begin
      access_pending <= capture;
      if (capture) begin
        access_write <= request_write;
        access_address <= request_address;
        access_wdata <= request_wdata;
      end
    end
  end

  // Raise the acknowledge once performed and hold it while the request stays high
  // The core reset leaves the acknowledge and the response alone, so an access
  // performed before a reset is answered once with its own data and never repeated.
  always_ff @(posedge core_clk) begin
    acknowledge_state <= request_sync & (acknowledge_state | (perform & ~core_reset));
    if (perform & ~core_reset) begin
      response_data <= access_write ? '0 : read_value;
    end
  end

  assign acknowledge = acknowledge_state;

  // Decode writes
  assign enable_request = access_wdata[0];
  assign mode_request = access_wdata[1:0];
  assign seed_access = (access_address >= ADDRESS_SEED0) & (access_address <= ADDRESS_SEED2);
  assign mask_access = (access_address >= ADDRESS_KEY_MASK0) & (access_address <= ADDRESS_KEY_MASK12);
  assign control_write = write_access & (access_address == ADDRESS_CONTROL);
  assign mode_write = write_access & (access_address == ADDRESS_MODE);
  assign flags_write = write_access & (access_address == ADDRESS_FLAGS);
  assign command_write = write_access & (access_address == ADDRESS_COMMAND) & enable_request;
  assign indirect_command = write_access & (access_address == ADDRESS_IND_CMD);
  assign config_locked = enable & (mode_write | (write_access & (seed_access | mask_access)));
  assign mode_taken = mode_write & ~enable & (mode_request != 2'd3);

  // Refuse indirect commands that would collide with a running operation or the write port
  assign staging_command = (indirect_operation == CODE_STAGE) | (indirect_operation == CODE_DELETE) | (indirect_operation == CODE_ACTION);

  always_comb begin
    indirect_refused = 1'b0;
    if (indirect_busy & (indirect_operation != CODE_ABANDON)) begin
      indirect_refused = 1'b1;
    end
    if (staging_command & (staging_owner_write | clear_required | clear_running)) begin
      indirect_refused = 1'b1;
    end
    if ((indirect_operation == CODE_RAW) & enable) begin
      indirect_refused = 1'b1;
    end
    if (indirect_operation > CODE_ABANDON) begin
      indirect_refused = 1'b1;
    end
  end

  assign indirect_valid = indirect_command & ~indirect_refused;

  // Note a staging command that the write unit can still refuse
  // The write unit refuses it a cycle later when a write-port claim was taken at the same edge,
  // and then reports that claim as ownership.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      staging_taken <= 1'b0;
    end else begin
      staging_taken <= indirect_valid & staging_command;
    end
  end

  assign clear_start = command_write & ~enable;
  assign stage_drop = mode_taken;

  // Present the indirect command
  assign indirect_operation = access_wdata[2:0];
  assign indirect_last = access_wdata[3];
  assign indirect_entry_valid = access_wdata[4];
  assign indirect_row = indirect_address[7:0];
  assign indirect_block = indirect_address[11:8];
  assign indirect_way = indirect_address[15:12];
  assign indirect_segment = indirect_address[17:16];
  assign indirect_data = {indirect_word[3], indirect_word[2], indirect_word[1], indirect_word[0]};

  // Collect refusals
  assign flags_set[FLAG_LOCKED] = config_locked;
  assign flags_set[FLAG_ENABLE_REFUSED] = control_write & enable_request & (clear_required | clear_running);
  assign flags_set[FLAG_INDIRECT_REFUSED] = (indirect_command & indirect_refused) | (staging_taken & staging_owner_write);
  assign flags_set[FLAG_CLEAR_REFUSED] = command_write & enable;
  assign flags_set[FLAG_MODE_REFUSED] = mode_write & ~enable & (mode_request == 2'd3);
  assign flags_set[FLAG_ENTRY_DROPPED] = event_entry_dropped;
  assign flags_set[FLAG_HEAD_INVALIDATED] = event_head_invalidated;

  // Update configuration and flags
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      enable <= 1'b0;
      chain <= '0;
      clear_required <= 1'b1;
      flags <= '0;
      indirect_address <= '0;
    end else begin
      if (control_write & ~enable_request) begin
        enable <= 1'b0;
      end
      if (control_write & enable_request & ~clear_required & ~clear_running) begin
        enable <= 1'b1;
      end
      if (mode_taken) begin
        chain <= mode_request;
      end
      if (clear_done) begin
        clear_required <= 1'b0;
      end
      if (mode_taken) begin
        clear_required <= 1'b1;
      end
      if (flags_write) begin
        flags <= (flags & ~access_wdata[6:0]) | flags_set;
      end else begin
        flags <= flags | flags_set;
      end
      if (write_access & (access_address == ADDRESS_IND_ADDR)) begin
        indirect_address <= access_wdata[17:0];
      end
    end
  end

  // Load the indirect data words, a register write over a read result
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int i = 0; i < 4; i++) begin
        indirect_word[i] <= '0;
      end
      indirect_corrected <= 1'b0;
      indirect_uncorrectable <= 1'b0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (write_access & (access_address == ADDRESS_IND_DATA0 + 8'(i))) begin
          indirect_word[i] <= access_wdata;
        end else if (indirect_result_write & (indirect_result_beat == 2'(i))) begin
          indirect_word[i] <= indirect_result_data;
        end
      end
      if (indirect_result_write) begin
        indirect_corrected <= indirect_result_corrected;
        indirect_uncorrectable <= indirect_result_uncorrectable;
      end
    end
  end

  // Count events, a register write over an increment
  assign counter_event = {event_starved, event_commit, event_uncorrectable, event_corrected, event_hit, event_lookup};

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      for (int i = 0; i < 6; i++) begin
        counter[i] <= '0;
      end
    end else begin
      for (int i = 0; i < 6; i++) begin
        if (write_access & (access_address == ADDRESS_COUNTER0 + 8'(i))) begin
          counter[i] <= access_wdata;
        end else if (counter_event[i]) begin
          counter[i] <= counter[i] + 32'd1;
        end
      end
    end
  end

  // Strobe the key mask words
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      mask_write <= '0;
      mask_wdata <= '0;
    end else begin
      for (int i = 0; i < 13; i++) begin
        mask_write[i] <= write_access & ~enable & (access_address == ADDRESS_KEY_MASK0 + 8'(i));
      end
      if (write_access & mask_access) begin
        mask_wdata <= access_wdata;
      end
    end
  end

  assign mask_read_word = access_address[3:0];

  // Write the four seeds of a register one unit per cycle over the shared seed bus
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      seed_busy <= 1'b0;
      seed_step <= '0;
      seed_register <= '0;
      seed_value <= '0;
      seed_write <= '0;
      seed_wdata <= '0;
    end else begin
      seed_write <= '0;
      if (write_access & seed_access & ~enable) begin
        seed_busy <= 1'b1;
        seed_step <= '0;
        seed_register <= access_address[1:0];
        seed_value <= access_wdata;
      end else if (seed_busy) begin
        for (int b = 0; b < N; b++) begin
          seed_write[b] <= (b == 4 * int'(seed_register) + int'(seed_step));
        end
        seed_wdata <= seed_value[8*seed_step +: 8];
        seed_step <= seed_step + 2'd1;
        if (seed_step == 2'd3) begin
          seed_busy <= 1'b0;
        end
      end
    end
  end

  // Select the read data
  assign word_select = access_address[1:0];
  assign counter_select = access_address[2:0];
  assign counter_access = (access_address >= ADDRESS_COUNTER0) & (access_address <= ADDRESS_COUNTER5);
  assign indirect_data_access = (access_address >= ADDRESS_IND_DATA0) & (access_address <= ADDRESS_IND_DATA3);
  assign seed_word = 96'(seed);

  always_comb begin
    read_value = '0;
    case (access_address)
      ADDRESS_CONTROL: begin
        read_value[0] = enable;
      end
      ADDRESS_MODE: begin
        read_value[1:0] = chain;
      end
      ADDRESS_STATUS: begin
        read_value[4:0] = {staging_owner_write, staging_owner_register, indirect_busy, clear_running, clear_required};
      end
      ADDRESS_FLAGS: begin
        read_value[6:0] = flags;
      end
      ADDRESS_IND_ADDR: begin
        read_value[17:0] = indirect_address;
      end
      ADDRESS_IND_STATUS: begin
        read_value[2:0] = {indirect_uncorrectable, indirect_corrected, indirect_busy};
      end
      default: begin
        if (seed_access) begin
          read_value = seed_word[32*word_select +: 32];
        end
        if (mask_access) begin
          read_value = mask_rdata;
        end
        if (counter_access) begin
          read_value = counter[counter_select];
        end
        if (indirect_data_access) begin
          read_value = indirect_word[word_select];
        end
      end
    endcase
  end

endmodule
