// Hsiao SEC-DED encoder

module secded_encoder (
  input  logic [119:0] data,
  output logic [7:0]   check
);

  // Collect, for each check bit, the data bits whose column has that bit set
  function automatic logic [959:0] check_rows();
    logic [959:0] rows;
    logic [7:0]   value;
    int           ones;
    int           column;

    rows = '0;
    column = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int v = 0; v < 256; v++) begin
        value = 8'(v);
        ones = 0;
        for (int k = 0; k < 8; k++) begin
          ones += int'(value[k]);
        end
        if (ones == weight) begin
          for (int k = 0; k < 8; k++) begin
            rows[120*k + column] = value[k];
          end
          column++;
        end
      end
    end

    return rows;
  endfunction

  localparam logic [959:0] ROWS = check_rows();

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      check[k] = ^(data & ROWS[120*k +: 120]);
    end
  end

endmodule
