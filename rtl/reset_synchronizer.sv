// Reset synchronizer

module reset_synchronizer (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic stage0;
  logic stage1;

  // Assert at the first edge that sees the pin low, release two edges after it rises
  always_ff @(posedge clk) begin
    stage0 <= ~reset_n_in;
    stage1 <= ~reset_n_in | stage0;
  end

  assign reset = stage1;

endmodule
