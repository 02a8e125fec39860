`timescale 1ns/100fs

module lockstep_tb;

  localparam int REQ = 0;
  localparam int CPW = 1;
  localparam int TST = 2;

  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;
  localparam int READY_BURST = 4;

  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;

  localparam int FILL_TILES = 256;          // eight rows each, every row of the block
  localparam int DRAIN_LIMIT = 20000;       // core cycles

  // RANDOM NUMBERS
  longint unsigned rng = 64'h9e37_79b9_7f4a_7c15;
  int seed = 1;
  int phases = 30;
  bit four_state;

  function automatic logic [31:0] random32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[31:0] ^ rng[63:32];
  endfunction

  function automatic int below(int limit);
    return int'(random32() % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  // CLOCKS
  // The core clock runs on whole picoseconds and the APB clock half a
  // picosecond off that grid, so the two never share an edge. At a shared
  // edge the two copies could resolve a synchronizer each its own way.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  realtime pclk_start;

  task automatic run_clk();
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  endtask

  task automatic run_pclk();
    #(pclk_start);
    forever begin
      pclk = 1'b1;
      #5.0 pclk = 1'b0;
      #5.0;
    end
  endtask

  // INPUTS, SHARED BY BOTH COPIES
  logic          rst_n = 1'b0;
  logic          presetn = 1'b0;
  logic          req_valid = 1'b0;
  logic [87:0]   req_row;
  logic [1:0]    req_quadrant;
  logic          req_transpose;
  logic          cpw_valid = 1'b0;
  logic [87:0]   cpw_row;
  logic [1023:0] cpw_data;
  logic          tst_valid = 1'b0;
  logic [87:0]   tst_row;
  logic [1023:0] tst_data;
  logic [3:0]    q_ready = 4'b0000;
  logic          apb_psel = 1'b0;
  logic          apb_penable = 1'b0;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;
  logic          scan_en = 1'b0;
  logic [16:0]   scan_in;

  // RELEASE 1.2
  wire           ref_req_ready;
  wire           ref_cpw_ready;
  wire           ref_tst_ready;
  wire           ref_q0_valid;
  wire           ref_q1_valid;
  wire           ref_q2_valid;
  wire           ref_q3_valid;
  wire [1023:0]  ref_q0_data;
  wire [1023:0]  ref_q1_data;
  wire [1023:0]  ref_q2_data;
  wire [1023:0]  ref_q3_data;
  wire [31:0]    ref_apb_prdata;
  wire           ref_apb_pready;
  wire           ref_apb_pslverr;
  wire [16:0]    ref_scan_out;

  ref_smem u_ref (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .req_valid     (req_valid),
    .req_ready     (ref_req_ready),
    .req_row       (req_row),
    .req_quadrant  (req_quadrant),
    .req_transpose (req_transpose),
    .cpw_valid     (cpw_valid),
    .cpw_ready     (ref_cpw_ready),
    .cpw_row       (cpw_row),
    .cpw_data      (cpw_data),
    .tst_valid     (tst_valid),
    .tst_ready     (ref_tst_ready),
    .tst_row       (tst_row),
    .tst_data      (tst_data),
    .q0_valid      (ref_q0_valid),
    .q0_ready      (q_ready[0]),
    .q0_data       (ref_q0_data),
    .q1_valid      (ref_q1_valid),
    .q1_ready      (q_ready[1]),
    .q1_data       (ref_q1_data),
    .q2_valid      (ref_q2_valid),
    .q2_ready      (q_ready[2]),
    .q2_data       (ref_q2_data),
    .q3_valid      (ref_q3_valid),
    .q3_ready      (q_ready[3]),
    .q3_data       (ref_q3_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (ref_apb_prdata),
    .apb_pready    (ref_apb_pready),
    .apb_pslverr   (ref_apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (ref_scan_out)
  );

  // SPEED GRADE 1200
  wire           grade_req_ready;
  wire           grade_cpw_ready;
  wire           grade_tst_ready;
  wire           grade_q0_valid;
  wire           grade_q1_valid;
  wire           grade_q2_valid;
  wire           grade_q3_valid;
  wire [1023:0]  grade_q0_data;
  wire [1023:0]  grade_q1_data;
  wire [1023:0]  grade_q2_data;
  wire [1023:0]  grade_q3_data;
  wire [31:0]    grade_apb_prdata;
  wire           grade_apb_pready;
  wire           grade_apb_pslverr;
  wire [16:0]    grade_scan_out;

  smem u_grade (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .req_valid     (req_valid),
    .req_ready     (grade_req_ready),
    .req_row       (req_row),
    .req_quadrant  (req_quadrant),
    .req_transpose (req_transpose),
    .cpw_valid     (cpw_valid),
    .cpw_ready     (grade_cpw_ready),
    .cpw_row       (cpw_row),
    .cpw_data      (cpw_data),
    .tst_valid     (tst_valid),
    .tst_ready     (grade_tst_ready),
    .tst_row       (tst_row),
    .tst_data      (tst_data),
    .q0_valid      (grade_q0_valid),
    .q0_ready      (q_ready[0]),
    .q0_data       (grade_q0_data),
    .q1_valid      (grade_q1_valid),
    .q1_ready      (q_ready[1]),
    .q1_data       (grade_q1_data),
    .q2_valid      (grade_q2_valid),
    .q2_ready      (q_ready[2]),
    .q2_data       (grade_q2_data),
    .q3_valid      (grade_q3_valid),
    .q3_ready      (q_ready[3]),
    .q3_data       (grade_q3_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (grade_apb_prdata),
    .apb_pready    (grade_apb_pready),
    .apb_pslverr   (grade_apb_pslverr),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (grade_scan_out)
  );

  // COMPARISON
  longint core_cycle = 0;
  longint apb_cycle = 0;
  longint samples [2];
  int differences = 0;

  function automatic void difference(string clock_name, string port, string reference, string grade);
    if (differences == 0)
      $display("LOCKSTEP DIFFERENCE at %t, before %s edge %0d (clk cycle %0d, pclk cycle %0d)", $realtime,
               clock_name, clock_name == "clk" ? core_cycle + 1 : apb_cycle + 1, core_cycle, apb_cycle);
    $display("  port  %s", port);
    $display("  1.2   %s", reference);
    $display("  grade %s", grade);
    differences++;
  endfunction

  `define LOCKSTEP_COMPARE(port) \
    if (ref_``port !== grade_``port) \
      difference(clock_name, `"port`", $sformatf("%h", ref_``port), $sformatf("%h", grade_``port));

  // Every output of both copies, valid or not, shortly before every edge of
  // either clock
  task automatic compare_outputs(string clock_name);
    samples[clock_name == "clk" ? 0 : 1]++;
    `LOCKSTEP_COMPARE(req_ready)
    `LOCKSTEP_COMPARE(cpw_ready)
    `LOCKSTEP_COMPARE(tst_ready)
    `LOCKSTEP_COMPARE(q0_valid)
    `LOCKSTEP_COMPARE(q1_valid)
    `LOCKSTEP_COMPARE(q2_valid)
    `LOCKSTEP_COMPARE(q3_valid)
    `LOCKSTEP_COMPARE(q0_data)
    `LOCKSTEP_COMPARE(q1_data)
    `LOCKSTEP_COMPARE(q2_data)
    `LOCKSTEP_COMPARE(q3_data)
    `LOCKSTEP_COMPARE(apb_prdata)
    `LOCKSTEP_COMPARE(apb_pready)
    `LOCKSTEP_COMPARE(apb_pslverr)
    `LOCKSTEP_COMPARE(scan_out)
    if (differences > 0) begin
      $display("LOCKSTEP FAIL seed %0d: %0d outputs differ", seed, differences);
      $error("lock-step difference at %t", $realtime);
      $finish;
    end
  endtask

  `undef LOCKSTEP_COMPARE

  // IDLE PAYLOADS
  // While valid is low a payload is random, unknown, or random with unknown
  // words. A simulator in two states gets random payloads only.
  longint idle_counts [3];

  function automatic logic [1023:0] idle_payload();
    logic [1023:0] value;
    int style;
    style = four_state ? below(3) : 0;
    for (int word = 0; word < 32; word++) value[32 * word +: 32] = random32();
    if (style == 1) value = 'x;
    if (style == 2)
      for (int word = 0; word < 32; word++)
        if (random32() & 1) value[32 * word +: 32] = 'x;
    idle_counts[style]++;
    return value;
  endfunction

  // TRAFFIC SETTINGS
  bit fill = 1'b0;
  int fill_next = 0;
  int offer_percent [3] = '{0, 0, 0};
  int free_percent = 50;                // conflict-free tiles
  int crowded_percent = 20;             // tiles with two or more lanes on one bank
  int window_base = 0;
  int window_size = 2048;
  int favourite_quadrant = -1;
  int ready_mode [4] = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
  int ready_percent [4] = '{50, 50, 50, 50};
  int burst_left [4] = '{0, 0, 0, 0};
  bit burst_state [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
  bit apb_enabled = 1'b0;
  int apb_gap_max = 20;

  // TILES
  typedef struct {
    bit            valid;
    logic [87:0]   rows;
    logic [1:0]    quadrant;
    logic          transpose;
    logic [1023:0] data;
  } offer_t;

  offer_t offer [3];

  function automatic logic [10:0] window_row();
    return 11'(window_base + below(window_size));
  endfunction

  // Eight rows of one aligned group, one in each bank in every mode
  function automatic logic [87:0] group_rows(logic [10:0] base);
    logic [87:0] rows;
    int order [8];
    for (int lane = 0; lane < 8; lane++) order[lane] = lane;
    for (int lane = 7; lane > 0; lane--) begin
      int other = below(lane + 1);
      int kept = order[lane];
      order[lane] = order[other];
      order[other] = kept;
    end
    for (int lane = 0; lane < 8; lane++) rows[11 * lane +: 11] = {base[10:3], 3'(order[lane])};
    return rows;
  endfunction

  function automatic logic [87:0] tile_rows();
    logic [87:0] rows;
    logic [10:0] anchor;
    int pick;
    pick = below(100);
    if (pick < free_percent) return group_rows(window_row());
    for (int lane = 0; lane < 8; lane++) rows[11 * lane +: 11] = window_row();

    // Rows that share bits [7:0] share a bank in every mode
    if (pick < free_percent + crowded_percent) begin
      anchor = window_row();
      for (int count = 2 + below(7); count > 0; count--)
        rows[11 * below(8) +: 11] = {3'(below(8)), anchor[7:0]};
    end
    return rows;
  endfunction

  function automatic void new_offer(int source);
    offer[source].valid = 1'b1;
    offer[source].quadrant = favourite_quadrant >= 0 && chance(70) ? 2'(favourite_quadrant) : 2'(below(4));
    offer[source].transpose = below(2);
    for (int word = 0; word < 32; word++) offer[source].data[32 * word +: 32] = random32();
    if (fill) offer[source].rows = group_rows(11'(8 * fill_next++));
    else offer[source].rows = tile_rows();
  endfunction

  // CORE SIDE
  bit core_reset_on = 1'b1;
  int core_reset_left = 0;
  logic [2:0] ready_seen = 3'b000;
  logic [3:0] q_valid_seen = 4'b0000;
  longint transfers [3];
  longint returns [4];
  longint refused [3];
  longint unoffered [3];                // ready without valid
  longint unknown_held [3];             // grade port register unknown, flag low
  longint full_cycles = 0;
  longint empty_cycles = 0;
  longint stop_cycles = 0;
  longint hold_cycles = 0;
  longint reset_cycles = 0;
  longint core_resets = 0;

  function automatic void drive_core();
    logic [1023:0] junk;

    // Transfers at the edge just passed
    for (int source = 0; source < 3; source++) begin
      if (offer[source].valid && ready_seen[source]) begin
        offer[source].valid = 1'b0;
        transfers[source]++;
      end
    end
    for (int q = 0; q < 4; q++)
      if (q_valid_seen[q] && q_ready[q]) returns[q]++;

    // Next offers
    for (int source = 0; source < 3; source++) begin
      if (offer[source].valid) continue;
      if (fill ? source != REQ && fill_next < FILL_TILES : chance(offer_percent[source])) new_offer(source);
    end

    if (core_reset_left > 0 && rst_n) core_resets++;
    rst_n = !(core_reset_on || core_reset_left > 0);
    if (core_reset_left > 0) core_reset_left--;

    req_valid = offer[REQ].valid;
    if (req_valid) begin
      req_row = offer[REQ].rows;
      req_quadrant = offer[REQ].quadrant;
      req_transpose = offer[REQ].transpose;
    end else begin
      junk = idle_payload();
      req_row = junk[87:0];
      req_quadrant = junk[89:88];
      req_transpose = junk[90];
    end

    cpw_valid = offer[CPW].valid;
    if (cpw_valid) begin
      cpw_row = offer[CPW].rows;
      cpw_data = offer[CPW].data;
    end else begin
      junk = idle_payload();
      cpw_row = junk[87:0];
      cpw_data = idle_payload();
    end

    tst_valid = offer[TST].valid;
    if (tst_valid) begin
      tst_row = offer[TST].rows;
      tst_data = offer[TST].data;
    end else begin
      junk = idle_payload();
      tst_row = junk[87:0];
      tst_data = idle_payload();
    end

    for (int q = 0; q < 4; q++) begin
      case (ready_mode[q])
        READY_ALWAYS: q_ready[q] = 1'b1;
        READY_NEVER: q_ready[q] = 1'b0;
        READY_RANDOM: q_ready[q] = chance(ready_percent[q]);
        READY_TOGGLE: q_ready[q] = core_cycle[0];
        default: begin
          if (burst_left[q] == 0) begin
            burst_state[q] = !burst_state[q];
            burst_left[q] = 1 + below(burst_state[q] ? 24 : 12);
          end
          burst_left[q]--;
          q_ready[q] = burst_state[q];
        end
      endcase
    end

    junk = idle_payload();
    scan_in = junk[16:0];
  endfunction

  function automatic void sample_core();
    ready_seen = {ref_tst_ready, ref_cpw_ready, ref_req_ready};
    q_valid_seen = {ref_q3_valid, ref_q2_valid, ref_q1_valid, ref_q0_valid};
    for (int source = 0; source < 3; source++) begin
      if (offer[source].valid && !ready_seen[source]) refused[source]++;
      if (!offer[source].valid && ready_seen[source]) unoffered[source]++;
    end
    if (!u_grade.u_intake.req_held && $isunknown(u_grade.u_intake.req_same)) unknown_held[REQ]++;
    if (!u_grade.u_intake.cpw_held && $isunknown(u_grade.u_intake.cpw_payload)) unknown_held[CPW]++;
    if (!u_grade.u_intake.tst_held && $isunknown(u_grade.u_intake.tst_payload)) unknown_held[TST]++;
    if (u_ref.queue_count == 3'd5) full_cycles++;
    if (u_ref.intake_empty && u_ref.queue_count == 3'd0) empty_cycles++;
    if (u_ref.stall) stop_cycles++;
    if (u_ref.mode_hold) hold_cycles++;
    if (!rst_n) reset_cycles++;
  endfunction

  // Inputs change a fifth of a period after the edge and outputs are
  // compared a sixth of a period before the next one
  initial begin
    @(posedge clk);
    forever begin
      core_cycle++;
      #0.2;
      drive_core();
      #0.5;
      compare_outputs("clk");
      sample_core();
      @(posedge clk);
    end
  end

  // APB SIDE
  bit apb_reset_on = 1'b1;
  int apb_reset_left = 0;
  int apb_state = APB_IDLE;
  int apb_gap = 0;
  logic pready_seen = 1'b0;
  logic pslverr_seen = 1'b0;
  string access_kind;
  longint accesses [string];
  longint apb_errors = 0;
  longint abandoned = 0;
  longint apb_resets = 0;

  function automatic void start_access();
    int pick;
    pick = below(16);
    apb_pwdata = random32();
    apb_pwrite = 1'b0;
    case (pick)
      0, 1, 2, 3: begin
        access_kind = "MODE write";
        apb_paddr = 12'h000;
        apb_pwrite = 1'b1;
      end
      4: begin
        access_kind = "MODE read";
        apb_paddr = 12'h000;
      end
      5, 6, 7, 8: begin
        access_kind = "counter read";
        apb_paddr = 12'(8 + 4 * below(4));
      end
      9, 10: begin
        access_kind = "CLEAR write";
        apb_paddr = 12'h004;
        apb_pwrite = 1'b1;
        apb_pwdata[0] = chance(75);
      end
      11: begin
        access_kind = "CLEAR read";
        apb_paddr = 12'h004;
      end
      12: begin
        access_kind = "counter write";
        apb_paddr = 12'(8 + 4 * below(4));
        apb_pwrite = 1'b1;
      end
      13: begin
        access_kind = "unmapped";
        apb_paddr = 12'(24 + 4 * below(1018));
        apb_pwrite = below(2);
      end
      14: begin
        access_kind = "misaligned";
        apb_paddr = 12'(4 * below(6) + 1 + below(3));
        apb_pwrite = below(2);
      end
      default: begin
        access_kind = "any address";
        apb_paddr = 12'(random32());
        apb_pwrite = below(2);
      end
    endcase
    apb_state = APB_SETUP;
  endfunction

  function automatic void drive_apb();
    logic [1023:0] junk;

    if (apb_reset_left > 0 && presetn) apb_resets++;
    presetn = !(apb_reset_on || apb_reset_left > 0);
    if (apb_reset_left > 0) apb_reset_left--;

    if (!presetn) begin
      if (apb_state != APB_IDLE) abandoned++;
      apb_state = APB_IDLE;
      apb_gap = below(4);
    end else begin
      case (apb_state)
        APB_SETUP: apb_state = APB_ACCESS;
        APB_ACCESS: begin
          if (pready_seen) begin
            accesses[access_kind]++;
            if (pslverr_seen) apb_errors++;
            apb_state = APB_IDLE;
            apb_gap = below(apb_gap_max + 1);
            if (apb_gap == 0 && apb_enabled) start_access();
          end
        end
        default: begin
          if (apb_gap > 0) apb_gap--;
          else if (apb_enabled) start_access();
        end
      endcase
    end

    apb_psel = apb_state != APB_IDLE;
    apb_penable = apb_state == APB_ACCESS;
    if (apb_state == APB_IDLE) begin
      junk = idle_payload();
      apb_paddr = junk[11:0];
      apb_pwdata = junk[43:12];
      apb_pwrite = junk[44];
    end
  endfunction

  // APB inputs change a nanosecond after the edge and outputs are compared
  // two nanoseconds before the next one
  initial begin
    @(posedge pclk);
    forever begin
      apb_cycle++;
      #1.0;
      drive_apb();
      #7.0;
      compare_outputs("pclk");
      pready_seen = ref_apb_pready;
      pslverr_seen = ref_apb_pslverr;
      @(posedge pclk);
    end
  end

  // PHASES
  function automatic void random_traffic();
    for (int source = 0; source < 3; source++)
      offer_percent[source] = chance(15) ? 100 : chance(10) ? 0 : chance(50) ? 5 + below(30) : 35 + below(66);
    free_percent = below(101);
    crowded_percent = below(101 - free_percent);
    if (chance(30)) begin
      window_size = 16 << below(3);
      window_base = below(2048 - window_size);
    end else begin
      window_size = 2048;
      window_base = 0;
    end
    favourite_quadrant = chance(50) ? below(4) : -1;
    for (int q = 0; q < 4; q++) begin
      int pick = below(20);
      ready_mode[q] = pick < 6 ? READY_ALWAYS : pick < 7 ? READY_NEVER : pick < 13 ? READY_RANDOM :
                      pick < 16 ? READY_TOGGLE : READY_BURST;
      ready_percent[q] = 20 + below(76);
    end
    apb_gap_max = chance(20) ? 0 : below(40);
    apb_enabled = 1'b1;
  endfunction

  function automatic bit block_empty();
    return u_ref.intake_empty && u_ref.queue_count == 3'd0 && !u_ref.issue && q_valid_seen == 4'b0000;
  endfunction

  task automatic power_up();
    // Both resets from the start. The core stays in reset until the APB side
    // has seen presetn low at two edges, and two core edges more.
    repeat (2 + below(3)) @(posedge pclk);
    if (chance(50)) apb_reset_on = 1'b0;
    repeat (2 + below(8)) @(posedge clk);
    core_reset_on = 1'b0;
    repeat (below(3)) @(posedge pclk);
    apb_reset_on = 1'b0;
    repeat (4) @(posedge clk);
  endtask

  // Every row is written once, so that reads return known data
  task automatic fill_rows();
    fill = 1'b1;
    while (fill_next < FILL_TILES || offer[CPW].valid || offer[TST].valid) @(posedge clk);
    fill = 1'b0;
  endtask

  task automatic traffic(int cycles, bit core_reset, bit apb_reset);
    int reset_at;
    bit apb_reset_done;
    reset_at = below(cycles / 2);
    apb_reset_done = 1'b0;
    random_traffic();
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      if (core_reset && cycle == reset_at) core_reset_left = 1 + below(8);

      // The APB reset waits for an access in flight, to abandon it
      if (apb_reset && !apb_reset_done && cycle >= reset_at && (apb_state != APB_IDLE || cycle > reset_at + 240)) begin
        apb_reset_left = 1 + below(4);
        apb_reset_done = 1'b1;
      end
    end
  endtask

  // Sources flat out against stopped return ports, until the queue is full
  // and every source is held off, then released
  task automatic fill_queue();
    random_traffic();
    offer_percent = '{100, 100, 100};
    ready_mode = '{READY_NEVER, READY_NEVER, READY_NEVER, READY_NEVER};
    repeat (100 + below(200)) @(posedge clk);
    random_traffic();
    repeat (200 + below(200)) @(posedge clk);
  endtask

  task automatic drain(bit registers);
    int cycles;
    offer_percent = '{0, 0, 0};
    ready_mode = '{READY_ALWAYS, READY_ALWAYS, READY_ALWAYS, READY_ALWAYS};
    apb_enabled = registers;
    cycles = 0;
    while (offer[REQ].valid || offer[CPW].valid || offer[TST].valid || !block_empty() ||
           (!registers && apb_state != APB_IDLE)) begin
      @(posedge clk);
      if (++cycles > DRAIN_LIMIT) begin
        $display("LOCKSTEP FAIL seed %0d: the block did not drain in %0d cycles", seed, DRAIN_LIMIT);
        $error("no drain");
        $finish;
      end
    end
    repeat (20 + below(40)) @(posedge clk);
  endtask

  // REPORT
  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic void report_row(string name, longint values [$]);
    string line;
    line = {"  ", padded(name, 30)};
    foreach (values[n]) line = {line, $sformatf("%10d", values[n])};
    $display("%s", line);
  endfunction

  function automatic void report();
    $display("LOCKSTEP seed %0d, %s simulation, %0d clk and %0d pclk cycles", seed,
             four_state ? "four-state" : "two-state", core_cycle, apb_cycle);
    $display("  %s       req       cpw       tst", padded("", 30));
    report_row("transfers", '{transfers[REQ], transfers[CPW], transfers[TST]});
    report_row("cycles offered, not ready", '{refused[REQ], refused[CPW], refused[TST]});
    report_row("cycles ready, not offered", '{unoffered[REQ], unoffered[CPW], unoffered[TST]});
    report_row("cycles grade register unknown", '{unknown_held[REQ], unknown_held[CPW], unknown_held[TST]});
    $display("  %s        q0        q1        q2        q3", padded("", 30));
    report_row("tiles returned", '{returns[0], returns[1], returns[2], returns[3]});
    report_row("cycles queue full", '{full_cycles});
    report_row("cycles queue and ports empty", '{empty_cycles});
    report_row("cycles block stopped", '{stop_cycles});
    report_row("cycles MODE write waiting", '{hold_cycles});
    report_row("cycles core reset", '{reset_cycles});
    report_row("idle payloads random", '{idle_counts[0]});
    report_row("idle payloads unknown", '{idle_counts[1]});
    report_row("idle payloads mixed", '{idle_counts[2]});
    report_row("core resets in traffic", '{core_resets});
    report_row("APB resets", '{apb_resets});
    report_row("APB accesses abandoned", '{abandoned});
    foreach (accesses[kind]) report_row({"APB ", kind}, '{accesses[kind]});
    report_row("APB error responses", '{apb_errors});
    report_row("samples compared on clk", '{samples[0]});
    report_row("samples compared on pclk", '{samples[1]});
  endfunction

  // RUN
  logic probe = 1'bx;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("phases=%d", phases));
    rng ^= longint'(seed) * 64'h2545_f491_4f6c_dd1d;
    if (rng == 0) rng = 1;
    four_state = probe === 1'bx;
    pclk_start = below(10000) / 1000.0 + 0.0005;
    $timeformat(-9, 4, " ns", 0);
    fork
      run_clk();
      run_pclk();
    join_none

    power_up();
    fill_rows();
    for (int phase = 0; phase < phases; phase++) begin
      case (phase % 5)
        0: traffic(300 + below(500), 1'b0, 1'b0);
        1: fill_queue();
        2: traffic(300 + below(500), 1'b1, 1'b0);
        3: traffic(300 + below(500), 1'b0, 1'b1);
        default: drain(1'b1);
      endcase
    end
    drain(1'b0);

    report();
    $display("LOCKSTEP PASS");
    $finish;
  end

endmodule
