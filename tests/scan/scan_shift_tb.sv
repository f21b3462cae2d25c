// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SHIFT_PERIOD_NS = 5.0;
  localparam int CHECKED_BITS = 96;
  localparam int SHIFT_CYCLES = LONGEST_CHAIN + CHECKED_BITS;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [31:0] rx_tdata = '0;
  logic        rx_tvalid = 1'b0;
  logic        rx_tready;
  logic [31:0] rep_tdata = '0;
  logic [3:0]  rep_tuser = '0;
  logic        rep_tlast = 1'b0;
  logic        rep_tvalid = 1'b0;
  logic        rep_tready;
  logic [95:0] desc_data = '0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [31:0] out_tdata;
  logic        out_tlast;
  logic        out_tvalid;
  logic        out_tready = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  replica_subtractor dut (.*);

  // Shift both clocks together, as the shift mode times them
  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2) cfg_clk = ~cfg_clk;

  logic [SHIFT_CYCLES-1:0] pattern [CHAIN_COUNT];
  int checked [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];

  function automatic logic expected_bit(int chain, int cycle);
    return pattern[chain][cycle - CHAIN_LENGTH[chain] + 1] ^ CHAIN_INVERTS[chain];
  endfunction

  initial begin
    int failed_chains;
    logic [31:0] state;

    // Draw a pattern for each chain
    // Each pattern starts with 0011 so that a lost inversion or a slip of one flop shows.
    state = 32'h1d87_2b41;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[chain][cycle] = (cycle < 4) ? (cycle >= 2) : state[0];
      end
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift: chain %0d length %0d %s", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting");
    end

    // Shift on the rising edge, drive and compare on the falling edge
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== expected_bit(chain, cycle)) begin
            if (mismatches[chain] < 4) begin
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected_bit(chain, cycle));
            end
            mismatches[chain]++;
          end
        end
        if (cycle + 1 < SHIFT_CYCLES) begin
          scan_in[chain] = pattern[chain][cycle + 1];
        end
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan_shift: chain %0d %0d bits checked, %0d wrong", chain, checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || checked[chain] < CHECKED_BITS) begin
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $error("scan shift failed on %0d chains", failed_chains);
      $display("CHECK scan_shift FAIL: %0d of %0d chains shift wrong bits", failed_chains, CHAIN_COUNT);
    end else begin
      $display("CHECK scan_shift PASS");
    end
    $finish;
  end

endmodule
