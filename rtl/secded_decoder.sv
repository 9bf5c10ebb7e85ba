// Hsiao SEC-DED decoder

module secded_decoder
  import secded_code_pkg::*;
(
  input  logic [127:0] word,
  output logic [127:0] corrected,
  output logic         single_error,
  output logic         double_error
);

  localparam logic [1023:0] COLUMNS = hsiao_columns();
  localparam logic [1023:0] ROWS = syndrome_rows(COLUMNS);

  logic [7:0] syndrome;

  // Form the syndrome
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      syndrome[k] = ^(word & ROWS[128*k +: 128]);
    end
  end

  // Flip the bit whose column matches
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      corrected[i] = word[i] ^ (syndrome == COLUMNS[8*i +: 8]);
    end
  end

  // Classify by syndrome weight
  // Every column has odd weight, so the syndrome's parity equals the parity of
  // the whole word. Taking it from the word runs beside the syndrome tree
  // instead of after it, which shortens the SRAM read stage.
  logic word_parity;

  assign word_parity = ^word;
  assign single_error = word_parity;
  assign double_error = (syndrome != '0) & ~word_parity;

endmodule
