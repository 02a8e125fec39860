// Shifts a known pattern through every scan chain of a netlist.

// The derivative passes its top and row width.
`ifndef SMEM_TOP
`define SMEM_TOP smem
`endif
`ifndef SMEM_ROW_BITS
`define SMEM_ROW_BITS 88
`endif

module scan_shift_tb;

  `include "chains.svh"

  localparam int MARGIN = 128;          // bits compared beyond the longest chain
  localparam realtime PERIOD = 10ns;        // shift clock

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          pclk = 1'b0;
  logic          presetn = 1'b0;
  logic          req_valid = 1'b0;
  logic          req_ready;
  logic [`SMEM_ROW_BITS-1:0] req_row = '0;
  logic [1:0]    req_quadrant = '0;
  logic          req_transpose = 1'b0;
  logic          cpw_valid = 1'b0;
  logic          cpw_ready;
  logic [`SMEM_ROW_BITS-1:0] cpw_row = '0;
  logic [1023:0] cpw_data = '0;
  logic          tst_valid = 1'b0;
  logic          tst_ready;
  logic [`SMEM_ROW_BITS-1:0] tst_row = '0;
  logic [1023:0] tst_data = '0;
  logic          q0_valid;
  logic          q0_ready = 1'b0;
  logic [1023:0] q0_data;
  logic          q1_valid;
  logic          q1_ready = 1'b0;
  logic [1023:0] q1_data;
  logic          q2_valid;
  logic          q2_ready = 1'b0;
  logic [1023:0] q2_data;
  logic          q3_valid;
  logic          q3_ready = 1'b0;
  logic [1023:0] q3_data;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite = 1'b0;
  logic [11:0]   apb_paddr = '0;
  logic [31:0]   apb_pwdata = '0;
  logic [31:0]   apb_prdata;
  logic          apb_pready;
  logic          apb_pslverr;
  logic          scan_en = 1'b1;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  `SMEM_TOP dut (.*);

  // PATTERN
  // A fixed lead-in of both levels and both edges, then pseudo-random bits.
  function automatic bit pattern_bit(int chain, int cycle);
    int unsigned state;
    if (cycle < 8)
      return 8'b0011_0101 >> cycle;
    state = 32'h9e37_79b9 * (chain + 1) ^ 32'h85eb_ca6b * (cycle + 1);
    state = state ^ (state >> 15);
    state = state * 32'h2c1b_3c6d;
    state = state ^ (state >> 12);
    return state[7];
  endfunction

  // SHIFT
  // Both clocks run together at the shift rate. The scan inputs change at
  // the falling edge and the outputs are read just before the rising edge.
  // A flop stores the complement of its scan input, so a chain of odd length
  // returns each bit inverted.
  int longest;
  int compared [CHAIN_COUNT];
  int mismatches [CHAIN_COUNT];
  int unknown [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int failed_chains;
  int total_compared;
  bit expected;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + MARGIN; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);
      #(PERIOD / 2 - 1ns);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern_bit(chain, cycle - CHAIN_LENGTH[chain]) ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0)
              first_mismatch[chain] = cycle;
          end
        end
      end
      #1ns;
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
    end

    // RESULT
    failed_chains = 0;
    total_compared = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("scan: chain %2d on %s, %0d flops, %s at the output, %4d bits compared, %4d wrong, %4d unknown%s",
               chain, CHAIN_CLOCK[chain], CHAIN_LENGTH[chain], CHAIN_LENGTH[chain][0] ? "inverted" : "true",
               compared[chain], mismatches[chain], unknown[chain],
               first_mismatch[chain] < 0 ? "" : $sformatf(", first at shift cycle %0d", first_mismatch[chain]));
      total_compared += compared[chain];
      if (mismatches[chain] > 0 || compared[chain] < MARGIN)
        failed_chains++;
    end
    if (failed_chains == 0) begin
      $display("CHECK scan PASS %0d chains, %0d bits compared, none wrong", CHAIN_COUNT, total_compared);
    end else begin
      $display("CHECK scan FAIL %0d of %0d chains shift wrong bits", failed_chains, CHAIN_COUNT);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
