`timescale 1ns/1ps

module scan_shift_bench;

  localparam integer CHAINS = 16;
  localparam real HALF_PERIOD_NS = 2.5;

  reg clock = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  // functional inputs held at rest, resets released
  devonport_aud dut (
    .clk       (clock),
    .rst_n     (1'b1),
    .rx_data   (64'd0),
    .rx_valid  (1'b0),
    .rx_last   (1'b0),
    .rx_ready  (),
    .tx0_data  (), .tx0_valid (), .tx0_last  (), .tx0_ready (1'b0),
    .tx1_data  (), .tx1_valid (), .tx1_last  (), .tx1_ready (1'b0),
    .tx2_data  (), .tx2_valid (), .tx2_last  (), .tx2_ready (1'b0),
    .tx3_data  (), .tx3_valid (), .tx3_last  (), .tx3_ready (1'b0),
    .tx4_data  (), .tx4_valid (), .tx4_last  (), .tx4_ready (1'b0),
    .tx5_data  (), .tx5_valid (), .tx5_last  (), .tx5_ready (1'b0),
    .tx6_data  (), .tx6_valid (), .tx6_last  (), .tx6_ready (1'b0),
    .tx7_data  (), .tx7_valid (), .tx7_last  (), .tx7_ready (1'b0),
    .reg_clk   (clock),
    .reg_rst_n (1'b1),
    .reg_req   (1'b0),
    .reg_we    (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_ack   (),
    .reg_rdata (),
    .vid_in    (208'd0),
    .vid_out   (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // length in bits 30:0, inversion in bit 31, 0 for a chain that the walk could not follow
  reg [31:0] chain_table [0:CHAINS-1];
  reg [31:0] source [0:CHAINS-1];
  reg [31:0] expected [0:CHAINS-1];
  integer length [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];

  function [31:0] advance(input [31:0] state);
    advance = {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'd0);
  endfunction

  reg [1023:0] table_file;
  integer chain;
  integer cycle;
  integer cycles;
  integer longest;
  integer total_compared;
  integer total_mismatches;
  integer failed;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SHIFT FAIL no +chains=FILE");
      $finish;
    end
    $readmemh(table_file, chain_table);
    longest = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length[chain] = chain_table[chain][30:0];
      compared[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      source[chain] = 32'h1D87_2B41 ^ (chain * 32'h9E37_79B9) | 32'd1;
      expected[chain] = source[chain];
      if (length[chain] > longest)
        longest = length[chain];
    end

    // every chain sees its own pattern fill it and then pass out whole
    cycles = 2 * longest + 64;
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          compared[chain] = compared[chain] + 1;
          if (scan_out[chain] !== (expected[chain][0] ^ chain_table[chain][31])) begin
            if (mismatches[chain] == 0)
              first_mismatch[chain] = cycle;
            mismatches[chain] = mismatches[chain] + 1;
          end
          expected[chain] = advance(expected[chain]);
        end
        scan_in[chain] = source[chain][0];
        source[chain] = advance(source[chain]);
      end
      #HALF_PERIOD_NS clock = 1'b1;
      #HALF_PERIOD_NS clock = 1'b0;
    end

    total_compared = 0;
    total_mismatches = 0;
    failed = 0;
    $display("%5s %6s %10s %10s  %s", "chain", "length", "polarity", "compared", "mismatches");
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      total_compared = total_compared + compared[chain];
      total_mismatches = total_mismatches + mismatches[chain];
      if (length[chain] == 0) begin
        failed = failed + 1;
        $display("%5d %6s %10s %10s  %s", chain, "-", "-", "-", "not shifted");
      end else if (mismatches[chain] > 0) begin
        failed = failed + 1;
        $display("%5d %6d %10s %10d  %0d, first at cycle %0d", chain, length[chain],
                 chain_table[chain][31] ? "inverting" : "in phase", compared[chain], mismatches[chain],
                 first_mismatch[chain]);
      end else begin
        $display("%5d %6d %10s %10d  0", chain, length[chain],
                 chain_table[chain][31] ? "inverting" : "in phase", compared[chain]);
      end
    end
    $display("shift: %0d cycles at %0.1f ns, %0d bits compared, %0d mismatches", cycles,
             2.0 * HALF_PERIOD_NS, total_compared, total_mismatches);
    if (failed == 0)
      $display("SHIFT PASS");
    else
      $display("SHIFT FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
