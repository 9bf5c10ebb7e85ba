// Register port

module register_port (
  input  logic        mgmt_clk,
  input  logic        mgmt_reset,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        acknowledge,
  input  logic [31:0] response_data,
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_wdata
);

  logic        acknowledge_sync;
  logic        ack_state;
  logic [31:0] rdata_state;
  logic        take;
  logic        complete;
  logic        release_request;

  // Start high so that an acknowledge left from before a reset is never taken as an answer
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (mgmt_clk),
    .reset (mgmt_reset),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign take = reg_req & ~request & ~ack_state & ~acknowledge_sync;
  assign complete = request & ~ack_state & acknowledge_sync;
  assign release_request = request & ack_state & ~reg_req;

  // Hold the request level for the core
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      request <= 1'b0;
    end else if (take) begin
      request <= 1'b1;
    end else if (release_request) begin
      request <= 1'b0;
    end
  end

  // Hold address and data, and clear them only once the request is already low.
  // The core can still sample them for a few of its cycles after the request falls.
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset & ~request) begin
      request_write <= 1'b0;
      request_address <= '0;
      request_wdata <= '0;
    end else if (take) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Answer the master
  always_ff @(posedge mgmt_clk) begin
    if (mgmt_reset) begin
      ack_state <= 1'b0;
      rdata_state <= '0;
    end else if (complete) begin
      ack_state <= 1'b1;
      rdata_state <= request_write ? '0 : response_data;
    end else if (release_request) begin
      ack_state <= 1'b0;
      rdata_state <= '0;
    end
  end

  // Silence the outputs from the first edge of a reset
  assign reg_ack = ack_state & ~mgmt_reset;
  assign reg_rdata = mgmt_reset ? '0 : rdata_state;

endmodule
