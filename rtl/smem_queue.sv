// Request queue of whole tiles, issued in order.
module smem_queue #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_q,
  input  logic          scan_en,

  input  logic          push,
  input  logic          push_write,
  input  logic [23:0]   push_bank,
  input  logic [63:0]   push_word,
  input  logic [1023:0] push_data,
  input  logic [27:0]   push_same,
  input  logic [3:0]    push_cycles,
  input  logic [1:0]    push_quadrant,
  input  logic          push_transpose,

  input  logic          pop,
  output logic [2:0]    count,
  output logic          head_valid,
  output logic          head_write,
  output logic [23:0]   head_bank,
  output logic [63:0]   head_word,
  output logic [1023:0] head_data,
  output logic [27:0]   head_same,
  output logic [3:0]    head_cycles,
  output logic [1:0]    head_quadrant,
  output logic          head_transpose
);

  localparam int LANE_BITS = 3 + 8 + 128;
  localparam int TILE_BITS = 1 + 28 + 4 + 2 + 1;

  logic [QUEUE_DEPTH-1:0] write_slot;        // one-hot
  logic [QUEUE_DEPTH-1:0] read_slot;         // one-hot
  logic [LANE_BITS-1:0]   lane_entry [QUEUE_DEPTH][8];
  logic [TILE_BITS-1:0]   tile_entry [QUEUE_DEPTH];
  logic [TILE_BITS-1:0]   head_tile;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      count <= '0;
      write_slot <= QUEUE_DEPTH'(1);
      read_slot <= QUEUE_DEPTH'(1);
    end else begin
      count <= count + 3'(push) - 3'(pop);
      if (push)
        write_slot <= {write_slot[QUEUE_DEPTH-2:0], write_slot[QUEUE_DEPTH-1]};
      if (pop)
        read_slot <= {read_slot[QUEUE_DEPTH-2:0], read_slot[QUEUE_DEPTH-1]};
    end
  end

  assign head_valid = count != 3'd0;

  // ENTRIES
  for (genvar slot = 0; slot < QUEUE_DEPTH; slot++) begin : g_slot
    logic                 load;
    logic                 tile_clk;
    logic [TILE_BITS-1:0] tile_stored;

    assign load = push & write_slot[slot];

    smem_clock_gate u_tile_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
      tile_stored <= {push_write, push_same, push_cycles, push_quadrant, push_transpose};
    end

    assign tile_entry[slot] = tile_stored;

    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic                 lane_clk;
      logic [LANE_BITS-1:0] lane_stored;

      smem_clock_gate u_lane_gate (
        .clk       (clk),
        .enable    (load),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk) begin
        lane_stored <= {push_bank[3 * lane +: 3], push_word[8 * lane +: 8], push_data[128 * lane +: 128]};
      end

      assign lane_entry[slot][lane] = lane_stored;
    end
  end

  // HEAD
  always_comb begin
    head_tile = '0;
    for (int slot = 0; slot < QUEUE_DEPTH; slot++)
      head_tile = head_tile | ({TILE_BITS{read_slot[slot]}} & tile_entry[slot]);
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_head_lane
    logic [LANE_BITS-1:0] head_lane;

    always_comb begin
      head_lane = '0;
      for (int slot = 0; slot < QUEUE_DEPTH; slot++)
        head_lane = head_lane | ({LANE_BITS{read_slot[slot]}} & lane_entry[slot][lane]);
    end

    assign {head_bank[3 * lane +: 3], head_word[8 * lane +: 8], head_data[128 * lane +: 128]} = head_lane;
  end

  assign {head_write, head_same, head_cycles, head_quadrant, head_transpose} = head_tile;

endmodule
