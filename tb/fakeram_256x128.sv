module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // An unknown enable, write enable or address spoils the whole array, as the
  // macro would, so that such a fault shows in four-state simulation.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= wd_in;
    end else if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0)
        for (int word = 0; word < 256; word++) mem[word] <= 'x;
    end
  end

endmodule
