module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // Bad input for the bench: a write ORs its data into the row instead of
  // replacing it. Every bench run must fail with this model in place of
  // tb/fakeram_256x128.sv.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= mem[addr_in] | wd_in;
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
