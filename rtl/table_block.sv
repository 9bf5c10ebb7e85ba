// Table block

module table_block #(
  parameter int INDEX = 0,
  parameter int NUM_BLOCKS = 8,
  parameter int POST_SRAM_STAGES = 1,
  localparam int KEY_BITS = 416
) (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                scan_enable,
  input  logic [1:0]          chain,
  // A block reads only the segments of its own chain positions.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [KEY_BITS-1:0] key,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                lookup,
  input  logic [7:0]          row_own,
  input  logic [7:0]          row_pair,
  input  logic [7:0]          row_quad,
  input  logic                command_valid,
  input  logic                command_select,
  input  logic                command_write,
  input  logic [7:0]          command_row,
  input  logic                command_raw,
  input  logic                command_keep,
  input  logic [127:0]        command_data,
  input  logic                return_select,
  input  logic [1:0]          return_beat,
  output logic                match,
  output logic [2:0]          version,
  output logic [11:0]         action,
  output logic                corrected,
  output logic                uncorrectable,
  output logic [31:0]         return_data,
  output logic                return_valid_bit,
  output logic [2:0]          return_version,
  output logic                return_corrected,
  output logic                return_uncorrectable
);

  localparam int POST = POST_SRAM_STAGES;
  localparam logic ACTIVE_TWO = INDEX < (NUM_BLOCKS / 2) * 2;
  localparam logic ACTIVE_FOUR = INDEX < (NUM_BLOCKS / 4) * 4;

  logic               chain_two;
  logic               chain_four;
  logic               active;
  logic [103:0]       segment_select;
  logic [7:0]         row_select;

  logic               segment_valid;
  logic [103:0]       segment;
  logic [POST:0]      lookup_post;
  logic [POST-1:0]    read_post;
  logic               compare_valid;
  logic [103:0]       segment_stage [0:POST+1];

  logic               local_valid;
  logic               local_write;
  logic [7:0]         local_row;
  logic               local_raw;
  logic               local_keep;
  logic [127:0]       local_data;

  logic [119:0]       write_field;
  logic [7:0]         write_check;
  logic               sram_chip_enable;
  logic               sram_write_enable;
  logic [7:0]         sram_address;
  logic [127:0]       sram_write_data;
  logic [127:0]       sram_read_data;

  logic [127:0]       raw_stage [0:POST-1];
  logic [127:0]       decoded;
  logic               decoded_single;
  logic               decoded_double;
  logic [119:0]       word;
  logic               word_corrected;
  logic               word_uncorrectable;
  logic [127:0]       readback_word;
  logic               readback_corrected;
  logic               readback_uncorrectable;

  logic               match_stage;
  logic               corrected_stage;
  logic               uncorrectable_stage;

  logic               segment_clk;
  logic               local_clk;
  logic               word_clk;
  logic               readback_clk;

  // Decode the chain position
  assign chain_four = chain[1];
  assign chain_two = chain[0] & ~chain[1];
  assign active = chain_four ? ACTIVE_FOUR : (chain_two ? ACTIVE_TWO : 1'b1);
  assign row_select = chain_four ? row_quad : (chain_two ? row_pair : row_own);
  assign segment_select = chain_four ? key[104*(INDEX%4) +: 104]
                        : (chain_two ? key[104*(INDEX%2) +: 104] : key[103:0]);

  // Register the key segment
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      segment_valid <= 1'b0;
    end else begin
      segment_valid <= lookup & active;
    end
  end

  clock_gate u_segment_gate (
    .clk         (core_clk),
    .enable      ((lookup & active) | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (core_reset) begin
      segment <= '0;
    end else begin
      segment <= segment_select;
    end
  end

  assign segment_stage[0] = segment;

  // Delay the segment to the compare
  for (genvar k = 0; k <= POST; k++) begin : g_segment_delay
    logic         delay_clk;
    logic         delay_enable;
    logic [103:0] delay_segment;

    if (k == 0) begin : g_first
      assign delay_enable = segment_valid;
    end else begin : g_next
      assign delay_enable = lookup_post[k-1];
    end

    clock_gate u_delay_gate (
      .clk         (core_clk),
      .enable      (delay_enable | core_reset),
      .test_enable (scan_enable),
      .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
      if (core_reset) begin
        delay_segment <= '0;
      end else begin
        delay_segment <= segment_stage[k];
      end
    end

    assign segment_stage[k+1] = delay_segment;
  end

  // Register the command locally
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= command_valid & command_select;
    end
  end

  clock_gate u_local_gate (
    .clk         (core_clk),
    .enable      ((command_valid & command_select) | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (local_clk)
  );

  always_ff @(posedge local_clk) begin
    if (core_reset) begin
      local_write <= 1'b0;
      local_row <= '0;
      local_raw <= 1'b0;
      local_keep <= 1'b0;
      local_data <= '0;
    end else begin
      local_write <= command_write;
      local_row <= command_row;
      local_raw <= command_raw;
      local_keep <= command_keep;
      local_data <= command_data;
    end
  end

  // Merge the stored fields for an action update
  assign write_field = local_keep ? {local_data[119:108], readback_word[107:0]} : local_data[119:0];

  secded_encoder u_encoder (
    .data  (write_field),
    .check (write_check)
  );

  assign sram_write_data = local_raw ? local_data : {write_check, write_field};

  // Select the SRAM access
  always_comb begin
    if (local_valid) begin
      sram_address = local_row;
    end else begin
      sram_address = row_select;
    end
  end

  // Keep the macro idle in scan shift so that shifting never writes the table
  assign sram_chip_enable = ~scan_enable & (local_valid | segment_valid);
  assign sram_write_enable = ~scan_enable & local_valid & local_write;

  sram_256x128 u_sram (
    .clk          (core_clk),
    .chip_enable  (sram_chip_enable),
    .write_enable (sram_write_enable),
    .address      (sram_address),
    .write_data   (sram_write_data),
    .read_data    (sram_read_data)
  );

  // Track reads past the SRAM
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lookup_post <= '0;
      read_post <= '0;
      compare_valid <= 1'b0;
    end else begin
      lookup_post[0] <= segment_valid & ~local_valid;
      read_post[0] <= local_valid & ~local_write;
      for (int k = 1; k <= POST; k++) begin
        lookup_post[k] <= lookup_post[k-1];
      end
      for (int k = 1; k < POST; k++) begin
        read_post[k] <= read_post[k-1];
      end
      compare_valid <= lookup_post[POST];
    end
  end

  // Register the raw word for a deeper read stage
  assign raw_stage[0] = sram_read_data;

  for (genvar k = 1; k < POST; k++) begin : g_raw
    logic         raw_clk;
    logic [127:0] raw_word;

    clock_gate u_raw_gate (
      .clk         (core_clk),
      .enable      (lookup_post[k-1] | read_post[k-1] | core_reset),
      .test_enable (scan_enable),
      .gated_clk   (raw_clk)
    );

    always_ff @(posedge raw_clk) begin
      if (core_reset) begin
        raw_word <= '0;
      end else begin
        raw_word <= raw_stage[k-1];
      end
    end

    assign raw_stage[k] = raw_word;
  end

  // Correct the word
  secded_decoder u_decoder (
    .word         (raw_stage[POST-1]),
    .corrected    (decoded),
    .single_error (decoded_single),
    .double_error (decoded_double)
  );

  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (lookup_post[POST-1] | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (core_reset) begin
      word <= '0;
      word_corrected <= 1'b0;
      word_uncorrectable <= 1'b0;
    end else begin
      word <= decoded[119:0];
      word_corrected <= decoded_single;
      word_uncorrectable <= decoded_double;
    end
  end

  // Keep internal reads apart from lookups
  clock_gate u_readback_gate (
    .clk         (core_clk),
    .enable      (read_post[POST-1] | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (readback_clk)
  );

  always_ff @(posedge readback_clk) begin
    if (core_reset) begin
      readback_word <= '0;
      readback_corrected <= 1'b0;
      readback_uncorrectable <= 1'b0;
    end else begin
      readback_word <= decoded;
      readback_corrected <= decoded_single;
      readback_uncorrectable <= decoded_double;
    end
  end

  // Compare against the delayed segment
  segment_compare u_compare (
    .core_clk           (core_clk),
    .core_reset         (core_reset),
    .scan_enable        (scan_enable),
    .load               (lookup_post[POST]),
    .segment            (segment_stage[POST+1]),
    .word               (word),
    .word_corrected     (word_corrected),
    .word_uncorrectable (word_uncorrectable),
    .match              (match_stage),
    .version            (version),
    .action             (action),
    .corrected          (corrected_stage),
    .uncorrectable      (uncorrectable_stage)
  );

  // Qualify flags with the compare valid, because idle blocks keep stale results
  assign match = match_stage & compare_valid;
  assign corrected = corrected_stage & compare_valid;
  assign uncorrectable = uncorrectable_stage & compare_valid;

  // Drive the return bus
  assign return_data = return_select ? readback_word[32*return_beat +: 32] : '0;
  assign return_valid_bit = return_select & readback_word[107];
  assign return_version = return_select ? readback_word[106:104] : '0;
  assign return_corrected = return_select & readback_corrected;
  assign return_uncorrectable = return_select & readback_uncorrectable;

endmodule
