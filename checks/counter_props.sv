// Saturating steps of the tile and conflict counters, bound into the register block.
module smem_regs_counter_props (
  input logic        clk,
  input logic        rst_q,
  input logic        clear,
  input logic        tile_start,
  input logic        tile_write,
  input logic [3:0]  tile_cycles,
  input logic [31:0] read_tiles,
  input logic [31:0] write_tiles,
  input logic [31:0] conflict_tiles,
  input logic [31:0] extra_cycles
);

  localparam logic [32:0] FULL = 33'h0ffffffff;

  logic        stepped = 1'b0;
  logic [32:0] read_next;
  logic [32:0] write_next;
  logic [32:0] conflict_next;
  logic [32:0] extra_next;

  always_ff @(posedge clk) begin
    stepped <= rst_q & !clear & tile_start;
    read_next <= {1'b0, read_tiles} + 33'(!tile_write);
    write_next <= {1'b0, write_tiles} + 33'(tile_write);
    conflict_next <= {1'b0, conflict_tiles} + 33'(tile_cycles > 4'd1);
    extra_next <= {1'b0, extra_cycles} + 33'(tile_cycles - 4'd1);
  end

  // STEPS FROM ANY START
  // The counters start free, so the proof covers every value up to 2^32-1.
  always_ff @(posedge clk) begin
    if (stepped) begin
      assert ({1'b0, read_tiles} == (read_next > FULL ? FULL : read_next));
      assert ({1'b0, write_tiles} == (write_next > FULL ? FULL : write_next));
      assert ({1'b0, conflict_tiles} == (conflict_next > FULL ? FULL : conflict_next));
      assert ({1'b0, extra_cycles} == (extra_next > FULL ? FULL : extra_next));
    end
  end

endmodule

bind smem_regs smem_regs_counter_props u_counter_props (.*);
