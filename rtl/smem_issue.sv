// Issues the head tile lane by lane, lowest lane first in each bank.
module smem_issue (
  input  logic        clk,
  input  logic        rst_q,
  input  logic        head_valid,
  input  logic [27:0] head_same,     // pair (i, j), i < j, at j*(j-1)/2 + i
  input  logic        stall,
  output logic [7:0]  grant,
  output logic        issue,         // the head issues this cycle
  output logic        start,         // first issue cycle of the head
  output logic        pop            // last issue cycle of the head
);

  function automatic int pair(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  logic [7:0] pending;
  logic [7:0] collision;

  // COLLISION FLAGS
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      collision[j] = 1'b0;
      for (int i = 0; i < j; i++)
        collision[j] = collision[j] | (pending[i] & head_same[pair(i, j)]);
    end
  end

  // GRANT
  assign issue = head_valid & !stall;
  assign grant = {8{issue}} & pending & ~collision;
  assign start = issue & (&pending);
  assign pop = issue & !(|(pending & collision));

  // PENDING MASK
  always_ff @(posedge clk) begin
    if (!rst_q)
      pending <= '1;
    else if (pop)
      pending <= '1;
    else if (issue)
      pending <= pending & collision;
  end

endmodule
