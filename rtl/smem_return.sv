// Return port of one quadrant, with an output register and a spare.
module smem_return (
  input  logic          clk,
  input  logic          rst_q,
  input  logic          scan_en,
  input  logic          deliver,       // the tile register leaves for this port
  input  logic [1023:0] tile,
  input  logic          ready,
  output logic          valid,
  output logic [1023:0] data,
  output logic          spare_full
);

  logic          held;
  logic          advance;
  logic          load_output;
  logic          load_spare;

  // LOAD ENABLES
  // Ready reaches only these enables, so the port takes a tile every cycle.
  assign advance = !held | ready;
  assign load_output = advance & (spare_full | deliver);
  assign load_spare = deliver & !advance;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      held <= 1'b0;
      spare_full <= 1'b0;
    end else begin
      held <= !advance | spare_full | deliver;
      spare_full <= !advance & (spare_full | deliver);
    end
  end

  assign valid = rst_q & held;

  // OUTPUT AND SPARE REGISTERS
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic         output_clk;
    logic         spare_clk;
    logic [127:0] output_row;
    logic [127:0] spare_row;

    smem_clock_gate u_output_gate (
      .clk       (clk),
      .enable    (load_output),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    smem_clock_gate u_spare_gate (
      .clk       (clk),
      .enable    (load_spare),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge output_clk) begin
      output_row <= spare_full ? spare_row : tile[128 * lane +: 128];
    end

    always_ff @(posedge spare_clk) begin
      spare_row <= tile[128 * lane +: 128];
    end

    assign data[128 * lane +: 128] = output_row;
  end

endmodule
