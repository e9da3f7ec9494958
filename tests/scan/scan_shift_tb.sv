`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam realtime QUARTER = 2.5ns;

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  bit                pattern [CHAINS][CYCLES];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];

  // shift mode, functional clocks low and resets released
  moraine_mrg dut (
    .core_clk       (1'b0),
    .rxclk_a        (1'b0),
    .rxclk_b        (1'b0),
    .scan_clk       (scan_clk),
    .core_rst_n     (1'b1),
    .rxa_rst_n      (1'b1),
    .rxb_rst_n      (1'b1),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .rxa_lane       ('0),
    .rxb_lane       ('0),
    .host_in_valid  (1'b0),
    .host_in_data   ('0),
    .host_in_last   (1'b0),
    .host_in_ready  (),
    .host_out_valid (),
    .host_out_data  (),
    .host_out_last  (),
    .host_out_ready (1'b0),
    .out_valid      (),
    .out_data       (),
    .out_first      (),
    .out_last       (),
    .out_len        (),
    .out_seq        (),
    .out_gap        (),
    .out_ready      (1'b0)
  );

  initial begin
    int unsigned state;
    int flushed;

    // a different pseudo-random pattern on each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[7];
      end
      first_mismatch[chain] = -1;
    end

    // scan_in changes a quarter period after the rising edge, and scan_out is read a quarter period
    // after the falling edge, so that chains led by falling-edge flops are sampled the same way
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_clk = 1'b1;
      #(QUARTER);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[SCAN_IN[chain]] = pattern[chain][cycle];
      end
      #(QUARTER);
      scan_clk = 1'b0;
      #(QUARTER);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LATENCY[chain] &&
            scan_out[SCAN_OUT[chain]] !== (pattern[chain][cycle - LATENCY[chain]] ^ INVERTED[chain])) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
      end
      #(QUARTER);
    end

    // report
    flushed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0) begin
        flushed++;
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, flushed", chain, SCAN_IN[chain],
                 SCAN_OUT[chain], FLOPS[chain]);
      end else begin
        $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %0d of %0d bits wrong from cycle %0d",
                 chain, SCAN_IN[chain], SCAN_OUT[chain], FLOPS[chain], mismatches[chain],
                 CYCLES - LATENCY[chain], first_mismatch[chain]);
      end
    end
    $display("scan shift: %0d of %0d chains flushed", flushed, CHAINS);
    $finish;
  end

endmodule
