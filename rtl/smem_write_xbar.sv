// Row-to-bank crossbar: each bank takes its granted lane.
module smem_write_xbar (
  input  logic [7:0]    grant,
  input  logic [23:0]   bank,
  input  logic [63:0]   word,
  input  logic [1023:0] data,
  output logic [7:0]    bank_hit,
  output logic [63:0]   bank_word,
  output logic [1023:0] bank_data,
  output logic [23:0]   bank_lane
);

  for (genvar target = 0; target < 8; target++) begin : g_bank
    logic [7:0]   select;     // at most one lane
    logic [7:0]   target_word;
    logic [127:0] target_data;
    logic [2:0]   target_lane;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      assign select[lane] = grant[lane] & (bank[3 * lane +: 3] == 3'(target));
    end

    assign bank_hit[target] = |select;

    always_comb begin
      target_word = '0;
      target_data = '0;
      target_lane = '0;
      for (int lane = 0; lane < 8; lane++) begin
        target_word = target_word | ({8{select[lane]}} & word[8 * lane +: 8]);
        target_data = target_data | ({128{select[lane]}} & data[128 * lane +: 128]);
        target_lane = target_lane | ({3{select[lane]}} & 3'(lane));
      end
    end

    assign bank_word[8 * target +: 8] = target_word;
    assign bank_data[128 * target +: 128] = target_data;
    assign bank_lane[3 * target +: 3] = target_lane;
  end

endmodule
