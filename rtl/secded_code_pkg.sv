// Hsiao SEC-DED code

package secded_code_pkg;

  // List data columns by weight 3, 5, 7, each in increasing order, then the check bit columns
  function automatic logic [1023:0] hsiao_columns();
    logic [1023:0]     columns;
    logic [7:0]        value;
    int                ones;
    int                next;

    next = 0;
    for (int weight = 3; weight <= 7; weight += 2) begin
      for (int v = 0; v < 256; v++) begin
        value = 8'(v);
        ones = 0;
        for (int k = 0; k < 8; k++) begin
          ones += int'(value[k]);
        end
        if (ones == weight) begin
          columns[8*next +: 8] = value;
          next++;
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      columns[8*(120 + k) +: 8] = 8'(1 << k);
    end

    return columns;
  endfunction

  // Gather the word bits that feed each syndrome bit
  function automatic logic [1023:0] syndrome_rows(input logic [1023:0] columns);
    logic [1023:0] rows;

    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < 128; i++) begin
        rows[128*k + i] = columns[8*i + k];
      end
    end

    return rows;
  endfunction

endpackage
