// Bank-to-row crossbar: each lane takes the bank that read its row.
module smem_read_xbar (
  input  logic [7:0]    read_valid,
  input  logic [23:0]   read_lane,
  input  logic [1023:0] read_data,
  output logic [7:0]    lane_valid,
  output logic [1023:0] lane_data
);

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [7:0]   select;     // at most one bank
    logic [127:0] row;

    for (genvar source = 0; source < 8; source++) begin : g_bank
      assign select[source] = read_valid[source] & (read_lane[3 * source +: 3] == 3'(lane));
    end

    assign lane_valid[lane] = |select;

    always_comb begin
      row = '0;
      for (int source = 0; source < 8; source++)
        row = row | ({128{select[source]}} & read_data[128 * source +: 128]);
    end

    assign lane_data[128 * lane +: 128] = row;
  end

endmodule
