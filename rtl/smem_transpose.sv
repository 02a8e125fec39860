// Tile register, filled row by row, sent out plain or transposed.
module smem_transpose (
  input  logic          clk,
  input  logic          rst_q,
  input  logic          scan_en,
  input  logic          pop,              // the head issues its last cycle
  input  logic          head_write,
  input  logic [1:0]    head_quadrant,
  input  logic          head_transpose,
  input  logic [7:0]    lane_valid,
  input  logic [1023:0] lane_data,
  input  logic [3:0]    spare_full,
  output logic          stall,
  output logic [3:0]    deliver,
  output logic [1023:0] tile
);

  logic          issue_last;              // bank registers hold a read's last cycle
  logic [1:0]    issue_quadrant;
  logic          issue_transpose;
  logic          sram_last;               // SRAM latches hold a read's last cycle
  logic [1:0]    sram_quadrant;
  logic          sram_transpose;
  logic          tile_valid;
  logic [1:0]    tile_quadrant;
  logic          tile_transpose;
  logic [1023:0] rows;
  logic [1023:0] columns;

  // STALL
  // The tile cannot leave while the spare of its port is full, so the whole
  // pipeline holds.
  assign stall = tile_valid & spare_full[tile_quadrant];

  for (genvar port = 0; port < 4; port++) begin : g_port
    assign deliver[port] = tile_valid & !stall & (tile_quadrant == 2'(port));
  end

  // TILE TAGS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      issue_last <= 1'b0;
      sram_last <= 1'b0;
      tile_valid <= 1'b0;
    end else if (!stall) begin
      issue_last <= pop & !head_write;
      sram_last <= issue_last;
      tile_valid <= sram_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!stall) begin
      issue_quadrant <= head_quadrant;
      issue_transpose <= head_transpose;
      sram_quadrant <= issue_quadrant;
      sram_transpose <= issue_transpose;
      tile_quadrant <= sram_quadrant;
      tile_transpose <= sram_transpose;
    end
  end

  // TILE REGISTER
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic         lane_clk;
    logic [127:0] row;

    smem_clock_gate u_gate (
      .clk       (clk),
      .enable    (lane_valid[lane] & !stall),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      row <= lane_data[128 * lane +: 128];
    end

    assign rows[128 * lane +: 128] = row;
  end

  // TRANSPOSITION
  // Element (i, c) sits at 128i+16c in a row and at 128c+16i in a column.
  for (genvar i = 0; i < 8; i++) begin : g_row
    for (genvar c = 0; c < 8; c++) begin : g_column
      assign columns[128 * c + 16 * i +: 16] = rows[128 * i + 16 * c +: 16];
    end
  end

  assign tile = tile_transpose ? columns : rows;

endmodule
