// Tile shared memory of one compute unit.
module smem #(
  parameter int QUEUE_DEPTH = 5         // 2 to 5
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          pclk,
  input  logic          presetn,

  input  logic          req_valid,
  output logic          req_ready,
  input  logic [87:0]   req_row,
  input  logic [1:0]    req_quadrant,
  input  logic          req_transpose,

  input  logic          cpw_valid,
  output logic          cpw_ready,
  input  logic [87:0]   cpw_row,
  input  logic [1023:0] cpw_data,

  input  logic          tst_valid,
  output logic          tst_ready,
  input  logic [87:0]   tst_row,
  input  logic [1023:0] tst_data,

  output logic          q0_valid,
  input  logic          q0_ready,
  output logic [1023:0] q0_data,
  output logic          q1_valid,
  input  logic          q1_ready,
  output logic [1023:0] q1_data,
  output logic          q2_valid,
  input  logic          q2_ready,
  output logic [1023:0] q2_data,
  output logic          q3_valid,
  input  logic          q3_ready,
  output logic [1023:0] q3_data,

  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_en,
  input  logic [16:0]   scan_in,
  output logic [16:0]   scan_out
);

  logic          rst_q;
  logic [1:0]    mode;
  logic          mode_hold;
  logic          intake_empty;

  logic          push;
  logic          push_write;
  logic [23:0]   push_bank;
  logic [63:0]   push_word;
  logic [1023:0] push_data;
  logic [27:0]   push_same;
  logic [3:0]    push_cycles;
  logic [1:0]    push_quadrant;
  logic          push_transpose;

  logic [2:0]    queue_count;
  logic          head_valid;
  logic          head_write;
  logic [23:0]   head_bank;
  logic [63:0]   head_word;
  logic [1023:0] head_data;
  logic [27:0]   head_same;
  logic [3:0]    head_cycles;
  logic [1:0]    head_quadrant;
  logic          head_transpose;

  logic [7:0]    grant;
  logic          issue;
  logic          start;
  logic          pop;
  logic          stall;

  logic [7:0]    bank_hit;
  logic [63:0]   bank_word;
  logic [1023:0] bank_data;
  logic [23:0]   bank_lane;
  logic [1023:0] read_data;
  logic [7:0]    read_valid;
  logic [23:0]   read_lane;

  logic [7:0]    lane_valid;
  logic [1023:0] lane_data;
  logic [3:0]    deliver;
  logic [1023:0] tile;
  logic [3:0]    spare_full;
  logic [3:0]    return_ready;
  logic [3:0]    return_valid;
  logic [1023:0] return_data [4];

  // CORE RESET
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // INTAKE AND QUEUE
  smem_intake #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_intake (
    .clk            (clk),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .mode           (mode),
    .mode_hold      (mode_hold),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_row        (req_row),
    .req_quadrant   (req_quadrant),
    .req_transpose  (req_transpose),
    .cpw_valid      (cpw_valid),
    .cpw_ready      (cpw_ready),
    .cpw_row        (cpw_row),
    .cpw_data       (cpw_data),
    .tst_valid      (tst_valid),
    .tst_ready      (tst_ready),
    .tst_row        (tst_row),
    .tst_data       (tst_data),
    .queue_count    (queue_count),
    .issue          (issue),
    .push           (push),
    .push_write     (push_write),
    .push_bank      (push_bank),
    .push_word      (push_word),
    .push_data      (push_data),
    .push_same      (push_same),
    .push_cycles    (push_cycles),
    .push_quadrant  (push_quadrant),
    .push_transpose (push_transpose),
    .empty          (intake_empty)
  );

  smem_queue #(
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_queue (
    .clk            (clk),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .push           (push),
    .push_write     (push_write),
    .push_bank      (push_bank),
    .push_word      (push_word),
    .push_data      (push_data),
    .push_same      (push_same),
    .push_cycles    (push_cycles),
    .push_quadrant  (push_quadrant),
    .push_transpose (push_transpose),
    .pop            (pop),
    .count          (queue_count),
    .head_valid     (head_valid),
    .head_write     (head_write),
    .head_bank      (head_bank),
    .head_word      (head_word),
    .head_data      (head_data),
    .head_same      (head_same),
    .head_cycles    (head_cycles),
    .head_quadrant  (head_quadrant),
    .head_transpose (head_transpose)
  );

  // ISSUE
  smem_issue u_issue (
    .clk        (clk),
    .rst_q      (rst_q),
    .head_valid (head_valid),
    .head_same  (head_same),
    .stall      (stall),
    .grant      (grant),
    .issue      (issue),
    .start      (start),
    .pop        (pop)
  );

  smem_write_xbar u_write_xbar (
    .grant     (grant),
    .bank      (head_bank),
    .word      (head_word),
    .data      (head_data),
    .bank_hit  (bank_hit),
    .bank_word (bank_word),
    .bank_data (bank_data),
    .bank_lane (bank_lane)
  );

  // BANKS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    smem_bank u_bank (
      .clk        (clk),
      .rst_q      (rst_q),
      .scan_en    (scan_en),
      .stall      (stall),
      .hit        (bank_hit[bank]),
      .write      (head_write),
      .word       (bank_word[8 * bank +: 8]),
      .data       (bank_data[128 * bank +: 128]),
      .lane       (bank_lane[3 * bank +: 3]),
      .read_data  (read_data[128 * bank +: 128]),
      .read_valid (read_valid[bank]),
      .read_lane  (read_lane[3 * bank +: 3])
    );
  end

  // READ PATH
  smem_read_xbar u_read_xbar (
    .read_valid (read_valid),
    .read_lane  (read_lane),
    .read_data  (read_data),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  smem_transpose u_transpose (
    .clk            (clk),
    .rst_q          (rst_q),
    .scan_en        (scan_en),
    .pop            (pop),
    .head_write     (head_write),
    .head_quadrant  (head_quadrant),
    .head_transpose (head_transpose),
    .lane_valid     (lane_valid),
    .lane_data      (lane_data),
    .spare_full     (spare_full),
    .stall          (stall),
    .deliver        (deliver),
    .tile           (tile)
  );

  // RETURN PORTS
  assign return_ready = {q3_ready, q2_ready, q1_ready, q0_ready};

  for (genvar port = 0; port < 4; port++) begin : g_return
    smem_return u_return (
      .clk        (clk),
      .rst_q      (rst_q),
      .scan_en    (scan_en),
      .deliver    (deliver[port]),
      .tile       (tile),
      .ready      (return_ready[port]),
      .valid      (return_valid[port]),
      .data       (return_data[port]),
      .spare_full (spare_full[port])
    );
  end

  assign q0_valid = return_valid[0];
  assign q1_valid = return_valid[1];
  assign q2_valid = return_valid[2];
  assign q3_valid = return_valid[3];
  assign q0_data = return_data[0];
  assign q1_data = return_data[1];
  assign q2_data = return_data[2];
  assign q3_data = return_data[3];

  // REGISTERS
  smem_regs u_regs (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .rst_q       (rst_q),
    .drained     (intake_empty & (queue_count == 3'd0)),
    .tile_start  (start),
    .tile_cycles (head_cycles),
    .mode        (mode),
    .mode_hold   (mode_hold)
  );

  // SCAN
  // The chains are stitched in layout.
  assign scan_out = '0;

endmodule
