// Resets the block from an unknown state and looks for unknown control outputs.

// The derivative passes its top and row width.
`ifndef SMEM_TOP
`define SMEM_TOP smem
`endif
`ifndef SMEM_ROW_BITS
`define SMEM_ROW_BITS 88
`endif

module reset_tb;

  localparam realtime CORE_PERIOD = 937ps;
  localparam realtime APB_PERIOD = 10ns;
  localparam int RESET_CYCLES = 4;      // APB cycles with both resets asserted
  localparam int WATCH_CYCLES = 64;     // core cycles watched after release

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
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in = '0;
  logic [16:0]   scan_out;

  `SMEM_TOP dut (.*);

  always #(CORE_PERIOD / 2) clk = !clk;
  always #(APB_PERIOD / 2) pclk = !pclk;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 9;
  localparam string NAMES [CONTROLS] = '{"req_ready", "cpw_ready", "tst_ready", "q0_valid", "q1_valid",
                                         "q2_valid", "q3_valid", "apb_pready", "apb_pslverr"};
  logic [CONTROLS-1:0] controls;
  assign controls = {apb_pslverr, apb_pready, q3_valid, q2_valid, q1_valid, q0_valid, tst_ready, cpw_ready, req_ready};

  string check_name;
  int unknown [CONTROLS];
  int first_unknown [CONTROLS];
  int samples;
  int bad_outputs;
  bit watching = 1'b0;

  // Sampled just before every edge of either clock while the watch lasts
  always @(posedge clk or posedge pclk) begin
    if (watching) begin
      samples++;
      for (int output_index = 0; output_index < CONTROLS; output_index++) begin
        if ($isunknown(controls[output_index])) begin
          if (unknown[output_index] == 0)
            first_unknown[output_index] = samples;
          unknown[output_index]++;
        end
      end
    end
  end

  // RESET SEQUENCE
  initial begin
    if (!$value$plusargs("check=%s", check_name))
      check_name = "reset";
    samples = 0;
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      unknown[output_index] = 0;
      first_unknown[output_index] = 0;
    end

    repeat (RESET_CYCLES) @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    #1ps;
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(negedge clk);
    @(negedge pclk);
    watching = 1'b0;

    // RESULT
    bad_outputs = 0;
    for (int output_index = 0; output_index < CONTROLS; output_index++) begin
      $display("%s: %s unknown in %0d of %0d samples%s", check_name, NAMES[output_index], unknown[output_index], samples,
               unknown[output_index] == 0 ? "" : $sformatf(", first at sample %0d", first_unknown[output_index]));
      if (unknown[output_index] > 0)
        bad_outputs++;
    end
    if (bad_outputs == 0) begin
      $display("CHECK %s PASS %0d control outputs known in all %0d samples after reset", check_name, CONTROLS, samples);
    end else begin
      $display("CHECK %s FAIL %0d of %0d control outputs unknown after reset", check_name, bad_outputs, CONTROLS);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
