// Hsiao SEC-DED encoder

module secded_encoder
  import secded_code_pkg::*;
(
  input  logic [119:0] data,
  output logic [7:0]   check
);

  // Check bit k covers the data bits whose column has bit k set
  localparam logic [1023:0] ROWS = syndrome_rows(hsiao_columns());

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      check[k] = ^(data & ROWS[128*k +: 120]);
    end
  end

endmodule
