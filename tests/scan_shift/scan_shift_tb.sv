// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real HALF_PERIOD = 5.0;

  logic core_clk = 1'b0;
  logic mgmt_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  exact_match_table dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .mgmt_clk(mgmt_clk),
    .mgmt_rst_n(1'b1),
    .scan_enable(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .key_valid(1'b0),
    .key_data('0),
    .key_tag('0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr('0),
    .reg_wdata('0),
    .reg_ack(),
    .reg_rdata(),
    .write_valid(1'b0),
    .write_entry_valid(1'b0),
    .write_last(1'b0),
    .write_operation('0),
    .write_row('0),
    .write_segment('0),
    .write_way('0),
    .write_key('0),
    .write_action('0),
    .write_ready(),
    .result_valid(),
    .result_hit(),
    .result_way(),
    .result_tag(),
    .result_action()
  );

  int length [CHAINS];
  bit inverting [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr [CHAINS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];

  // Step a Galois LFSR and return its output bit
  function automatic bit next_bit(int chain);
    bit out;
    out = lfsr[chain][0];
    lfsr[chain] = lfsr[chain] >> 1;
    if (out) lfsr[chain] = lfsr[chain] ^ 32'h8020_0003;
    return out;
  endfunction

  initial begin
    int longest;
    int cycles;
    int failures;
    int value;
    string name;
    string polarity;

    // read the chain lengths traced from the netlist
    longest = 0;
    failures = 0;
    for (int i = 0; i < CHAINS; i++) begin
      name = $sformatf("length%0d=%%d", i);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift_tb: no length given for chain %0d", i);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      length[i] = value;
      name = $sformatf("inverting%0d=%%d", i);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift_tb: no polarity given for chain %0d", i);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      inverting[i] = value != 0;
      if (length[i] < 1) begin
        $display("scan_shift_tb: chain %0d has length %0d", i, length[i]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (length[i] > longest) longest = length[i];
      lfsr[i] = 32'h1234_5678 ^ (32'h9e37_79b9 * (i + 1));
      compared[i] = 0;
      mismatches[i] = 0;
      unknowns[i] = 0;
    end
    cycles = longest + 256;
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift_tb: %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    $timeformat(-9, 0, " ns", 0);
    $display("scan_shift_tb: shifting %0d cycles, longest chain %0d", cycles, longest);

    // shift with both clocks in phase, checking each output just after the falling edge
    for (int i = 0; i < CHAINS; i++) begin
      sent[i][0] = next_bit(i);
      scan_in[i] = sent[i][0];
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(HALF_PERIOD);
      core_clk = 1'b1;
      mgmt_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      mgmt_clk = 1'b0;
      #0.1;

      for (int i = 0; i < CHAINS; i++) begin
        int first;
        first = cycle - length[i] + 1;
        if (first >= 0) begin
          compared[i]++;
          if ($isunknown(scan_out[i])) begin
            unknowns[i]++;
            if (unknowns[i] <= 3)
              $display("scan_shift_tb: chain %0d cycle %0d scan_out is %b", i, cycle, scan_out[i]);
          end else if (scan_out[i] !== (sent[i][first] ^ inverting[i])) begin
            mismatches[i]++;
            if (mismatches[i] <= 3)
              $display("scan_shift_tb: chain %0d cycle %0d scan_out %b, expected %b", i, cycle,
                       scan_out[i], sent[i][first] ^ inverting[i]);
          end
        end
        if (cycle + 1 < cycles) begin
          sent[i][cycle+1] = next_bit(i);
          scan_in[i] = sent[i][cycle+1];
        end
      end

      if ((cycle + 1) % 500 == 0)
        $display("scan_shift_tb: %0d of %0d cycles at %0t", cycle + 1, cycles, $time);
    end

    // report each chain
    for (int i = 0; i < CHAINS; i++) begin
      polarity = inverting[i] ? "inverting" : "not inverting";
      $display("scan_shift_tb: chain %0d length %0d %s, %0d bits compared, %0d mismatches, %0d unknown",
               i, length[i], polarity, compared[i], mismatches[i], unknowns[i]);
      if (mismatches[i] != 0 || unknowns[i] != 0 || compared[i] < 256) failures++;
    end
    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL, %0d chains", failures);
    $finish;
  end
endmodule
