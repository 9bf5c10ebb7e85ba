// Exact-match table

module exact_match_table #(
  parameter int NUM_BLOCKS = 8,
  parameter int PRE_SRAM_STAGES = 3,
  parameter int POST_SRAM_STAGES = 1,
  parameter int SCAN_CHAINS = 8,
  localparam int WAY_BITS = $clog2(NUM_BLOCKS)
) (
  input  logic                   core_clk,
  input  logic                   core_rst_n,
  input  logic                   mgmt_clk,
  input  logic                   mgmt_rst_n,

  input  logic                   key_valid,
  input  logic [415:0]           key_data,
  input  logic [11:0]            key_tag,

  output logic                   result_valid,
  output logic                   result_hit,
  output logic [WAY_BITS-1:0]    result_way,
  output logic [11:0]            result_action,
  output logic [11:0]            result_tag,

  input  logic                   write_valid,
  output logic                   write_ready,
  input  logic [1:0]             write_operation,
  input  logic [WAY_BITS-1:0]    write_way,
  input  logic [7:0]             write_row,
  input  logic [1:0]             write_segment,
  input  logic                   write_last,
  input  logic                   write_entry_valid,
  input  logic [103:0]           write_key,
  input  logic [11:0]            write_action,

  input  logic                   reg_req,
  input  logic                   reg_write,
  input  logic [7:0]             reg_addr,
  input  logic [31:0]            reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic                   scan_enable,
  // The chains are stitched after synthesis, so scan_in stays open here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0] scan_out
);

  localparam int N = NUM_BLOCKS;
  localparam int COLUMNS = (N + 1) / 2;
  localparam logic [79:0] POLYS = {
    8'h87, 8'h71, 8'h69, 8'h65, 8'h63, 8'h5F, 8'h4D, 8'h2D, 8'h2B, 8'h1D
  };

  // Resets and register handshake
  logic          core_reset;
  logic          mgmt_reset;
  logic          request;
  logic          request_sync;
  logic          request_write;
  logic [7:0]    request_address;
  logic [31:0]   request_wdata;
  logic          acknowledge;
  logic [31:0]   response_data;

  // Configuration
  logic          enable;
  logic [1:0]    chain;
  logic          clear_required;
  logic [12:0]   mask_write;
  logic [31:0]   mask_wdata;
  logic [3:0]    mask_read_word;
  logic [31:0]   mask_rdata;
  logic [N-1:0]  seed_write;
  logic [7:0]    seed_wdata;
  logic [8*N-1:0] seed;

  // Key bus
  logic                    slot_busy_ahead;
  logic                    bus_valid;
  logic                    bus_lookup;
  logic [11:0]             bus_tag;
  logic [COLUMNS*416-1:0]  bus_key;

  // Rows and block results
  logic            chain_two;
  logic            chain_four;
  logic [7:0]      row [N];
  logic [N-1:0]    head;
  logic [N-1:0]    match;
  logic [3*N-1:0]  version;
  logic [12*N-1:0] action;
  logic [N-1:0]    corrected;
  logic [N-1:0]    uncorrectable;

  // Write commands and the return bus
  logic          command_valid;
  logic [N-1:0]  command_mask;
  logic          command_write;
  logic [7:0]    command_row;
  logic          command_raw;
  logic          command_keep;
  logic [127:0]  command_data;
  logic [N-1:0]  return_select;
  logic [1:0]    return_beat;
  logic [31:0]   block_return_data [N];
  logic [N-1:0]  block_return_valid_bit;
  logic [2:0]    block_return_version [N];
  logic [N-1:0]  block_return_corrected;
  logic [N-1:0]  block_return_uncorrectable;
  logic [31:0]   return_data;
  logic          return_valid_bit;
  logic [2:0]    return_version;
  logic          return_corrected;
  logic          return_uncorrectable;

  // Indirect commands and write unit status
  logic          indirect_valid;
  logic [2:0]    indirect_operation;
  logic          indirect_last;
  logic          indirect_entry_valid;
  logic [7:0]    indirect_row;
  logic [3:0]    indirect_block;
  logic [3:0]    indirect_way;
  logic [1:0]    indirect_segment;
  logic [127:0]  indirect_data;
  logic          clear_start;
  logic          stage_drop;
  logic          indirect_busy;
  logic          staging_owner_register;
  logic          staging_owner_write;
  logic          clear_running;
  logic          clear_done;
  logic          indirect_result_write;
  logic [1:0]    indirect_result_beat;
  logic [31:0]   indirect_result_data;
  logic          indirect_result_corrected;
  logic          indirect_result_uncorrectable;

  // Events
  logic          event_lookup;
  logic          event_hit;
  logic          event_corrected;
  logic          event_uncorrectable;
  logic          event_commit;
  logic          event_starved;
  logic          event_entry_dropped;
  logic          event_head_invalidated;

  assign scan_out = '0;

  // Synchronize resets
  reset_synchronizer u_core_reset (
    .clk        (core_clk),
    .reset_n_in (core_rst_n),
    .reset      (core_reset)
  );

  reset_synchronizer u_mgmt_reset (
    .clk        (mgmt_clk),
    .reset_n_in (mgmt_rst_n),
    .reset      (mgmt_reset)
  );

  // Register port and handshake
  register_port u_register_port (
    .mgmt_clk        (mgmt_clk),
    .mgmt_reset      (mgmt_reset),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata)
  );

  // Follow the request through a core reset, so that an access performed
  // before the reset is neither lost nor repeated
  synchronizer #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .reset (1'b0),
    .d     (request),
    .q     (request_sync)
  );

  control_registers #(
    .NUM_BLOCKS (N)
  ) u_control_registers (
    .core_clk                      (core_clk),
    .core_reset                    (core_reset),
    .request_sync                  (request_sync),
    .request_write                 (request_write),
    .request_address               (request_address),
    .request_wdata                 (request_wdata),
    .acknowledge                   (acknowledge),
    .response_data                 (response_data),
    .enable                        (enable),
    .chain                         (chain),
    .clear_required                (clear_required),
    .mask_write                    (mask_write),
    .mask_wdata                    (mask_wdata),
    .mask_read_word                (mask_read_word),
    .mask_rdata                    (mask_rdata),
    .seed_write                    (seed_write),
    .seed_wdata                    (seed_wdata),
    .seed                          (seed),
    .indirect_valid                (indirect_valid),
    .indirect_operation            (indirect_operation),
    .indirect_last                 (indirect_last),
    .indirect_entry_valid          (indirect_entry_valid),
    .indirect_row                  (indirect_row),
    .indirect_block                (indirect_block),
    .indirect_way                  (indirect_way),
    .indirect_segment              (indirect_segment),
    .indirect_data                 (indirect_data),
    .clear_start                   (clear_start),
    .stage_drop                    (stage_drop),
    .indirect_busy                 (indirect_busy),
    .staging_owner_register        (staging_owner_register),
    .staging_owner_write           (staging_owner_write),
    .clear_running                 (clear_running),
    .clear_done                    (clear_done),
    .indirect_result_write         (indirect_result_write),
    .indirect_result_beat          (indirect_result_beat),
    .indirect_result_data          (indirect_result_data),
    .indirect_result_corrected     (indirect_result_corrected),
    .indirect_result_uncorrectable (indirect_result_uncorrectable),
    .event_lookup                  (event_lookup),
    .event_hit                     (event_hit),
    .event_corrected               (event_corrected),
    .event_uncorrectable           (event_uncorrectable),
    .event_commit                  (event_commit),
    .event_starved                 (event_starved),
    .event_entry_dropped           (event_entry_dropped),
    .event_head_invalidated        (event_head_invalidated)
  );

  // Key input and bus
  key_input #(
    .NUM_BLOCKS      (N),
    .PRE_SRAM_STAGES (PRE_SRAM_STAGES)
  ) u_key_input (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .scan_enable     (scan_enable),
    .key_valid       (key_valid),
    .key_data        (key_data),
    .key_tag         (key_tag),
    .enable          (enable),
    .chain           (chain),
    .mask_write      (mask_write),
    .mask_wdata      (mask_wdata),
    .mask_read_word  (mask_read_word),
    .mask_rdata      (mask_rdata),
    .slot_busy_ahead (slot_busy_ahead),
    .bus_valid       (bus_valid),
    .bus_lookup      (bus_lookup),
    .bus_tag         (bus_tag),
    .bus_key         (bus_key)
  );

  // Mark the heads of active chains
  assign chain_four = chain[1];
  assign chain_two = chain[0] & ~chain[1];

  always_comb begin
    for (int b = 0; b < N; b++) begin
      if (chain_four) begin
        head[b] = (b % 4 == 0) && (b + 4 <= N);
      end else if (chain_two) begin
        head[b] = (b % 2 == 0) && (b + 2 <= N);
      end else begin
        head[b] = 1'b1;
      end
    end
  end

  // Hash units and table blocks
  for (genvar b = 0; b < N; b++) begin : g_block
    hash_unit #(
      .POLY (POLYS[8*b +: 8])
    ) u_hash (
      .core_clk    (core_clk),
      .core_reset  (core_reset),
      .scan_enable (scan_enable),
      .key         (bus_key[(b/2)*416 +: 416]),
      .lookup      (bus_lookup),
      .head        (head[b]),
      .seed_write  (seed_write[b]),
      .seed_wdata  (seed_wdata),
      .row         (row[b]),
      .seed        (seed[8*b +: 8])
    );

    table_block #(
      .INDEX            (b),
      .NUM_BLOCKS       (N),
      .POST_SRAM_STAGES (POST_SRAM_STAGES)
    ) u_block (
      .core_clk             (core_clk),
      .core_reset           (core_reset),
      .scan_enable          (scan_enable),
      .chain                (chain),
      .key                  (bus_key[(b/2)*416 +: 416]),
      .lookup               (bus_lookup),
      .row_own              (row[b]),
      .row_pair             (row[b - b%2]),
      .row_quad             (row[b - b%4]),
      .command_valid        (command_valid),
      .command_select       (command_mask[b]),
      .command_write        (command_write),
      .command_row          (command_row),
      .command_raw          (command_raw),
      .command_keep         (command_keep),
      .command_data         (command_data),
      .return_select        (return_select[b]),
      .return_beat          (return_beat),
      .match                (match[b]),
      .version              (version[3*b +: 3]),
      .action               (action[12*b +: 12]),
      .corrected            (corrected[b]),
      .uncorrectable        (uncorrectable[b]),
      .return_data          (block_return_data[b]),
      .return_valid_bit     (block_return_valid_bit[b]),
      .return_version       (block_return_version[b]),
      .return_corrected     (block_return_corrected[b]),
      .return_uncorrectable (block_return_uncorrectable[b])
    );
  end

  // Merge the return bus
  always_comb begin
    return_data = '0;
    return_version = '0;
    for (int b = 0; b < N; b++) begin
      return_data = return_data | block_return_data[b];
      return_version = return_version | block_return_version[b];
    end
  end

  assign return_valid_bit = |block_return_valid_bit;
  assign return_corrected = |block_return_corrected;
  assign return_uncorrectable = |block_return_uncorrectable;

  // Chain AND and result
  way_select #(
    .NUM_BLOCKS       (N),
    .POST_SRAM_STAGES (POST_SRAM_STAGES)
  ) u_way_select (
    .core_clk            (core_clk),
    .core_reset          (core_reset),
    .scan_enable         (scan_enable),
    .chain               (chain),
    .bus_valid           (bus_valid),
    .bus_lookup          (bus_lookup),
    .bus_tag             (bus_tag),
    .match               (match),
    .version             (version),
    .action              (action),
    .corrected           (corrected),
    .uncorrectable       (uncorrectable),
    .result_valid        (result_valid),
    .result_hit          (result_hit),
    .result_way          (result_way),
    .result_action       (result_action),
    .result_tag          (result_tag),
    .event_lookup        (event_lookup),
    .event_hit           (event_hit),
    .event_corrected     (event_corrected),
    .event_uncorrectable (event_uncorrectable)
  );

  // Write unit
  write_unit #(
    .NUM_BLOCKS       (N),
    .PRE_SRAM_STAGES  (PRE_SRAM_STAGES),
    .POST_SRAM_STAGES (POST_SRAM_STAGES)
  ) u_write_unit (
    .core_clk                      (core_clk),
    .core_reset                    (core_reset),
    .scan_enable                   (scan_enable),
    .chain                         (chain),
    .clear_required                (clear_required),
    .slot_busy_ahead               (slot_busy_ahead),
    .write_valid                   (write_valid),
    .write_operation               (write_operation),
    .write_way                     (write_way),
    .write_row                     (write_row),
    .write_segment                 (write_segment),
    .write_last                    (write_last),
    .write_entry_valid             (write_entry_valid),
    .write_key                     (write_key),
    .write_action                  (write_action),
    .indirect_valid                (indirect_valid),
    .indirect_operation            (indirect_operation),
    .indirect_last                 (indirect_last),
    .indirect_entry_valid          (indirect_entry_valid),
    .indirect_row                  (indirect_row),
    .indirect_block                (indirect_block),
    .indirect_way                  (indirect_way),
    .indirect_segment              (indirect_segment),
    .indirect_data                 (indirect_data),
    .clear_start                   (clear_start),
    .stage_drop                    (stage_drop),
    .return_data                   (return_data),
    .return_valid_bit              (return_valid_bit),
    .return_version                (return_version),
    .return_corrected              (return_corrected),
    .return_uncorrectable          (return_uncorrectable),
    .write_ready                   (write_ready),
    .command_valid                 (command_valid),
    .command_mask                  (command_mask),
    .command_write                 (command_write),
    .command_row                   (command_row),
    .command_raw                   (command_raw),
    .command_keep                  (command_keep),
    .command_data                  (command_data),
    .return_select                 (return_select),
    .return_beat                   (return_beat),
    .indirect_busy                 (indirect_busy),
    .staging_owner_register        (staging_owner_register),
    .staging_owner_write           (staging_owner_write),
    .clear_running                 (clear_running),
    .clear_done                    (clear_done),
    .indirect_result_write         (indirect_result_write),
    .indirect_result_beat          (indirect_result_beat),
    .indirect_result_data          (indirect_result_data),
    .indirect_result_corrected     (indirect_result_corrected),
    .indirect_result_uncorrectable (indirect_result_uncorrectable),
    .event_commit                  (event_commit),
    .event_starved                 (event_starved),
    .event_entry_dropped           (event_entry_dropped),
    .event_head_invalidated        (event_head_invalidated)
  );

endmodule
