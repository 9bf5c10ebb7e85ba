// Way select and result

module way_select #(
  parameter int NUM_BLOCKS = 8,
  parameter int POST_SRAM_STAGES = 1,
  localparam int WAY_BITS = $clog2(NUM_BLOCKS)
) (
  input  logic                    core_clk,
  input  logic                    core_reset,
  input  logic                    scan_enable,
  input  logic [1:0]              chain,
  input  logic                    bus_valid,
  input  logic                    bus_lookup,
  input  logic [11:0]             bus_tag,
  input  logic [NUM_BLOCKS-1:0]   match,
  // With an odd block count the last version is never compared.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3*NUM_BLOCKS-1:0] version,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [12*NUM_BLOCKS-1:0] action,
  input  logic [NUM_BLOCKS-1:0]   corrected,
  input  logic [NUM_BLOCKS-1:0]   uncorrectable,
  output logic                    result_valid,
  output logic                    result_hit,
  output logic [WAY_BITS-1:0]     result_way,
  output logic [11:0]             result_action,
  output logic [11:0]             result_tag,
  output logic                    event_lookup,
  output logic                    event_hit,
  output logic                    event_corrected,
  output logic                    event_uncorrectable
);

  localparam int N = NUM_BLOCKS;
  localparam int DELAY = POST_SRAM_STAGES + 3;

  logic [DELAY:1]       valid_delay;
  logic [DELAY:1]       lookup_delay;
  logic [11:0]          tag_delay [0:DELAY];

  logic [N-1:0]         hit_one;
  logic [N-1:0]         hit_two;
  logic [N-1:0]         hit_four;
  logic [11:0]          action_one [N];
  logic [11:0]          action_two [N];
  logic [11:0]          action_four [N];
  logic [1:0]           chain_local;
  logic                 chain_two;
  logic                 chain_four;
  logic [N-1:0]         hit;
  logic [11:0]          head_action [N];
  logic [N-1:0]         first;
  logic                 hit_any;
  logic [WAY_BITS-1:0]  hit_way;
  logic [11:0]          hit_action;

  // Delay valid bits to the compare stage
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      valid_delay <= '0;
      lookup_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[DELAY-1:1], bus_valid};
      lookup_delay <= {lookup_delay[DELAY-1:1], bus_lookup};
    end
  end

  // Delay the tag
  assign tag_delay[0] = bus_tag;

  for (genvar k = 1; k <= DELAY; k++) begin : g_tag
    logic        tag_clk;
    logic        tag_enable;
    logic [11:0] tag_copy;

    if (k == 1) begin : g_first
      assign tag_enable = bus_valid;
    end else begin : g_next
      assign tag_enable = valid_delay[k-1];
    end

    clock_gate u_tag_gate (
      .clk         (core_clk),
      .enable      (tag_enable | core_reset),
      .test_enable (scan_enable),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (core_reset) begin
        tag_copy <= '0;
      end else begin
        tag_copy <= tag_delay[k-1];
      end
    end

    assign tag_delay[k] = tag_copy;
  end

  // Join each chain
  for (genvar w = 0; w < N; w++) begin : g_way
    assign hit_one[w] = match[w];
    assign action_one[w] = action[12*w +: 12];

    if (2*w + 2 <= N) begin : g_two
      assign hit_two[w] = &match[2*w +: 2]
                        & (version[3*(2*w+1) +: 3] == version[3*(2*w) +: 3]);
      assign action_two[w] = action[12*(2*w) +: 12];
    end else begin : g_no_two
      assign hit_two[w] = 1'b0;
      assign action_two[w] = '0;
    end

    if (4*w + 4 <= N) begin : g_four
      assign hit_four[w] = &match[4*w +: 4]
                         & (version[3*(4*w+1) +: 3] == version[3*(4*w) +: 3])
                         & (version[3*(4*w+2) +: 3] == version[3*(4*w) +: 3])
                         & (version[3*(4*w+3) +: 3] == version[3*(4*w) +: 3]);
      assign action_four[w] = action[12*(4*w) +: 12];
    end else begin : g_no_four
      assign hit_four[w] = 1'b0;
      assign action_four[w] = '0;
    end
  end

  // Copy the mode next to the pick
  // The copy lags a MODE write by one cycle, which no lookup sees, because a
  // mode is only taken while lookups are disabled and a clear must follow.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      chain_local <= '0;
    end else begin
      chain_local <= chain;
    end
  end

  // Choose the ways of the mode
  assign chain_four = chain_local[1];
  assign chain_two = chain_local[0] & ~chain_local[1];

  always_comb begin
    for (int w = 0; w < N; w++) begin
      if (chain_four) begin
        hit[w] = hit_four[w];
        head_action[w] = action_four[w];
      end else if (chain_two) begin
        hit[w] = hit_two[w];
        head_action[w] = action_two[w];
      end else begin
        hit[w] = hit_one[w];
        head_action[w] = action_one[w];
      end
    end
  end

  // Pick the lowest hitting way
  always_comb begin
    for (int w = 0; w < N; w++) begin
      first[w] = hit[w] & ~|(hit & ~({N{1'b1}} << w));
    end
  end

  always_comb begin
    hit_way = '0;
    hit_action = '0;
    for (int w = 0; w < N; w++) begin
      hit_way = hit_way | (first[w] ? WAY_BITS'(w) : '0);
      hit_action = hit_action | (first[w] ? head_action[w] : '0);
    end
  end

  assign hit_any = |hit;

  // Register the result, zero when no key
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
      result_hit <= 1'b0;
      result_way <= '0;
      result_action <= '0;
      result_tag <= '0;
      event_lookup <= 1'b0;
      event_hit <= 1'b0;
      event_corrected <= 1'b0;
      event_uncorrectable <= 1'b0;
    end else begin
      result_valid <= valid_delay[DELAY];
      result_hit <= lookup_delay[DELAY] & hit_any;
      result_way <= lookup_delay[DELAY] ? hit_way : '0;
      result_action <= lookup_delay[DELAY] ? hit_action : '0;
      result_tag <= valid_delay[DELAY] ? tag_delay[DELAY] : '0;
      event_lookup <= lookup_delay[DELAY];
      event_hit <= lookup_delay[DELAY] & hit_any;
      event_corrected <= lookup_delay[DELAY] & |corrected;
      event_uncorrectable <= lookup_delay[DELAY] & |uncorrectable;
    end
  end

endmodule
