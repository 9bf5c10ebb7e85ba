// CRC-8 row hash

module hash_unit #(
  parameter logic [7:0] POLY = 8'h1D,
  localparam int KEY_BITS = 416
) (
  input  logic                core_clk,
  input  logic                core_reset,
  input  logic                scan_enable,
  input  logic [KEY_BITS-1:0] key,
  input  logic                lookup,
  input  logic                head,
  input  logic                seed_write,
  input  logic [7:0]          seed_wdata,
  output logic [7:0]          row,
  output logic [7:0]          seed
);

  localparam int TERMS = KEY_BITS + 8;

  // Run the CRC symbolically, MSB first, to get the key and seed terms of each row bit
  function automatic logic [8*TERMS-1:0] crc_matrix(input logic [7:0] poly);
    logic [8*TERMS-1:0] state;
    logic [TERMS-1:0]   feedback;

    state = '0;
    for (int j = 0; j < 8; j++) begin
      state[TERMS*j + KEY_BITS + j] = 1'b1;
    end

    for (int i = KEY_BITS - 1; i >= 0; i--) begin
      feedback = state[TERMS*7 +: TERMS];
      feedback[i] = ~feedback[i];
      for (int j = 7; j > 0; j--) begin
        state[TERMS*j +: TERMS] = state[TERMS*(j-1) +: TERMS] ^ (poly[j] ? feedback : '0);
      end
      state[0 +: TERMS] = poly[0] ? feedback : '0;
    end

    return state;
  endfunction

  localparam logic [8*TERMS-1:0] MATRIX = crc_matrix(POLY);

  logic       seed_clk;
  logic       row_clk;
  logic [7:0] crc;

  // Hold the seed
  clock_gate u_seed_gate (
    .clk         (core_clk),
    .enable      (seed_write | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (seed_clk)
  );

  always_ff @(posedge seed_clk) begin
    if (core_reset) begin
      seed <= '0;
    end else begin
      seed <= seed_wdata;
    end
  end

  // Reduce each row bit with one XOR tree
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      crc[j] = ^({seed, key} & MATRIX[TERMS*j +: TERMS]);
    end
  end

  // Register the row at the head only
  clock_gate u_row_gate (
    .clk         (core_clk),
    .enable      ((lookup & head) | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (core_reset) begin
      row <= '0;
    end else begin
      row <= crc;
    end
  end

endmodule
