// Segment compare stage

module segment_compare (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_enable,
  input  logic         load,
  input  logic [103:0] segment,
  input  logic [119:0] word,
  input  logic         word_corrected,
  input  logic         word_uncorrectable,
  output logic         match,
  output logic [2:0]   version,
  output logic [11:0]  action,
  output logic         corrected,
  output logic         uncorrectable
);

  logic compare_clk;
  logic equal;

  // Compare the stored segment
  assign equal = word[103:0] == segment;

  // Register the block result
  clock_gate u_compare_gate (
    .clk         (core_clk),
    .enable      (load | core_reset),
    .test_enable (scan_enable),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    if (core_reset) begin
      match <= 1'b0;
      version <= '0;
      action <= '0;
      corrected <= 1'b0;
      uncorrectable <= 1'b0;
    end else begin
      match <= equal & word[107] & ~word_uncorrectable;
      version <= word[106:104];
      action <= word[119:108];
      corrected <= word_corrected;
      uncorrectable <= word_uncorrectable;
    end
  end

endmodule
