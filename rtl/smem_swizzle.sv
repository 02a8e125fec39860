// Bank, word and same-bank pairs of the eight rows of a tile.
module smem_swizzle (
  input  logic [1:0]  mode,
  input  logic [87:0] row,
  output logic [23:0] bank,
  output logic [63:0] word,
  output logic [27:0] same      // pair (i, j), i < j, at j*(j-1)/2 + i
);

  function automatic int pair(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  // BANK AND WORD
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic [10:0] lane_row;
    logic [2:0]  field;

    assign lane_row = row[11 * lane +: 11];

    always_comb begin
      case (mode)
        2'd1:    field = lane_row[5:3];
        2'd2:    field = lane_row[6:4];
        2'd3:    field = lane_row[7:5];
        default: field = 3'd0;
      endcase
    end

    assign bank[3 * lane +: 3] = lane_row[2:0] ^ field;
    assign word[8 * lane +: 8] = lane_row[10:3];
  end

  // SAME-BANK PAIRS
  for (genvar j = 1; j < 8; j++) begin : g_high
    for (genvar i = 0; i < j; i++) begin : g_low
      assign same[pair(i, j)] = bank[3 * i +: 3] == bank[3 * j +: 3];
    end
  end

endmodule
