// Port registers of the three sources and the oldest-first arbiter.
module smem_intake #(
  parameter int QUEUE_DEPTH = 4
) (
  input  logic          clk,
  input  logic          rst_q,
  input  logic          scan_en,
  input  logic [1:0]    mode,
  input  logic          mode_hold,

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

  input  logic [2:0]    queue_count,
  input  logic          issue,
  output logic          push,
  output logic          push_write,
  output logic [23:0]   push_bank,
  output logic [63:0]   push_word,
  output logic [1023:0] push_data,
  output logic [27:0]   push_same,
  output logic [3:0]    push_cycles,
  output logic [1:0]    push_quadrant,
  output logic          push_transpose,
  output logic          empty
);

  function automatic int pair(int low, int high);
    return high * (high - 1) / 2 + low;
  endfunction

  // Bit m is set when some bank holds m or more lanes of the tile. Built as
  // flat terms of lanes that share the bank of their highest lane, because
  // it lies on the path to req_ready.
  function automatic logic [4:2] crowding(logic [27:0] same);
    logic [4:2] crowded;

    crowded = '0;
    for (int d = 1; d < 8; d++) begin
      for (int c = 0; c < d; c++) begin
        crowded[2] = crowded[2] | same[pair(c, d)];
        for (int b = 0; b < c; b++) begin
          crowded[3] = crowded[3] | (same[pair(b, d)] & same[pair(c, d)]);
          for (int a = 0; a < b; a++)
            crowded[4] = crowded[4] | (same[pair(a, d)] & same[pair(b, d)] & same[pair(c, d)]);
        end
      end
    end
    return crowded;
  endfunction

  // The last lane of each bank ranks as high as that bank is full.
  function automatic logic [3:0] issue_cycles(logic [27:0] same);
    logic [3:0] rank;
    logic [8:2] reached;
    logic [3:0] cycles;

    reached = '0;
    for (int high = 1; high < 8; high++) begin
      rank = 4'd1;
      for (int low = 0; low < high; low++)
        rank = rank + 4'(same[pair(low, high)]);
      for (int level = 2; level <= 8; level++)
        reached[level] = reached[level] | (rank >= 4'(level));
    end

    cycles = 4'd1;
    for (int level = 2; level <= 8; level++)
      cycles = cycles + 4'(reached[level]);
    return cycles;
  endfunction

  logic        req_take;
  logic        cpw_take;
  logic        tst_take;

  logic [23:0] req_bank_in;
  logic [63:0] req_word_in;
  logic [27:0] req_same_in;
  logic [23:0] cpw_bank_in;
  logic [63:0] cpw_word_in;
  logic [27:0] cpw_same_in;
  logic [23:0] tst_bank_in;
  logic [63:0] tst_word_in;
  logic [27:0] tst_same_in;

  logic          req_held;
  logic [23:0]   req_bank;
  logic [63:0]   req_word;
  logic [27:0]   req_same;
  logic [3:0]    req_cycles;
  logic [1:0]    req_quadrant_held;
  logic          req_transpose_held;
  logic          cpw_held;
  logic [23:0]   cpw_bank;
  logic [63:0]   cpw_word;
  logic [1023:0] cpw_payload;
  logic [27:0]   cpw_same;
  logic [3:0]    cpw_cycles;
  logic          tst_held;
  logic [23:0]   tst_bank;
  logic [63:0]   tst_word;
  logic [1023:0] tst_payload;
  logic [27:0]   tst_same;
  logic [3:0]    tst_cycles;

  logic        req_before_cpw;
  logic        req_before_tst;
  logic        cpw_before_tst;
  logic        req_oldest;
  logic        cpw_oldest;
  logic        tst_oldest;
  logic        room;
  logic        req_moves;
  logic        cpw_moves;
  logic        tst_moves;

  logic [5:0]  owed;            // issue cycles held by the queue
  logic [4:2]  req_crowded;
  logic [4:2]  cpw_crowded;
  logic [4:2]  tst_crowded;
  logic [1:0]  req_owed;
  logic [1:0]  cpw_owed;
  logic [1:0]  tst_owed;
  logic        over_limit;
  logic [3:0]  owed_ahead;
  logic        open;
  logic        refused;

  // SWIZZLE
  smem_swizzle u_req_swizzle (
    .mode (mode),
    .row  (req_row),
    .bank (req_bank_in),
    .word (req_word_in),
    .same (req_same_in)
  );

  smem_swizzle u_cpw_swizzle (
    .mode (mode),
    .row  (cpw_row),
    .bank (cpw_bank_in),
    .word (cpw_word_in),
    .same (cpw_same_in)
  );

  smem_swizzle u_tst_swizzle (
    .mode (mode),
    .row  (tst_row),
    .bank (tst_bank_in),
    .word (tst_word_in),
    .same (tst_same_in)
  );

  // HANDSHAKES
  assign req_take = req_valid & req_ready;
  assign cpw_take = cpw_valid & cpw_ready;
  assign tst_take = tst_valid & tst_ready;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      req_held <= 1'b0;
      cpw_held <= 1'b0;
      tst_held <= 1'b0;
    end else begin
      req_held <= req_take | (req_held & !req_moves);
      cpw_held <= cpw_take | (cpw_held & !cpw_moves);
      tst_held <= tst_take | (tst_held & !tst_moves);
    end
  end

  logic req_clk;

  smem_clock_gate u_req_gate (
    .clk       (clk),
    .enable    (req_take),
    .scan_en   (scan_en),
    .gated_clk (req_clk)
  );

  always_ff @(posedge req_clk) begin
    req_bank <= req_bank_in;
    req_word <= req_word_in;
    req_same <= req_same_in;
    req_quadrant_held <= req_quadrant;
    req_transpose_held <= req_transpose;
  end

  logic cpw_tile_clk;
  logic tst_tile_clk;

  smem_clock_gate u_cpw_tile_gate (
    .clk       (clk),
    .enable    (cpw_take),
    .scan_en   (scan_en),
    .gated_clk (cpw_tile_clk)
  );

  smem_clock_gate u_tst_tile_gate (
    .clk       (clk),
    .enable    (tst_take),
    .scan_en   (scan_en),
    .gated_clk (tst_tile_clk)
  );

  always_ff @(posedge cpw_tile_clk) begin
    cpw_same <= cpw_same_in;
  end

  always_ff @(posedge tst_tile_clk) begin
    tst_same <= tst_same_in;
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    logic         cpw_lane_clk;
    logic         tst_lane_clk;
    logic [2:0]   cpw_lane_bank;
    logic [7:0]   cpw_lane_word;
    logic [127:0] cpw_lane_data;
    logic [2:0]   tst_lane_bank;
    logic [7:0]   tst_lane_word;
    logic [127:0] tst_lane_data;

    smem_clock_gate u_cpw_gate (
      .clk       (clk),
      .enable    (cpw_take),
      .scan_en   (scan_en),
      .gated_clk (cpw_lane_clk)
    );

    smem_clock_gate u_tst_gate (
      .clk       (clk),
      .enable    (tst_take),
      .scan_en   (scan_en),
      .gated_clk (tst_lane_clk)
    );

    always_ff @(posedge cpw_lane_clk) begin
      cpw_lane_bank <= cpw_bank_in[3 * lane +: 3];
      cpw_lane_word <= cpw_word_in[8 * lane +: 8];
      cpw_lane_data <= cpw_data[128 * lane +: 128];
    end

    always_ff @(posedge tst_lane_clk) begin
      tst_lane_bank <= tst_bank_in[3 * lane +: 3];
      tst_lane_word <= tst_word_in[8 * lane +: 8];
      tst_lane_data <= tst_data[128 * lane +: 128];
    end

    assign cpw_bank[3 * lane +: 3] = cpw_lane_bank;
    assign cpw_word[8 * lane +: 8] = cpw_lane_word;
    assign cpw_payload[128 * lane +: 128] = cpw_lane_data;
    assign tst_bank[3 * lane +: 3] = tst_lane_bank;
    assign tst_word[8 * lane +: 8] = tst_lane_word;
    assign tst_payload[128 * lane +: 128] = tst_lane_data;
  end

  assign empty = !req_held & !cpw_held & !tst_held;

  // AGE ORDER
  // Registers loaded at one edge rank req, cpw, tst. Each bit is written
  // whenever one of its two registers loads, so it needs no reset.
  always_ff @(posedge clk) begin
    if (cpw_take)
      req_before_cpw <= 1'b1;
    else if (req_take)
      req_before_cpw <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (tst_take)
      req_before_tst <= 1'b1;
    else if (req_take)
      req_before_tst <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (tst_take)
      cpw_before_tst <= 1'b1;
    else if (cpw_take)
      cpw_before_tst <= 1'b0;
  end

  // ARBITER
  assign req_oldest = req_held & (!cpw_held | req_before_cpw) & (!tst_held | req_before_tst);
  assign cpw_oldest = cpw_held & (!req_held | !req_before_cpw) & (!tst_held | cpw_before_tst);
  assign tst_oldest = tst_held & (!req_held | !req_before_tst) & (!cpw_held | !cpw_before_tst);

  assign req_cycles = issue_cycles(req_same);
  assign cpw_cycles = issue_cycles(cpw_same);
  assign tst_cycles = issue_cycles(tst_same);

  assign room = queue_count < 3'(QUEUE_DEPTH);
  assign req_moves = req_oldest & room;
  assign cpw_moves = cpw_oldest & room;
  assign tst_moves = tst_oldest & room;
  assign push = req_moves | cpw_moves | tst_moves;

  assign push_write = !req_oldest;
  assign push_bank = ({24{req_oldest}} & req_bank) | ({24{cpw_oldest}} & cpw_bank) | ({24{tst_oldest}} & tst_bank);
  assign push_word = ({64{req_oldest}} & req_word) | ({64{cpw_oldest}} & cpw_word) | ({64{tst_oldest}} & tst_word);
  assign push_same = ({28{req_oldest}} & req_same) | ({28{cpw_oldest}} & cpw_same) | ({28{tst_oldest}} & tst_same);
  assign push_data = ({1024{tst_oldest}} & tst_payload) | ({1024{!tst_oldest}} & cpw_payload);
  assign push_quadrant = req_quadrant_held;
  assign push_transpose = req_transpose_held;

  assign push_cycles = ({4{req_oldest}} & req_cycles) | ({4{cpw_oldest}} & cpw_cycles) | ({4{tst_oldest}} & tst_cycles);

  // READ THROTTLE
  // A read accepted now waits for the issue cycles owed by the queue and by
  // every tile held in a port register.
  always_ff @(posedge clk) begin
    if (!rst_q)
      owed <= '0;
    else
      owed <= owed + 6'({4{push}} & push_cycles) - 6'(issue);
  end

  // The limit of 3 needs no full sum: every term must stay below 4, and
  // their values up to 3 must add to 3 or less.
  assign req_crowded = crowding(req_same);
  assign cpw_crowded = crowding(cpw_same);
  assign tst_crowded = crowding(tst_same);

  assign req_owed = {req_held & req_crowded[2], req_held & (!req_crowded[2] | req_crowded[3])};
  assign cpw_owed = {cpw_held & cpw_crowded[2], cpw_held & (!cpw_crowded[2] | cpw_crowded[3])};
  assign tst_owed = {tst_held & tst_crowded[2], tst_held & (!tst_crowded[2] | tst_crowded[3])};

  assign over_limit = (|owed[5:2])
                    | (req_held & req_crowded[4])
                    | (cpw_held & cpw_crowded[4])
                    | (tst_held & tst_crowded[4]);

  assign owed_ahead = 4'(owed[1:0]) + 4'(req_owed) + 4'(cpw_owed) + 4'(tst_owed);

  // READY
  assign open = rst_q & !mode_hold;
  assign req_ready = open & (!req_held | req_moves) & !over_limit & (owed_ahead <= 4'd3);
  assign cpw_ready = open & (!cpw_held | cpw_moves) & !refused;
  assign tst_ready = open & (!tst_held | tst_moves) & !refused;

  // A refused read holds off both write ports so that writes cannot keep
  // the queue full ahead of it.
  always_ff @(posedge clk) begin
    if (!rst_q)
      refused <= 1'b0;
    else
      refused <= req_valid & !req_ready;
  end

endmodule
