// One bank: access register, replay register and SRAM.
module smem_bank (
  input  logic         clk,
  input  logic         rst_q,
  input  logic         scan_en,
  input  logic         stall,
  input  logic         hit,           // a lane is granted this bank
  input  logic         write,
  input  logic [7:0]   word,
  input  logic [127:0] data,
  input  logic [2:0]   lane,
  output logic [127:0] read_data,
  output logic         read_valid,    // the access in the SRAM is a read
  output logic [2:0]   read_lane
);

  logic         bank_clk;
  logic         access;
  logic         access_write;
  logic [7:0]   access_word;
  logic [127:0] access_data;
  logic [2:0]   access_lane;

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_word;
  logic [127:0] sram_data;

  logic         replay_enable;
  logic         replay_write;
  logic [7:0]   replay_word;
  logic [127:0] replay_data;

  // BANK REGISTER
  smem_clock_gate u_gate (
    .clk       (clk),
    .enable    (hit & !stall),
    .scan_en   (scan_en),
    .gated_clk (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    access_write <= write;
    access_word <= word;
    access_data <= data;
    access_lane <= lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_q)
      access <= 1'b0;
    else if (!stall)
      access <= hit;
  end

  // REPLAY
  // The SRAM cannot hold its output, so under stall it repeats the access
  // it latched last, which returns the same row or stores the same data.
  assign sram_enable = stall ? replay_enable : access;
  assign sram_write = stall ? replay_write : access_write;
  assign sram_word = stall ? replay_word : access_word;
  assign sram_data = stall ? replay_data : access_data;

  always_ff @(posedge clk) begin
    replay_enable <= sram_enable;
    replay_write <= sram_write;
    replay_word <= sram_word;
    replay_data <= sram_data;
  end

  smem_sram u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .word       (sram_word),
    .write_data (sram_data),
    .read_data  (read_data)
  );

  // READ TAG
  always_ff @(posedge clk) begin
    if (!rst_q)
      read_valid <= 1'b0;
    else if (!stall)
      read_valid <= access & !access_write;
  end

  always_ff @(posedge clk) begin
    if (!stall)
      read_lane <= access_lane;
  end

endmodule
