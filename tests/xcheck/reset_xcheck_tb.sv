// Four-state reset check
`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int BLOCKS = 8;
  localparam int WAY_BITS = $clog2(BLOCKS);
  localparam int CHAINS = 8;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic core_rst_n = 1'bx;
  logic mgmt_rst_n = 1'bx;

  logic key_valid = 1'bx;
  logic [415:0] key_data = 'x;
  logic [11:0] key_tag = 'x;
  logic write_valid = 1'bx;
  logic [1:0] write_operation = 'x;
  logic [WAY_BITS-1:0] write_way = 'x;
  logic [7:0] write_row = 'x;
  logic [1:0] write_segment = 'x;
  logic write_last = 1'bx;
  logic write_entry_valid = 1'bx;
  logic [103:0] write_key = 'x;
  logic [11:0] write_action = 'x;
  logic reg_req = 1'bx;
  logic reg_write = 1'bx;
  logic [7:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  logic scan_enable = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;

  wire result_valid;
  wire result_hit;
  wire [WAY_BITS-1:0] result_way;
  wire [11:0] result_action;
  wire [11:0] result_tag;
  wire write_ready;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [CHAINS-1:0] scan_out;

  exact_match_table dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(mgmt_rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_tag(key_tag),
    .result_valid(result_valid),
    .result_hit(result_hit),
    .result_way(result_way),
    .result_action(result_action),
    .result_tag(result_tag),
    .write_valid(write_valid),
    .write_ready(write_ready),
    .write_operation(write_operation),
    .write_way(write_way),
    .write_row(write_row),
    .write_segment(write_segment),
    .write_last(write_last),
    .write_entry_valid(write_entry_valid),
    .write_key(write_key),
    .write_action(write_action),
    .reg_req(reg_req),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_enable(scan_enable),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #0.476 core_clk = ~core_clk;
  always #2.0 mgmt_clk = ~mgmt_clk;

  int unknown = 0;

  // report an unknown control output
  task automatic expect_known(input string name, input logic [31:0] value);
    if ($isunknown(value)) begin
      $display("xcheck: %s is unknown at %0t ps", name, $time);
      unknown++;
    end
  endtask

  task automatic check_core_outputs();
    expect_known("result_valid", result_valid);
    expect_known("result_hit", result_hit);
    expect_known("result_way", result_way);
    expect_known("result_action", result_action);
    expect_known("result_tag", result_tag);
    expect_known("write_ready", write_ready);
  endtask

  task automatic check_management_outputs();
    expect_known("reg_ack", reg_ack);
    expect_known("reg_rdata", reg_rdata);
  endtask

  initial begin
    // assert both resets with every data input unknown
    #1;
    core_rst_n = 1'b0;
    mgmt_rst_n = 1'b0;
    key_valid = 1'b0;
    write_valid = 1'b0;
    reg_req = 1'b0;
    repeat (8) @(posedge mgmt_clk);
    $display("xcheck: releasing resets");
    fork
      begin
        // release the core reset, then check from its last reset edge on
        @(posedge core_clk);
        #0.1 core_rst_n = 1'b1;
        repeat (2) @(posedge core_clk);
        $display("xcheck: checking core outputs from %0t ps", $time);
        repeat (200) begin
          #0.1 check_core_outputs();
          @(posedge core_clk);
        end
      end
      begin
        // release the management reset alike
        @(posedge mgmt_clk);
        #0.1 mgmt_rst_n = 1'b1;
        repeat (2) @(posedge mgmt_clk);
        $display("xcheck: checking management outputs from %0t ps", $time);
        repeat (50) begin
          #0.1 check_management_outputs();
          @(posedge mgmt_clk);
        end
      end
    join

    if (unknown == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL: %0d unknown samples", unknown);
    $finish;
  end

endmodule
