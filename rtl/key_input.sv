// Key input and key bus

module key_input #(
  parameter int NUM_BLOCKS = 8,
  parameter int PRE_SRAM_STAGES = 3,
  localparam int COLUMNS = (NUM_BLOCKS + 1) / 2,
  localparam int KEY_BITS = 416
) (
  input  logic                        core_clk,
  input  logic                        core_reset,
  input  logic                        scan_enable,
  input  logic                        key_valid,
  input  logic [KEY_BITS-1:0]         key_data,
  input  logic [11:0]                 key_tag,
  input  logic                        enable,
  input  logic [1:0]                  chain,
  input  logic [12:0]                 mask_write,
  input  logic [31:0]                 mask_wdata,
  input  logic [3:0]                  mask_read_word,
  output logic [31:0]                 mask_rdata,
  output logic                        slot_busy_ahead,
  output logic                        bus_valid,
  output logic                        bus_lookup,
  output logic [11:0]                 bus_tag,
  output logic [COLUMNS*KEY_BITS-1:0] bus_key
);

  localparam int LAST = PRE_SRAM_STAGES - 1;

  logic [LAST:1]               valid_stage;
  logic [LAST:1]               lookup_stage;
  logic [11:0]                 tag_stage    [1:LAST];
  logic [11:0]                 tag_capture;
  logic [KEY_BITS-1:0]         key_capture;
  logic [COLUMNS*KEY_BITS-1:0] key_stage    [2:LAST];
  logic [31:0]                 mask_word    [13];
  logic [KEY_BITS-1:0]         key_mask;
  logic [KEY_BITS-1:0]         mode_mask;
  logic [KEY_BITS-1:0]         key_effective;
  logic                        capture_tag_clk;
  logic                        capture_key_clk;

  // Hold the mask per register word
  for (genvar i = 0; i < 13; i++) begin : g_mask
    logic        mask_clk;
    logic [31:0] mask_value;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (mask_write[i] | core_reset),
      .test_enable (scan_enable),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (core_reset) begin
        mask_value <= '1;
      end else begin
        mask_value <= mask_wdata;
      end
    end

    assign mask_word[i] = mask_value;
    assign key_mask[32*i +: 32] = mask_value;
  end

  // Read back one mask word
  always_comb begin
    mask_rdata = '0;
    for (int i = 0; i < 13; i++) begin
      if (mask_read_word == 4'(i)) begin
        mask_rdata = mask_word[i];
      end
    end
  end

  // Clear key bits beyond the chain
  assign mode_mask = chain[1] ? {KEY_BITS{1'b1}}
                   : (chain[0] ? {{(KEY_BITS - 208){1'b0}}, {208{1'b1}}}
                   : {{(KEY_BITS - 104){1'b0}}, {104{1'b1}}});

  // Shift valid bits from the pins
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_stage <= '0;
      lookup_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[LAST-1:1], key_valid};
      lookup_stage <= {lookup_stage[LAST-1:1], key_valid & enable};
    end
  end

  // Capture tag and key
  clock_gate u_capture_tag_gate (
    .clk         (core_clk),
    .enable      (key_valid | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (capture_tag_clk)
  );

  clock_gate u_capture_key_gate (
    .clk         (core_clk),
    .enable      ((key_valid & enable) | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (capture_key_clk)
  );

  always_ff @(posedge capture_tag_clk) begin
    if (core_reset) begin
      tag_capture <= '0;
    end else begin
      tag_capture <= key_tag;
    end
  end

  assign tag_stage[1] = tag_capture;

  always_ff @(posedge capture_key_clk) begin
    if (core_reset) begin
      key_capture <= '0;
    end else begin
      key_capture <= key_data;
    end
  end

  assign key_effective = key_capture & key_mask & mode_mask;

  // Drive the key bus stages
  for (genvar s = 2; s <= LAST; s++) begin : g_stage
    logic        tag_clk;
    logic [11:0] tag_copy;

    clock_gate u_tag_gate (
      .clk         (core_clk),
      .enable      (valid_stage[s-1] | core_reset),
      .test_enable (scan_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (core_reset) begin
        tag_copy <= '0;
      end else begin
        tag_copy <= tag_stage[s-1];
      end
    end

    assign tag_stage[s] = tag_copy;

    // Keep one copy per logic column
    for (genvar c = 0; c < COLUMNS; c++) begin : g_column
      logic                key_clk;
      logic [KEY_BITS-1:0] key_copy;
      logic [KEY_BITS-1:0] key_next;

      clock_gate u_key_gate (
        .clk         (core_clk),
        .enable      (lookup_stage[s-1] | core_reset),
        .test_enable (scan_enable),
        .gated_clk   (key_clk)
      );

      if (s == 2) begin : g_mask_stage
        assign key_next = key_effective;
      end else begin : g_copy_stage
        assign key_next = key_stage[s-1][c*KEY_BITS +: KEY_BITS];
      end

      always_ff @(posedge key_clk) begin
        if (core_reset) begin
          key_copy <= '0;
        end else begin
          key_copy <= key_next;
        end
      end

      assign key_stage[s][c*KEY_BITS +: KEY_BITS] = key_copy;
    end
  end

  // Present the bus and the slot look-ahead
  assign slot_busy_ahead = lookup_stage[LAST-1];
  assign bus_valid = valid_stage[LAST];
  assign bus_lookup = lookup_stage[LAST];
  assign bus_tag = tag_stage[LAST];
  assign bus_key = key_stage[LAST];

endmodule
