`timescale 1ns/1ps

interface smem_bench_if;
  logic clk;
  logic pclk;
  wire req_ready;
  wire cpw_ready;
  wire tst_ready;
  wire [3:0] q_valid;
  wire [1023:0] q_data [4];
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
endinterface

package smem_bench_pkg;

  // A class in the compilation-unit scope would not take its time unit from the
  // timescale directive, so the package sets it
  timeunit 1ns;
  timeprecision 1ps;

  import smem_ref_pkg::*;

  // Stimulus, checks and tests. They sit in a class because the simulator inlines
  // every module task into its caller, which made the bench slow to compile.
  class smem_bench;

    localparam int REQ = 0;
    localparam int CPW = 1;
    localparam int TST = 2;

    localparam int READY_ALWAYS = 0;
    localparam int READY_NEVER = 1;
    localparam int READY_TOGGLE = 2;
    localparam int READY_RANDOM = 3;
    localparam int READY_BURST = 4;

    localparam int APB_WAITS = 12;          // wait states allowed for a register access
    localparam int PROGRESS_CYCLES = 3000;  // cycles without a transfer while work is owed
    localparam int RUN_CYCLES = 40000;

    virtual smem_bench_if vif;
    smem_ref model;

    // Values for the inputs of the block. The bench module copies them onto the
    // pins, because the simulator does not always re-evaluate the block's logic
    // after a write through a virtual interface.
    logic rst_n = 1'b0;
    logic presetn = 1'b0;
    logic req_valid = 1'b0;
    logic [87:0] req_row = '0;
    logic [1:0] req_quadrant = '0;
    logic req_transpose = 1'b0;
    logic cpw_valid = 1'b0;
    logic [87:0] cpw_row = '0;
    logic [1023:0] cpw_data = '0;
    logic tst_valid = 1'b0;
    logic [87:0] tst_row = '0;
    logic [1023:0] tst_data = '0;
    logic [3:0] q_ready = 4'b0000;
    logic apb_psel = 1'b0;
    logic apb_penable = 1'b0;
    logic apb_pwrite = 1'b0;
    logic [11:0] apb_paddr = '0;
    logic [31:0] apb_pwdata = '0;
    logic [16:0] scan_in = '0;
    real period_ns = 0.937;
    real skew_ns = 0.19;

    // RUN STATE
    string test_name = "workload";
    longint unsigned rng = 64'h9e37_79b9_7f4a_7c15;
    int errors = 0;
    bit finished = 1'b0;

    function logic [31:0] random32();
      rng ^= rng << 13;
      rng ^= rng >> 7;
      rng ^= rng << 17;
      return rng[31:0] ^ rng[63:32];
    endfunction

    function int below(int limit);
      return int'(random32() % 32'(limit));
    endfunction

    function tile_t random_tile();
      tile_t tile;
      for (int word = 0; word < 32; word++) tile[32*word +: 32] = random32();
      return tile;
    endfunction

    function void finish_run();
      if (finished) return;
      finished = 1'b1;
      if (errors > 0) begin
        $display("BENCH FAIL %s: %0d errors", test_name, errors);
        $error("test %s failed", test_name);
      end else begin
        $display("FIGURE cycles %0d", cycle);
        $display("BENCH PASS");
      end
      $finish(0);
    endfunction

    function void fail(string message);
      errors++;
      $display("%t [%s] ERROR %s", $realtime, test_name, message);
      if (errors >= 10) finish_run();
    endfunction

    // CORE MONITOR AND SOURCE DRIVERS
    longint cycle = 0;
    longint first_reset_edge = -1;
    bit core_checks = 1'b0;
    logic rst_seen = 1'b1;                  // rst_n at the previous edge
    longint reset_exit = -100;              // edge at which rst_n was seen high again
    bit reset_exit_refused = 1'b0;
    bit mode_write_busy = 1'b0;
    bit mode_write_in_reset = 1'b0;
    bit junk_when_idle = 1'b1;
    bit trace = 1'b0;                       // +trace prints every core edge
    bit flush_sources = 1'b0;

    request_list pending [3];
    tile_request offered [3];
    longint offer_from [3];
    bit next_valid [3];
    int ready_mode [4];
    int ready_percent [4];
    int ready_phase [4];
    int burst_left [4];
    bit burst_state [4];
    logic [3:0] next_ready = 4'b0000;

    bit held [4];
    int owed_count [4];                     // reads owed to each port before this edge
    read_tile head [4];
    int third_index [4];
    tile_t held_data [4];
    bit refused = 1'b0;
    logic [2:0] sampled_ready = 3'b000;
    longint busy_until = 0;                 // last edge at which accepted tiles may still issue
    longint last_not_ready = 0;
    longint last_stall = -100;
    longint last_progress = 0;
    longint read_accepts = 0;
    longint write_accepts = 0;
    longint read_returns = 0;
    longint fires [3];
    longint latency_from = -1;              // reads accepted in this window give the latency figure
    longint latency_to = -1;
    int worst_latency = 0;

    function new(virtual smem_bench_if vif);
      this.vif = vif;
      model = new();
      foreach (offered[s]) begin
        pending[s] = new();
        offered[s] = null;
        offer_from[s] = 0;
        next_valid[s] = 1'b0;
        fires[s] = 0;
      end
      foreach (ready_mode[q]) begin
        ready_mode[q] = READY_ALWAYS;
        ready_percent[q] = 50;
        ready_phase[q] = 0;
        burst_left[q] = 0;
        burst_state[q] = 1'b1;
        held[q] = 1'b0;
        held_data[q] = '0;
      end
    endfunction

    // One rising edge of clk, seen before any register of the block changes
    function void core_edge();
      logic [2:0] valid_now;
      logic [2:0] ready_now;
      logic [2:0] fire;
      logic [3:0] qvalid;
      logic [3:0] qready;
      bit in_reset;
      int owed_before;

      cycle++;
      valid_now = {tst_valid, cpw_valid, req_valid};
      ready_now = {vif.tst_ready, vif.cpw_ready, vif.req_ready};
      qvalid = vif.q_valid;
      qready = q_ready;
      in_reset = !rst_seen;
      if (first_reset_edge < 0 && !rst_n) first_reset_edge = cycle;
      core_checks = first_reset_edge > 0 && cycle > first_reset_edge;

      // RESET BEHAVIOUR
      if (core_checks) begin
        if ($isunknown({ready_now, qvalid})) fail($sformatf("unknown ready or valid: ready %b, valid %b", ready_now, qvalid));
        if (in_reset && (ready_now != 3'b000 || qvalid != 4'b0000))
          fail($sformatf("core in reset but ready %b (tst cpw req), q_valid %b", ready_now, qvalid));
        if (cycle == reset_exit + 1 && !mode_write_in_reset) begin
          if (!ready_now[REQ]) fail("req_ready low in the first cycle after reset");
          if (!reset_exit_refused && ready_now[2:1] != 2'b11) fail($sformatf("cpw_ready, tst_ready %b in the first cycle after reset", ready_now[2:1]));
        end
      end

      // RETURN PORTS
      for (int q = 0; q < PORTS; q++) begin
        owed_count[q] = model.owed_count(q);
        if (owed_count[q] > 0) head[q] = model.owed_tile(q, 0);
        third_index[q] = owed_count[q] >= 3 ? model.owed_tile(q, 2).index : 1 << 30;
      end
      if (core_checks && !in_reset) begin
        for (int q = 0; q < PORTS; q++) begin
          if (held[q]) begin
            if (!qvalid[q]) fail($sformatf("q%0d_valid fell before its tile was taken", q));
            else if (vif.q_data[q] !== held_data[q]) fail($sformatf("q%0d_data changed while waiting for ready", q));
          end
          if (qvalid[q]) begin
            if (owed_count[q] == 0) begin
              fail($sformatf("q%0d_valid high with no tile owed to quadrant %0d", q, q));
            end else begin
              if (cycle - head[q].cycle < 6)
                fail($sformatf("q%0d presents a tile %0d cycles after its read was accepted", q, cycle - head[q].cycle));
              for (int n = 0; n < PORTS; n++)
                if (n != q && head[q].index > third_index[n])
                  fail($sformatf("q%0d presents tile %0d although q%0d holds two tiles and tile %0d waits for it",
                                 q, head[q].index, n, third_index[n]));
            end
          end
        end
        for (int q = 0; q < PORTS; q++) begin
          if (qvalid[q] && qready[q] && owed_count[q] > 0) begin
            read_tile tile;
            string message;
            int latency;
            message = model.take_return(q, vif.q_data[q], tile);
            latency = int'(cycle - tile.cycle);
            tile.returned = cycle;
            read_returns++;
            last_progress = cycle;
            if (message != "")
              fail($sformatf("q%0d tile %0d (accepted at cycle %0d, rows %h, %s): %s", q, tile.index, tile.cycle,
                             tile.rows, tile.transpose ? "transposed" : "plain", message));
            if (!tile.disturbed && latency > 7 + tile.degree)
              fail($sformatf("q%0d tile %0d with degree %0d returned after %0d cycles with every port ready",
                             q, tile.index, tile.degree, latency));
            if (tile.isolated && !tile.disturbed && latency != 5 + tile.degree)
              fail($sformatf("q%0d tile %0d with degree %0d took %0d cycles through an empty block",
                             q, tile.index, tile.degree, latency));
            if (tile.cycle >= latency_from && tile.cycle <= latency_to && tile.degree == 1 && latency > worst_latency)
              worst_latency = latency;
          end
        end
      end
      for (int q = 0; q < PORTS; q++) begin
        held[q] = core_checks && !in_reset && qvalid[q] && !qready[q];
        held_data[q] = vif.q_data[q];
      end

      sampled_ready = ready_now;
      if (trace)
        $display("%t cycle %0d rst %b%b valid %b ready %b q_valid %b q_ready %b owed %0d", $realtime, cycle,
                 rst_n, rst_seen, valid_now, ready_now, qvalid, qready, model.owed_total());

      // REFUSED READS HOLD THE WRITE PORTS
      if (core_checks && !in_reset && refused && valid_now[REQ] && ready_now[2:1] != 2'b00)
        fail($sformatf("cpw_ready, tst_ready %b while a refused read waits", ready_now[2:1]));
      fire = valid_now & ready_now;
      if (in_reset || !rst_n || fire[REQ] || !valid_now[REQ]) refused = 1'b0;
      else if (valid_now[REQ] && !ready_now[REQ]) refused = 1'b1;

      // ACCEPTANCE, IN THE ORDER req, cpw, tst
      owed_before = model.owed_total();
      for (int s = 0; s < 3; s++) begin
        tile_request item;
        if (!fire[s]) continue;
        item = offered[s];
        offered[s] = null;
        fires[s]++;
        last_progress = cycle;
        if (!core_checks || in_reset) continue;
        if (item == null) begin
          fail($sformatf("source %0d transferred with nothing offered", s));
          continue;
        end
        item.accepted = cycle;
        if (!rst_n) begin
          item.discarded = 1'b1;
          continue;
        end
        if (s == REQ) begin
          item.read = model.accept_read(cycle, req_row, int'(req_quadrant), req_transpose);
          item.read.isolated = cycle > busy_until + 4 && cycle - last_not_ready >= 24 && owed_before == 0 &&
                               !mode_write_busy && cycle - reset_exit >= 2;
          busy_until = (busy_until > cycle + 3 ? busy_until : cycle + 3) + item.read.degree;
          if (cycle - last_stall <= 2) item.read.disturbed = 1'b1;
          read_accepts++;
        end else begin
          busy_until = (busy_until > cycle + 3 ? busy_until : cycle + 3) + degree_of(s == CPW ? cpw_row : tst_row, model.mode);
          model.accept_write(s == CPW ? cpw_row : tst_row, s == CPW ? cpw_data : tst_data);
          write_accepts++;
        end
      end

      // RETURN PORTS THAT HOLD TILES BACK
      for (int q = 0; q < PORTS; q++) begin
        if (qready[q]) continue;
        last_not_ready = cycle;
        if (model.owed_count(q) > 0 && busy_until >= cycle) busy_until++;
        model.disturb(q, -1);
        if (model.owed_count(q) >= 3) begin
          last_stall = cycle;
          model.disturb(-1, model.owed_tile(q, 2).index);
        end
      end

      // CORE RESET
      if (!rst_n && rst_seen && core_checks) model.core_reset();
      if (rst_n && !rst_seen) begin
        reset_exit = cycle;
        reset_exit_refused = valid_now[REQ];
      end
      rst_seen = rst_n;

      // NEXT CYCLE OF EACH SOURCE
      for (int s = 0; s < 3; s++) begin
        request_list list;
        list = pending[s];
        if (flush_sources) begin
          list.items.delete();
          offered[s] = null;
        end
        if (offered[s] == null && list.items.size() > 0) begin
          offered[s] = list.items[0];
          list.items.delete(0);
          offer_from[s] = cycle + 1 + offered[s].gap;
          if (offered[s].at > offer_from[s]) offer_from[s] = offered[s].at;
        end
        next_valid[s] = offered[s] != null && cycle + 1 >= offer_from[s];
      end
      flush_sources = 1'b0;

      // NEXT CYCLE OF EACH RETURN PORT
      for (int q = 0; q < PORTS; q++) begin
        case (ready_mode[q])
          READY_ALWAYS: next_ready[q] = 1'b1;
          READY_NEVER: next_ready[q] = 1'b0;
          READY_TOGGLE: next_ready[q] = ((cycle + 1 + ready_phase[q]) % 2) == 0;
          READY_RANDOM: next_ready[q] = below(100) < ready_percent[q];
          default: begin
            if (burst_left[q] == 0) begin
              burst_state[q] = !burst_state[q];
              burst_left[q] = 1 + below(burst_state[q] ? 24 : 12);
            end
            burst_left[q]--;
            next_ready[q] = burst_state[q];
          end
        endcase
      end
    endfunction

    function void drive();
      req_valid = next_valid[REQ];
      if (next_valid[REQ]) begin
        req_row = offered[REQ].rows;
        req_quadrant = 2'(offered[REQ].quadrant);
        req_transpose = offered[REQ].transpose;
      end else if (junk_when_idle) begin
        req_row = {random32(), random32(), random32()};
        req_quadrant = 2'(random32());
        req_transpose = random32() & 1;
      end
      cpw_valid = next_valid[CPW];
      if (next_valid[CPW]) begin
        cpw_row = offered[CPW].rows;
        cpw_data = offered[CPW].data;
      end else if (junk_when_idle) begin
        cpw_row = {random32(), random32(), random32()};
        cpw_data = random_tile();
      end
      tst_valid = next_valid[TST];
      if (next_valid[TST]) begin
        tst_row = offered[TST].rows;
        tst_data = offered[TST].data;
      end else if (junk_when_idle) begin
        tst_row = {random32(), random32(), random32()};
        tst_data = random_tile();
      end
      q_ready = next_ready;

      // Scan inputs are ignored in functional mode
      scan_in = 17'(random32());
    endfunction

    // APB MONITOR
    longint pcycle = 0;
    longint first_preset_edge = -1;
    logic preset_seen = 1'b1;
    logic sampled_pready = 1'b0;
    logic sampled_pslverr = 1'b0;
    logic [31:0] sampled_prdata = '0;

    function void apb_edge();
      pcycle++;
      if (trace)
        $display("%t pclk %0d presetn %b psel %b penable %b pwrite %b paddr %h pready %b pslverr %b prdata %h", $realtime,
                 pcycle, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, vif.apb_pready,
                 vif.apb_pslverr, vif.apb_prdata);
      if (first_preset_edge < 0 && !presetn) first_preset_edge = pcycle;
      if (first_preset_edge > 0 && pcycle > first_preset_edge) begin
        if ($isunknown({vif.apb_pready, vif.apb_pslverr})) fail("unknown apb_pready or apb_pslverr");
        if (!preset_seen && (vif.apb_pready !== 1'b0 || vif.apb_pslverr !== 1'b0))
          fail($sformatf("APB side in reset but pready %b, pslverr %b", vif.apb_pready, vif.apb_pslverr));
      end
      sampled_pready = vif.apb_pready;
      sampled_pslverr = vif.apb_pslverr;
      sampled_prdata = vif.apb_prdata;
      preset_seen = presetn;
    endfunction

    // WATCHDOG
    task watchdog();
      forever begin
        @(posedge vif.clk);
        if (cycle > RUN_CYCLES) begin
          fail($sformatf("run still going after %0d cycles", RUN_CYCLES));
          finish_run();
        end
        if (cycle - last_progress > PROGRESS_CYCLES && (model.owed_total() > 0 || sources_busy())) begin
          fail($sformatf("no transfer for %0d cycles with work owed", PROGRESS_CYCLES));
          finish_run();
        end
      end
    endtask

    // SETTERS
    // Tasks that wait change members only through these functions. Verilator 5.046
    // drops a member write that is followed by a loop with a wait and a second write.
    function void set_apb_limit(int value);
      apb_limit = value;
    endfunction

    function void set_mode_busy(bit value);
      mode_write_busy = value;
    endfunction

    function void set_mode_in_reset(bit value);
      mode_write_in_reset = value;
    endfunction

    function void set_stream_running(bit value);
      stream_running = value;
    endfunction

    function void set_stream_stop(bit value);
      stream_stop = value;
    endfunction

    function void set_fork_busy(bit value);
      fork_busy = value;
    endfunction

    function void set_fork_cycle(longint value);
      fork_cycle = value;
    endfunction

    function void set_core_reset(logic value);
      rst_n = value;
    endfunction

    function void set_apb_reset(logic value);
      presetn = value;
    endfunction

    function void set_apb_abort(bit value);
      apb_abort = value;
    endfunction

    function void set_flush(bit value);
      flush_sources = value;
    endfunction

    function void set_junk(bit value);
      junk_when_idle = value;
    endfunction

    function void set_latency_from(longint value);
      latency_from = value;
    endfunction

    function void set_latency_to(longint value);
      latency_to = value;
    endfunction

    function void set_stream_conflicts(int value);
      stream_conflict_percent = value;
    endfunction

    function void set_stream_gap(int value);
      stream_gap = value;
    endfunction

    function void set_stream_reads(int value);
      stream_read_percent = value;
    endfunction

    function void set_stream_low(int value);
      stream_word_low = value;
    endfunction

    function void set_stream_high(int value);
      stream_word_high = value;
    endfunction

    function void set_trace(bit value);
      trace = value;
    endfunction

    function void set_ready_mode(int port, int value);
      ready_mode[port] = value;
    endfunction

    function void set_ready_percent(int port, int value);
      ready_percent[port] = value;
    endfunction

    function void set_ready_phase(int port, int value);
      ready_phase[port] = value;
    endfunction

    function void set_idle_bus(bit pwrite, logic [11:0] paddr, logic [31:0] pwdata);
      apb_pwrite = pwrite;
      apb_paddr = paddr;
      apb_pwdata = pwdata;
    endfunction

    function void set_apb_in_use(bit value);
      apb_in_use = value;
    endfunction

    // An idle master drives random address and data, which the block must ignore
    function void drive_apb(bit psel, bit penable, bit pwrite = 1'b0, logic [11:0] paddr = '0, logic [31:0] pwdata = '0);
      apb_psel = psel;
      apb_penable = penable;
      apb_pwrite = psel ? pwrite : random32() & 1;
      apb_paddr = psel ? paddr : 12'(random32());
      apb_pwdata = psel ? pwdata : random32();
    endfunction

    // STEPS
    task tick(int count = 1);
      repeat (count) @(posedge vif.clk);
      #(skew_ns * 0.5);
    endtask

    function bit sources_busy();
      for (int s = 0; s < 3; s++) if (offered[s] != null || pending[s].items.size() > 0) return 1'b1;
      return 1'b0;
    endfunction

    function tile_request send_read(logic [87:0] rows, int quadrant, bit transpose, int gap = 0, longint at = 0);
      tile_request item = new();
      request_list list;
      item.source = REQ;
      item.rows = rows;
      item.data = '0;
      item.quadrant = quadrant;
      item.transpose = transpose;
      item.gap = gap;
      item.at = at;
      list = pending[REQ];
      list.items.push_back(item);
      return item;
    endfunction

    function tile_request send_write(int source, logic [87:0] rows, tile_t data, int gap = 0, longint at = 0);
      tile_request item = new();
      request_list list;
      item.source = source;
      item.rows = rows;
      item.data = data;
      item.gap = gap;
      item.at = at;
      list = pending[source];
      list.items.push_back(item);
      return item;
    endfunction

    function void set_ready(int mode);
      foreach (ready_mode[q]) ready_mode[q] = mode;
    endfunction

    task wait_sources(int limit = 20000);
      longint start = cycle;
      while (sources_busy()) begin
        tick();
        if (cycle - start > limit) begin
          fail("source tiles not accepted in time");
          finish_run();
        end
      end
    endtask

    task wait_returned(tile_request item, int limit = 5000);
      longint start = cycle;
      while (item.accepted < 0 || (item.read != null && item.read.returned < 0)) begin
        tick();
        if (cycle - start > limit) begin
          fail("read not returned in time");
          finish_run();
        end
      end
    endtask

    // Every source tile accepted, every read returned and the pipeline empty
    task wait_idle();
      set_ready(READY_ALWAYS);
      wait_sources();
      while (model.owed_total() > 0) tick();
      tick(24);
      model.drained();
    endtask

    // ROW PATTERNS
    function logic [87:0] pack_rows(int row [8]);
      logic [87:0] rows;
      for (int lane = 0; lane < 8; lane++) rows[11*lane +: 11] = 11'(row[lane]);
      return rows;
    endfunction

    function void shuffle(ref int row [8]);
      for (int lane = 7; lane > 0; lane--) begin
        int other = below(lane + 1);
        int keep = row[lane];
        row[lane] = row[other];
        row[other] = keep;
      end
    endfunction

    // Rows base + stride * lane, wrapping at 2048
    function logic [87:0] rows_strided(int base, int stride, bit mix = 1'b1);
      int row [8];
      for (int lane = 0; lane < 8; lane++) row[lane] = (base + stride * lane) % 2048;
      if (mix) shuffle(row);
      return pack_rows(row);
    endfunction

    // A tile without conflicts under the mode, either an aligned group of eight or
    // rows at the mode's own stride
    function logic [87:0] rows_free(int mode, int word_low = 0, int word_high = 255);
      int word = word_low + below(word_high - word_low + 1);
      if (below(2) == 0) return rows_strided(8 * word, 1);
      case (mode)
        0: return rows_strided(8 * word + below(8), 1);
        1: return rows_strided(8 * word + below(8), 8);
        2: return rows_strided(8 * word + below(8), 16);
        default: return rows_strided(8 * word + below(8), 32);
      endcase
    endfunction

    // Lanes in groups, each group on a bank of its own, and the other lanes alone
    function logic [87:0] rows_grouped(int sizes [$], int mode, bit equal_rows = 1'b0,
                                       int word_low = 0, int word_high = 255);
      int bank [8];
      int row [8];
      int lane = 0;
      for (int b = 0; b < 8; b++) bank[b] = b;
      shuffle(bank);
      while (sizes.sum() < 8) sizes.push_back(1);
      foreach (sizes[g]) begin
        for (int member = 0; member < sizes[g]; member++) begin
          if (equal_rows && member > 0 && below(2) == 0) begin
            row[lane] = row[lane - 1];
          end else begin
            int value = 8 * (word_low + below(word_high - word_low + 1));
            int fold = bank_of(11'(value), mode);
            row[lane] = value | (bank[g] ^ fold);
          end
          lane++;
        end
      end
      shuffle(row);
      return pack_rows(row);
    endfunction

    function logic [87:0] rows_degree(int degree, int mode, bit equal_rows = 1'b0,
                                      int word_low = 0, int word_high = 255);
      int sizes [$];
      int left;
      sizes.push_back(degree);
      left = 8 - degree;
      while (left > 0) begin
        int size = 1 + below(left < degree ? left : degree);
        sizes.push_back(size);
        left -= size;
      end
      return rows_grouped(sizes, mode, equal_rows, word_low, word_high);
    endfunction

    // The lanes of the mask share one bank and every other lane has a bank of its own
    function logic [87:0] rows_on_lanes(int mask, int mode);
      int bank [8];
      int row [8];
      int other = 1;
      for (int b = 0; b < 8; b++) bank[b] = b;
      shuffle(bank);
      for (int lane = 0; lane < 8; lane++) begin
        int value = 8 * below(256);
        int fold = bank_of(11'(value), mode);
        if (mask[lane]) begin
          row[lane] = value | (bank[0] ^ fold);
        end else begin
          row[lane] = value | (bank[other] ^ fold);
          other++;
        end
      end
      return pack_rows(row);
    endfunction

    // APB MASTER
    bit apb_abort = 1'b0;
    bit apb_in_use = 1'b0;
    int apb_limit = APB_WAITS;

    task apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                   output logic [31:0] rdata, output bit error, output int waits, output bit abandoned);
      if (apb_in_use) fail("bench: two APB accesses at once");
      set_apb_in_use(1'b1);
      @(posedge vif.pclk);
      #0.5;
      drive_apb(1'b1, 1'b0, write, addr, wdata);
      @(posedge vif.pclk);
      #0.5;
      drive_apb(1'b1, 1'b1, write, addr, wdata);
      waits = 0;
      abandoned = 1'b0;
      forever begin
        @(posedge vif.pclk);
        #0.5;
        if (sampled_pready === 1'b1) break;
        if (apb_abort) begin
          abandoned = 1'b1;
          break;
        end
        waits++;
        if (waits > apb_limit) begin
          fail($sformatf("APB access to %h still waiting after %0d cycles", addr, waits));
          abandoned = 1'b1;
          break;
        end
      end
      rdata = sampled_prdata;
      error = sampled_pslverr;
      drive_apb(1'b0, 1'b0);
      set_apb_in_use(1'b0);
    endtask

    // One access with the response checked against the register map
    task apb_checked(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                     output logic [31:0] rdata, input int limit = APB_WAITS);
      bit error;
      int waits;
      bit abandoned;
      set_apb_limit(limit);
      apb_access(addr, write, wdata, rdata, error, waits, abandoned);
      set_apb_limit(APB_WAITS);
      if (abandoned) return;
      if (error !== model.slave_error(addr, write))
        fail($sformatf("APB %s of %h: pslverr %b, expected %b", write ? "write" : "read", addr, error, model.slave_error(addr, write)));
      if (model.mapped(addr)) begin
        if (waits == 0) fail($sformatf("APB access to register %h completed without wait states", addr));
      end else begin
        if (waits != 0) fail($sformatf("APB access to unmapped %h took %0d wait states", addr, waits));
        if (!write && rdata !== 32'h0) fail($sformatf("APB read of unmapped %h returned %h", addr, rdata));
      end
      if (!write && addr == ADDR_CLEAR && rdata !== 32'h0) fail($sformatf("CLEAR read returned %h", rdata));
      if (!write && addr == ADDR_MODE && rdata[31:2] !== 30'h0) fail($sformatf("MODE read returned %h", rdata));
    endtask

    task apb_read(input logic [11:0] addr, output logic [31:0] rdata, input int limit = APB_WAITS);
      apb_checked(addr, 1'b0, 32'h0, rdata, limit);
    endtask

    task apb_write(input logic [11:0] addr, input logic [31:0] wdata, input int limit = APB_WAITS);
      logic [31:0] ignored;
      apb_checked(addr, 1'b1, wdata, ignored, limit);
    endtask

    task expect_mode(int mode);
      logic [31:0] value;
      apb_read(ADDR_MODE, value);
      if (value !== 32'(mode)) fail($sformatf("MODE reads %h, expected %0d", value, mode));
    endtask

    // Both counters with the block drained
    task check_counters();
      logic [31:0] conflicts;
      logic [31:0] extras;
      string message;
      wait_idle();
      apb_read(ADDR_CONFLICT_TILES, conflicts);
      apb_read(ADDR_EXTRA_CYCLES, extras);
      message = model.check_counters(longint'(conflicts), longint'(extras));
      if (message != "") fail(message);
    endtask

    // One counter read with traffic going on
    task check_counter_during(bit extra);
      logic [31:0] value;
      int started = model.issued_low;
      string message;
      apb_read(extra ? ADDR_EXTRA_CYCLES : ADDR_CONFLICT_TILES, value);
      message = model.check_counter_during(extra, longint'(value), started);
      if (message != "") fail(message);
    endtask

    task clear_counters();
      int first;
      wait_idle();
      first = model.tiles();
      apb_write(ADDR_CLEAR, 32'h1);
      model.clear_between(first, model.tiles());
    endtask

    task set_mode(int mode);
      wait_idle();
      set_mode_busy(1'b1);
      apb_write(ADDR_MODE, 32'(mode), 2000);
      model.set_mode(mode);
      set_mode_busy(1'b0);
      expect_mode(mode);
    endtask

    // TRAFFIC
    // Random tiles on all sources until stopped, at most a few queued per source
    bit stream_stop = 1'b0;
    bit fork_busy = 1'b0;                   // set by a forked access until it ends
    longint fork_cycle = 0;
    logic [31:0] fork_value = '0;
    bit stream_running = 1'b0;
    int stream_read_percent = 40;
    int stream_conflict_percent = 20;
    int stream_gap = 3;
    int stream_word_low = 0;
    int stream_word_high = 255;

    task stream_random();
      while (!stream_stop) begin
        int kind = below(100);
        int gap = stream_gap > 0 ? below(stream_gap + 1) : 0;
        int degree = below(100) < stream_conflict_percent ? 2 + below(7) : 1;
        logic [87:0] rows = degree == 1 ? rows_free(model.mode, stream_word_low, stream_word_high)
                                        : rows_degree(degree, model.mode, below(2), stream_word_low, stream_word_high);
        if (kind < stream_read_percent) begin
          if (pending[REQ].items.size() < 3) void'(send_read(rows, below(4), below(2), gap));
        end else begin
          int source = kind % 2 == 0 ? CPW : TST;
          if (pending[source].items.size() < 3) void'(send_write(source, rows, random_tile(), gap));
        end
        tick();
      end
      set_stream_running(1'b0);
    endtask

    task start_stream();
      set_stream_stop(1'b0);
      set_stream_running(1'b1);
      fork stream_random(); join_none
    endtask

    task stop_stream();
      set_stream_stop(1'b1);
      while (stream_running) tick();
      set_stream_stop(1'b0);
    endtask

    // Writes a random value into every row, so that later reads are all checked
    task fill_rows();
      for (int word = 0; word < 256; word++) void'(send_write(word % 2 == 0 ? CPW : TST, rows_strided(8 * word, 1, 1'b0), random_tile()));
      wait_idle();
    endtask

    // TESTS
    function logic [87:0] rows_shuffled(logic [87:0] rows);
      int row [8];
      for (int lane = 0; lane < 8; lane++) row[lane] = int'(rows[11*lane +: 11]);
      shuffle(row);
      return pack_rows(row);
    endfunction

    // Workload tiles under mode 2, aligned groups in turn or rows 256 bytes apart
    function logic [87:0] workload_rows(int n);
      if (n % 2 == 0) return rows_strided(8 * ((n / 2) % 256), 1);
      return rows_strided(below(2048), 16);
    endfunction

    task test_workload();
      longint start;
      int reads;
      int writes;
      set_junk(1'b0);
      set_mode(2);

      // WRITES ALONE, BOTH PORTS STREAMING
      for (int n = 0; n < 700; n++) begin
        void'(send_write(CPW, workload_rows(2 * n), random_tile()));
        void'(send_write(TST, workload_rows(2 * n + 1), random_tile()));
      end
      while (write_accepts == 0) tick();
      tick(50);
      start = write_accepts;
      tick(1000);
      writes = int'(write_accepts - start);
      wait_idle();

      // READS ALONE
      for (int n = 0; n < 1200; n++) void'(send_read(workload_rows(n), below(4), below(2)));
      while (read_returns == 0) tick();
      tick(10);
      start = read_returns;
      tick(1000);
      reads = int'(read_returns - start);
      wait_idle();

      // ALL SOURCES, CONFLICTED WRITES MIXED IN
      set_latency_from(cycle + 30);
      set_latency_to(latency_from + 1200);
      for (int n = 0; n < 520; n++) begin
        void'(send_read(workload_rows(n), below(4), below(2)));
        void'(send_write(CPW, n % 6 == 5 ? rows_degree(2 + below(3), 2) : workload_rows(n + 1), random_tile()));
        void'(send_write(TST, n % 7 == 3 ? rows_degree(2 + below(3), 2) : workload_rows(n), random_tile()));
      end
      wait_idle();
      check_counters();

      $display("FIGURE read_tiles_per_kcycle %0d", reads);
      $display("FIGURE write_tiles_per_kcycle %0d", writes);
      $display("FIGURE read_latency_cycles %0d", worst_latency);
      if (reads < 1000) fail($sformatf("%0d read tiles in 1000 cycles", reads));
      if (writes < 1000) fail($sformatf("%0d write tiles in 1000 cycles", writes));
      if (worst_latency < 6 || worst_latency > 8) fail($sformatf("largest conflict-free read latency %0d", worst_latency));
    endtask

    task test_conflicts();
      // EVERY DEGREE, WRITES AND READS
      for (int degree = 1; degree <= 8; degree++) begin
        for (int variant = 0; variant < 4; variant++) begin
          logic [87:0] rows = rows_degree(degree, 0, variant >= 2);
          if (degree_of(rows, 0) != degree) fail("bench built a tile of the wrong degree");
          void'(send_write(variant % 2 == 1 ? TST : CPW, rows, random_tile(), below(3)));
          void'(send_read(rows, below(4), below(2), below(3)));
          void'(send_read(rows_shuffled(rows), below(4), below(2)));
        end
      end
      check_counters();

      // EVERY LANE ON ONE ROW
      for (int n = 0; n < 4; n++) begin
        logic [87:0] rows = {8{11'(below(2048))}};
        void'(send_write(n % 2 == 0 ? CPW : TST, rows, random_tile()));
        void'(send_read(rows, n, n % 2));
      end
      check_counters();
      clear_counters();
      check_counters();

      // A CONFLICTED TILE AHEAD OF A READ
      // The tile goes alone into an empty block and a read follows one cycle
      // later. Reads are accepted while the owed issue cycles are at most 3, so
      // behind a tile of degree 3 or less the read goes in at once, and each
      // degree above that delays it by exactly one cycle.
      begin
        int delay [3][9];
        foreach (delay[source, degree]) delay[source][degree] = -1;
        for (int shape = 0; shape < 3; shape++) begin
          for (int degree = 1; degree <= 8; degree++) begin
            for (int source = 0; source < 3; source++) begin
              tile_request first;
              tile_request read;
              logic [87:0] rows;
              longint at;
              int expected;
              int sizes [$];
              sizes = {degree};
              if (shape == 2 && degree > 1 && degree < 8) sizes.push_back(degree - 1 < 8 - degree ? degree - 1 : 8 - degree);
              rows = shape == 1 ? rows_degree(degree, 0, 1'b1) : rows_grouped(sizes, 0, 1'b0);
              wait_idle();
              at = cycle + 3;
              if (source == REQ) first = send_read(rows, below(4), below(2), 0, at);
              else first = send_write(source, rows, random_tile(), 0, at);
              read = send_read(rows_free(0), below(4), below(2), 0, at + 1);
              wait_returned(read);
              if (first.accepted != at) fail($sformatf("tile into an empty block accepted at %0d, offered at %0d", first.accepted, at));
              if (degree <= 3 && read.accepted != at + 1)
                fail($sformatf("read behind a tile of degree %0d from source %0d accepted %0d cycles after it, not 1",
                               degree, source, read.accepted - at));
              if (degree > 3) begin
                expected = delay[source][degree - 1] + 1;
                if (delay[source][degree - 1] >= 0 && degree > 4 && read.accepted - at != expected)
                  fail($sformatf("read behind a tile of degree %0d from source %0d accepted %0d cycles after it, not %0d",
                                 degree, source, read.accepted - at, expected));
                if (degree == 4 && (read.accepted - at < 2 || read.accepted - at > 3))
                  fail($sformatf("read behind a tile of degree 4 accepted %0d cycles after it", read.accepted - at));
                if (delay[source][degree] >= 0 && read.accepted - at != delay[source][degree])
                  fail($sformatf("read behind tiles of degree %0d from source %0d accepted after %0d and %0d cycles",
                                 degree, source, delay[source][degree], read.accepted - at));
                delay[source][degree] = int'(read.accepted - at);
              end
            end
          end
        end
        for (int source = 1; source < 3; source++)
          if (delay[source][4] != delay[0][4]) fail("reads wait differently behind reads and writes of one degree");

        // Two tiles accepted together issue back to back, so a read behind them
        // waits as it would behind one tile of their summed degree
        for (int n = 0; n < 24; n++) begin
          int pairs [12][2] = '{'{1, 1}, '{1, 2}, '{2, 1}, '{2, 2}, '{1, 3}, '{3, 1},
                                '{2, 3}, '{3, 2}, '{4, 2}, '{2, 4}, '{5, 3}, '{3, 3}};
          int first_degree = pairs[n % 12][0];
          int second_degree = pairs[n % 12][1];
          int total = first_degree + second_degree;
          tile_request first;
          tile_request second;
          tile_request read;
          longint at;
          wait_idle();
          at = cycle + 3;
          if (n < 12) first = send_write(CPW, rows_degree(first_degree, 0, n % 2), random_tile(), 0, at);
          else first = send_read(rows_degree(first_degree, 0, n % 2), below(4), below(2), 0, at);
          second = send_write(TST, rows_degree(second_degree, 0, n % 3 == 0), random_tile(), 0, at);
          read = send_read(rows_free(0), below(4), below(2), 0, at + 1);
          wait_returned(read);
          if (first.accepted != at || second.accepted != at) fail("two tiles offered together into an empty block not accepted together");
          if (read.accepted - at != (total <= 3 ? 1 : delay[CPW][total]))
            fail($sformatf("read behind tiles of degree %0d and %0d accepted %0d cycles after them, not %0d",
                           first_degree, second_degree, read.accepted - at, total <= 3 ? 1 : delay[CPW][total]));
        end
      end
      check_counters();

      // CONFLICTED STREAMS ON EVERY SOURCE
      set_stream_conflicts(60);
      set_stream_gap(0);
      set_stream_reads(40);
      start_stream();
      tick(300);
      check_counter_during(1'b0);
      check_counter_during(1'b1);
      begin
        int first = model.issued_low;
        apb_write(ADDR_CLEAR, 32'h1, 40);
        model.clear_between(first, model.tiles());
      end
      tick(100);
      stop_stream();
      check_counters();

      // CLEAR WITH BIT 0 LOW, UNDER MODE 3
      set_mode(3);
      for (int degree = 1; degree <= 8; degree++) begin
        logic [87:0] rows = rows_degree(degree, 3, degree % 2 == 0);
        void'(send_write(TST, rows, random_tile()));
        void'(send_read(rows_shuffled(rows), below(4), below(2)));
      end
      apb_write(ADDR_CLEAR, 32'hffff_fffe);
      check_counters();
    endtask

    task test_swizzle();
      int stride [4] = '{1, 8, 16, 32};
      logic [87:0] queued [8];
      logic [87:0] written [2];
      logic [87:0] later [2];
      logic [87:0] filled [24];

      // EACH MODE AND EACH STRIDE
      for (int mode = 0; mode < 4; mode++) begin
        set_mode(mode);
        clear_counters();
        for (int s = 0; s < 4; s++) begin
          for (int n = 0; n < 4; n++) begin
            logic [87:0] rows = rows_strided(below(2048), stride[s]);
            if (s == mode && degree_of(rows, mode) != 1) fail("bench stride not conflict-free");
            void'(send_write(n % 2 == 0 ? CPW : TST, rows, random_tile(), below(2)));
            void'(send_read(rows_shuffled(rows), below(4), below(2), below(2)));
          end
        end
        check_counters();
      end

      // MODE WRITE WITH TILES WAITING
      // Unaligned groups of eight rows have no conflict under mode 0 and fall in other
      // banks under mode 1, so a tile run under the wrong mode returns wrong rows.
      set_mode(0);
      clear_counters();
      for (int n = 0; n < 8; n++) begin
        queued[n] = rows_strided(8 * (1 + 2 * n) + 1 + below(7), 1);
        void'(send_write(CPW, queued[n], random_tile()));
      end
      wait_idle();
      set_ready_mode(0, READY_NEVER);
      tick(2);
      for (int n = 0; n < 3; n++) void'(send_read(queued[n], 0, n % 2));
      written[0] = rows_strided(8 * (40 + below(20)) + 1 + below(7), 1);
      written[1] = rows_strided(8 * (70 + below(20)) + 1 + below(7), 1);
      void'(send_write(CPW, written[0], random_tile(), 4));
      void'(send_write(TST, written[1], random_tile(), 5));
      void'(send_read(queued[3], 1, 1'b1, 6));
      wait_sources(300);
      tick(20);
      set_fork_busy(1'b1);
      set_mode_busy(1'b1);
      fork
        begin
          apb_write(ADDR_MODE, 32'h1, 5000);
          set_fork_busy(1'b0);
        end
      join_none
      repeat (15) @(posedge vif.pclk);
      tick();
      later[0] = rows_free(1, 128, 191);
      later[1] = rows_free(1, 192, 255);
      void'(send_write(CPW, later[0], random_tile()));
      void'(send_write(TST, later[1], random_tile()));
      void'(send_read(later[0], 2, 1'b1, 3));
      void'(send_read(later[1], 3, 1'b0, 1));
      begin
        longint previous = fires[REQ] + fires[CPW] + fires[TST];
        for (int n = 0; n < 400; n++) begin
          tick();
          if (sampled_ready != 3'b000) fail($sformatf("ready %b (tst cpw req) while a mode change waits", sampled_ready));
          if (!fork_busy) fail("MODE write completed while tiles were still waiting");
        end
        if (fires[REQ] + fires[CPW] + fires[TST] != previous) fail("tile accepted while a mode change waits");
      end
      model.set_mode(1);
      set_ready_mode(0, READY_ALWAYS);
      while (fork_busy) tick();
      set_mode_busy(1'b0);
      wait_idle();
      expect_mode(1);
      check_counters();

      // The waiting writes ran under mode 0, so mode 0 reads them back
      set_mode(0);
      void'(send_read(written[0], 1, 1'b0));
      void'(send_read(rows_shuffled(written[1]), 2, 1'b1));
      check_counters();

      // MODE WRITE WITH THE BLOCK FULL
      // Every source keeps offering until nothing more is accepted, so tiles wait in
      // every part of the block. Each write has its own pair of words, so a tile
      // accepted late under mode 1 cannot overwrite another tile's rows.
      set_ready_mode(0, READY_NEVER);
      tick(2);
      for (int n = 0; n < 3; n++) void'(send_read(queued[n], 0, n % 2));
      for (int n = 0; n < 24; n++) begin
        filled[n] = rows_strided(8 * (40 + 2 * n) + 1 + below(7), 1);
        void'(send_write(n % 2 == 0 ? CPW : TST, n % 5 == 4 ? rows_degree(2, 0, 1'b0, 100, 127) : filled[n], random_tile()));
        if (n % 3 == 0) void'(send_read(queued[3 + n / 6], 1 + n % 3, n % 2));
      end
      begin
        longint previous = -1;
        int quiet = 0;
        while (quiet < 60) begin
          tick();
          quiet = fires[REQ] + fires[CPW] + fires[TST] == previous ? quiet + 1 : 0;
          previous = fires[REQ] + fires[CPW] + fires[TST];
        end
      end
      set_fork_busy(1'b1);
      set_mode_busy(1'b1);
      fork
        begin
          apb_write(ADDR_MODE, 32'h1, 5000);
          set_fork_busy(1'b0);
        end
      join_none
      repeat (15) @(posedge vif.pclk);
      tick();
      begin
        longint previous = fires[REQ] + fires[CPW] + fires[TST];
        for (int n = 0; n < 300; n++) begin
          tick();
          if (sampled_ready != 3'b000) fail($sformatf("ready %b (tst cpw req) while a mode change waits", sampled_ready));
          if (!fork_busy) fail("MODE write completed while tiles were still waiting");
        end
        if (fires[REQ] + fires[CPW] + fires[TST] != previous) fail("tile accepted while a mode change waits");
      end
      model.set_mode(1);
      set_ready_mode(0, READY_ALWAYS);
      while (fork_busy) tick();
      set_mode_busy(1'b0);
      wait_idle();
      expect_mode(1);
      check_counters();
      set_mode(0);
      for (int n = 0; n < 24; n++) void'(send_read(filled[n], n % 4, n % 2));
      check_counters();
    endtask

    task test_transpose();
      for (int mode = 0; mode < 4; mode += 3) begin
        set_mode(mode);
        for (int quadrant = 0; quadrant < 4; quadrant++) begin
          for (int transpose = 0; transpose < 2; transpose++) begin
            logic [87:0] rows;
            tile_request read;
            for (int n = 0; n < 4; n++) begin
              rows = n == 3 ? rows_degree(2 + below(3), mode, 1'b1) : rows_free(mode);
              void'(send_write(n % 2 == 0 ? CPW : TST, rows, random_tile(), below(2)));
              void'(send_read(rows_shuffled(rows), quadrant, transpose, below(2)));
            end

            // One read into an empty block
            wait_idle();
            tick(8);
            read = send_read(rows, quadrant, transpose);
            wait_returned(read);
            if (!read.read.isolated) fail("bench: read not seen as alone in the block");
          end
        end
        fill_rows();
        for (int n = 0; n < 300; n++) void'(send_read(rows_free(mode), below(4), below(2)));
        check_counters();
      end
    endtask

    task test_order();
      int held_first = 0;
      fill_rows();

      // SAME EDGE ON ALL THREE SOURCES
      for (int n = 0; n < 8; n++) begin
        tile_request read;
        tile_request copy;
        tile_request store;
        logic [87:0] rows = rows_free(0);
        longint at;
        wait_idle();
        at = cycle + 3;
        read = send_read(rows, n % 4, n % 2, 0, at);
        copy = send_write(CPW, n % 2 == 0 ? rows_shuffled(rows) : rows_degree(2, 0), random_tile(), 0, at);
        store = send_write(TST, n % 3 == 0 ? rows : rows_shuffled(rows), random_tile(), 0, at);
        void'(send_read(rows_shuffled(rows), (n + 1) % 4, !n[0], 0, at + 1 + n % 3));
        wait_idle();
        if (read.accepted != at || copy.accepted != at || store.accepted != at)
          fail($sformatf("tiles offered together at %0d accepted at %0d, %0d, %0d", at, read.accepted, copy.accepted, store.accepted));
      end

      // READ AFTER WRITE AND WRITE AFTER READ, ACROSS SOURCES
      for (int n = 0; n < 12; n++) begin
        logic [87:0] rows = rows_free(0);
        longint at;
        wait_idle();
        at = cycle + 3;
        if (n < 8) begin
          void'(send_write(n % 2 == 0 ? CPW : TST, rows, random_tile(), 0, at));
          void'(send_read(rows_shuffled(rows), below(4), below(2), 0, at + 1 + n / 2));
        end else begin
          void'(send_read(rows, below(4), below(2), 0, at));
          void'(send_write(n % 2 == 0 ? CPW : TST, rows_shuffled(rows), random_tile(), 0, at + n - 7));
          void'(send_read(rows, below(4), below(2), 0, at + n - 6));
        end
      end

      // A WRITE HELD IN THE BLOCK, THEN A READ OF ITS ROWS ON ANOTHER PORT
      for (int n = 0; n < 8; n++) begin
        tile_request write;
        tile_request read;
        logic [87:0] rows = rows_free(0, 0, 63);
        wait_idle();
        set_ready_mode(0, READY_NEVER);
        for (int k = 0; k < 3; k++) void'(send_read(rows_free(0, 128, 255), 0, below(2)));
        for (int k = 0; k < n; k++) void'(send_write(n % 2 == 0 ? CPW : TST, rows_free(0, 128, 255), random_tile()));
        tick(40);
        write = send_write(n % 2 == 0 ? TST : CPW, rows, random_tile());
        tick(12);
        read = send_read(rows_shuffled(rows), 1 + n % 3, below(2));
        tick(60);
        set_ready_mode(0, READY_ALWAYS);
        wait_idle();
        if (write.accepted < read.accepted && read.accepted > write.accepted + 20) held_first++;
      end
      if (held_first == 0) fail("bench: no write was accepted during the stop ahead of its read");

      // HAZARDS IN A SMALL SET OF ROWS
      set_stream_low(0);
      set_stream_high(3);
      set_stream_gap(1);
      set_stream_conflicts(15);
      start_stream();
      tick(600);
      for (int q = 0; q < 4; q++) set_ready_mode(q, READY_RANDOM);
      tick(400);
      stop_stream();
      check_counters();
    endtask

    task drain_with_policy();
      wait_sources();
      while (model.owed_total() > 0) tick();
    endtask

    task test_backpressure();
      fill_rows();

      // READY TOGGLING EVERY CYCLE
      for (int pattern = 0; pattern < 3; pattern++) begin
        for (int q = 0; q < 4; q++) begin
          set_ready_mode(q, READY_TOGGLE);
          set_ready_phase(q, pattern == 0 ? 0 : pattern == 1 ? q % 2 : q / 2);
        end
        for (int n = 0; n < 240; n++) begin
          void'(send_read(rows_free(0), pattern == 2 ? n % 2 : below(4), below(2)));
          if (n % 4 == 3) void'(send_write(n % 8 == 3 ? CPW : TST, rows_free(0), random_tile()));
        end
        drain_with_policy();
      end

      // RANDOM BURSTS
      for (int q = 0; q < 4; q++) set_ready_mode(q, READY_BURST);
      for (int n = 0; n < 500; n++) begin
        void'(send_read(rows_free(0), below(4), below(2), below(2)));
        if (n % 3 == 0) void'(send_write(n % 2 == 0 ? CPW : TST, rows_free(0), random_tile(), below(3)));
      end
      drain_with_policy();

      // RANDOM READY
      for (int q = 0; q < 4; q++) begin
        set_ready_mode(q, READY_RANDOM);
        set_ready_percent(q, 30 + 20 * q);
      end
      for (int n = 0; n < 500; n++) begin
        void'(send_read(below(5) == 0 ? rows_degree(2, 0) : rows_free(0), below(4), below(2)));
        if (n % 3 == 0) void'(send_write(n % 2 == 0 ? CPW : TST, rows_free(0), random_tile()));
      end
      drain_with_policy();
      check_counters();
    endtask

    task test_port_hold();
      fill_rows();

      // ONE PORT HELD LOW FOR LONG
      for (int port = 0; port < 4; port += 3) begin
        longint previous;
        set_ready(READY_ALWAYS);
        set_ready_mode(port, READY_NEVER);
        set_stream_reads(50);
        set_stream_gap(1);
        start_stream();
        tick(450);
        previous = fires[REQ] + fires[CPW] + fires[TST];
        tick(200);
        if (fires[REQ] + fires[CPW] + fires[TST] != previous) fail($sformatf("sources still accepted 450 cycles after q%0d stopped", port));
        if (model.owed_count(port) < 3) fail("bench: held port has fewer than three tiles owed");
        stop_stream();
        set_ready_mode(port, READY_ALWAYS);
        wait_idle();
      end

      // TWO TILES WAITING ON A HELD PORT DO NOT STOP THE OTHERS
      set_ready_mode(1, READY_NEVER);
      void'(send_read(rows_free(0), 1, 1'b0));
      void'(send_read(rows_free(0), 1, 1'b1));
      for (int n = 0; n < 120; n++) begin
        int quadrant = n % 3 == 0 ? 0 : n % 3 == 1 ? 2 : 3;
        void'(send_read(rows_free(0), quadrant, below(2)));
        if (n % 2 == 0) void'(send_write(n % 4 == 0 ? CPW : TST, rows_free(0), random_tile()));
      end
      wait_sources();
      tick(30);
      if (model.owed_total() != 2) fail($sformatf("%0d tiles owed with only two waiting on q1", model.owed_total()));
      tick(200);
      set_ready_mode(1, READY_ALWAYS);
      check_counters();
    endtask

    task test_apb();
      logic [31:0] value;
      logic [11:0] unmapped [12] = '{12'h010, 12'h014, 12'h01c, 12'h040, 12'h100, 12'h400,
                                     12'h800, 12'hffc, 12'h001, 12'h002, 12'h006, 12'h00d};

      // RESET VALUES
      expect_mode(0);
      apb_read(ADDR_CLEAR, value);
      check_counters();

      // MODE
      for (int mode = 1; mode < 4; mode++) set_mode(mode);
      wait_idle();
      apb_write(ADDR_MODE, 32'hffff_fff6, 2000);
      model.set_mode(2);
      expect_mode(2);
      apb_write(ADDR_MODE, 32'h0000_0001, 2000);
      model.set_mode(1);
      expect_mode(1);

      // UNMAPPED ADDRESSES
      foreach (unmapped[n]) begin
        apb_read(unmapped[n], value);
        apb_write(unmapped[n], random32());
      end
      expect_mode(1);

      // READ-ONLY COUNTERS AND CLEAR
      for (int degree = 2; degree <= 8; degree++) begin
        logic [87:0] rows = rows_degree(degree, 1);
        void'(send_write(CPW, rows, random_tile()));
        void'(send_read(rows, degree % 4, degree % 2));
      end
      check_counters();
      apb_write(ADDR_CONFLICT_TILES, 32'h0);
      apb_write(ADDR_EXTRA_CYCLES, 32'h0);
      apb_write(ADDR_CONFLICT_TILES, random32());
      check_counters();
      apb_write(ADDR_CLEAR, 32'hffff_fffe);
      check_counters();
      clear_counters();
      check_counters();

      // BACK-TO-BACK ACCESSES
      begin
        logic [11:0] addr [4] = '{ADDR_MODE, 12'h020, ADDR_CLEAR, ADDR_EXTRA_CYCLES};
        logic [31:0] expected [4] = '{32'h1, 32'h0, 32'h0, 32'h0};
        @(posedge vif.pclk);
        #0.5;
        foreach (addr[n]) begin
          int waits = 0;
          drive_apb(1'b1, 1'b0, 1'b0, addr[n]);
          @(posedge vif.pclk);
          #0.5;
          drive_apb(1'b1, 1'b1, 1'b0, addr[n]);
          do begin
            @(posedge vif.pclk);
            #0.5;
            waits++;
          end while (sampled_pready !== 1'b1 && waits < 20);
          if (sampled_prdata !== expected[n] || sampled_pslverr !== model.slave_error(addr[n], 1'b0))
            fail($sformatf("back-to-back read of %h gave %h, pslverr %b", addr[n], sampled_prdata, sampled_pslverr));
        end
        drive_apb(1'b0, 1'b0);
      end

      // COUNTER READS DURING TRAFFIC
      set_stream_conflicts(40);
      start_stream();
      for (int n = 0; n < 6; n++) begin
        tick(50);
        check_counter_during(n % 2);
      end
      stop_stream();
      check_counters();

      // ACCESSES WHILE THE CORE IS IN RESET
      set_mode(3);
      tick();
      set_core_reset(1'b0);
      tick(4);
      apb_read(12'h024, value);
      set_fork_cycle(0);
      fork
        begin
          apb_read(ADDR_MODE, fork_value, 300);
          set_fork_cycle(cycle);
          if (fork_value !== 32'h0) fail($sformatf("MODE read across a core reset gave %h", fork_value));
        end
      join_none
      tick(150);
      set_core_reset(1'b1);
      tick(1);
      while (fork_cycle == 0) tick();
      if (fork_cycle <= reset_exit) fail("register read completed while the core was in reset");
      check_counters();

      // MODE WRITE MADE DURING CORE RESET
      tick();
      set_core_reset(1'b0);
      tick(4);
      set_mode_in_reset(1'b1);
      set_fork_cycle(0);
      fork
        begin
          apb_write(ADDR_MODE, 32'h2, 300);
          set_fork_cycle(cycle);
        end
      join_none
      tick(120);
      set_core_reset(1'b1);
      while (fork_cycle == 0) tick();
      model.set_mode(2);
      tick(4);
      set_mode_in_reset(1'b0);
      expect_mode(2);
      for (int n = 0; n < 16; n++) begin
        logic [87:0] rows = rows_free(2);
        void'(send_write(n % 2 == 0 ? CPW : TST, rows, random_tile()));
        void'(send_read(rows_shuffled(rows), below(4), below(2)));
      end
      check_counters();
    endtask

    task core_reset_window(int cycles, bit withdraw);
      if (withdraw) set_flush(1'b1);
      set_core_reset(1'b0);
      tick(cycles);
      set_ready(READY_ALWAYS);
    endtask

    task test_core_reset();
      logic [31:0] value;
      int length [4] = '{1, 2, 5, 40};
      fill_rows();

      // RESET IN MID-TRAFFIC, THEN A TILE ON EVERY SOURCE IN THE FIRST CYCLE
      for (int round = 0; round < 4; round++) begin
        tile_request first [3];
        longint at;
        set_ready_mode(1, round == 1 ? READY_NEVER : READY_BURST);
        set_ready_mode(2, READY_RANDOM);
        set_stream_gap(1);
        set_stream_conflicts(30);
        start_stream();
        tick(150 + below(150));
        stop_stream();
        core_reset_window(length[round], 1'b1);
        if (round == 3) begin
          apb_read(12'h030, value);
          set_fork_busy(1'b1);
          fork
            begin
              apb_read(ADDR_MODE, fork_value, 300);
              if (fork_value !== 32'h0) fail($sformatf("MODE read across a core reset gave %h", fork_value));
              set_fork_busy(1'b0);
            end
          join_none
          tick(10);
        end
        set_core_reset(1'b1);
        at = cycle + 2;
        first[REQ] = send_read(rows_free(0), round, round % 2, 0, at);
        first[CPW] = send_write(CPW, rows_free(0), random_tile(), 0, at);
        first[TST] = send_write(TST, rows_free(0), random_tile(), 0, at);
        wait_idle();
        foreach (first[s])
          if (first[s].accepted != at) fail($sformatf("source %0d offered in the first cycle after reset, accepted at %0d, not %0d", s, first[s].accepted, at));
        while (fork_busy) tick();
        expect_mode(0);
        check_counters();
      end

      // RESET WITH TILES STILL OFFERED
      for (int round = 0; round < 3; round++) begin
        tile_request waiting;
        start_stream();
        tick(100 + below(100));
        stop_stream();
        set_core_reset(1'b0);
        tick(3 + round);
        set_ready(READY_ALWAYS);
        waiting = req_valid ? offered[REQ] : null;
        set_core_reset(1'b1);
        wait_idle();
        if (waiting != null && waiting.accepted != reset_exit + 1 && !waiting.discarded)
          fail($sformatf("read held through reset accepted at %0d, reset ended at %0d", waiting.accepted, reset_exit));
        check_counters();
      end

      // TILES TRANSFERRED AT THE EDGE WHERE rst_n IS FIRST SEEN LOW
      // These are discarded, so their rows keep the old data and the read never returns
      for (int round = 0; round < 2; round++) begin
        tile_request edge_tile [3];
        longint at;
        wait_idle();
        at = cycle + 2;
        edge_tile[REQ] = send_read(rows_free(0), round * 2, round, 0, at);
        edge_tile[CPW] = send_write(CPW, rows_free(0), random_tile(), 0, at);
        edge_tile[TST] = send_write(TST, rows_free(0), random_tile(), 0, at);
        tick();
        set_core_reset(1'b0);
        tick(2 + 3 * round);
        set_core_reset(1'b1);
        wait_idle();
        foreach (edge_tile[s])
          if (!edge_tile[s].discarded) fail($sformatf("bench: source %0d did not transfer at the reset edge", s));
        void'(send_read(edge_tile[CPW].rows, 1, 1'b0));
        void'(send_read(rows_shuffled(edge_tile[TST].rows), 2, 1'b1));
        check_counters();
      end

      // CORE RESET WITH AN ABANDONED MODE WRITE STILL WAITING
      // The core reset ends the mode change, so MODE reads 0 afterwards
      set_mode(1);
      set_ready_mode(0, READY_NEVER);
      for (int n = 0; n < 3; n++) void'(send_read(rows_free(1), 0, n % 2));
      void'(send_write(TST, rows_free(1), random_tile()));
      wait_sources(300);
      tick(20);
      set_fork_busy(1'b1);
      fork
        begin
          logic [31:0] ignored;
          bit error;
          int waits;
          bit abandoned;
          set_mode_busy(1'b1);
          set_apb_limit(3000);
          apb_access(ADDR_MODE, 1'b1, 32'h2, ignored, error, waits, abandoned);
          set_apb_limit(APB_WAITS);
          set_fork_busy(1'b0);
        end
      join_none
      repeat (15) @(posedge vif.pclk);
      apb_reset_pulse(2);
      while (fork_busy) #1.0;
      tick(20);
      core_reset_window(5, 1'b1);
      set_core_reset(1'b1);
      set_mode_busy(1'b0);
      tick(100);
      expect_mode(0);
      for (int n = 0; n < 16; n++) begin
        logic [87:0] rows = rows_free(0);
        void'(send_write(n % 2 == 0 ? CPW : TST, rows, random_tile()));
        void'(send_read(rows_shuffled(rows), n % 4, n % 2));
      end
      check_counters();
      expect_mode(0);

      // RESET WHILE A PORT STOPS THE BLOCK, UNDER ANOTHER MODE
      set_mode(2);
      set_ready_mode(0, READY_NEVER);
      start_stream();
      tick(300);
      stop_stream();
      core_reset_window(6, 1'b1);
      set_core_reset(1'b1);
      tick(50);
      expect_mode(0);
      for (int n = 0; n < 40; n++) void'(send_read(rows_free(0, 0, 127), below(4), below(2)));
      check_counters();
    endtask

    // With hold set, the master keeps an unmapped access going through the reset
    // and ends it one cycle before the reset is released
    task apb_reset_pulse(int cycles, bit hold = 1'b0);
      @(posedge vif.pclk);
      #0.5;
      set_apb_reset(1'b0);
      set_apb_abort(1'b1);
      if (hold) drive_apb(1'b1, 1'b1, 1'b0, 12'h010);
      else drive_apb(1'b0, 1'b0);
      repeat (cycles - 1) @(posedge vif.pclk);
      #0.5;
      drive_apb(1'b0, 1'b0);
      @(posedge vif.pclk);
      #0.5;
      set_apb_reset(1'b1);
      set_apb_abort(1'b0);
    endtask

    task test_apb_reset();
      logic [31:0] value;
      longint previous;
      fill_rows();
      set_stream_gap(1);
      set_stream_conflicts(25);
      start_stream();
      tick(100);

      // PULSE WITH NO ACCESS
      previous = fires[REQ] + fires[CPW] + fires[TST] + read_returns;
      apb_reset_pulse(3);
      if (fires[REQ] + fires[CPW] + fires[TST] + read_returns == previous) fail("tile traffic stopped during the APB reset");
      apb_read(ADDR_MODE, value, 40);
      if (value !== 32'h0) fail($sformatf("MODE reads %h after the APB reset", value));

      // ABANDONED ACCESSES, THEN ONE IN THE FIRST CYCLE AFTER
      for (int round = 0; round < 3; round++) begin
        int first = model.issued_low;
        set_fork_busy(1'b1);
        fork
          begin
            logic [31:0] ignored;
            bit error;
            int waits;
            bit abandoned;
            apb_access(round == 1 ? ADDR_CLEAR : ADDR_CONFLICT_TILES, round == 1, 32'h1, ignored, error, waits, abandoned);
            set_fork_busy(1'b0);
          end
        join_none
        repeat (2 + round) @(posedge vif.pclk);
        apb_reset_pulse(2 + round);
        while (fork_busy) #1.0;
        if (round == 1) begin
          apb_read(ADDR_EXTRA_CYCLES, value, 40);
          model.clear_maybe(model.tiles());
          begin
            string message = model.check_counter_during(1'b1, longint'(value), first);
            if (message != "") fail(message);
          end
        end else begin
          apb_read(ADDR_MODE, value, 40);
          if (value !== 32'h0) fail($sformatf("MODE reads %h after an abandoned access", value));
        end
      end
      stop_stream();
      check_counters();

      // ABANDONED MODE WRITE, TRAFFIC PAUSED
      set_fork_busy(1'b1);
      fork
        begin
          logic [31:0] ignored;
          bit error;
          int waits;
          bit abandoned;
          set_mode_busy(1'b1);
          apb_access(ADDR_MODE, 1'b1, 32'h3, ignored, error, waits, abandoned);
          set_fork_busy(1'b0);
        end
      join_none
      repeat (3) @(posedge vif.pclk);
      apb_reset_pulse(2);
      while (fork_busy) #1.0;
      apb_read(ADDR_MODE, value, 40);
      set_mode_busy(1'b0);
      if (value !== 32'h0 && value !== 32'h3) fail($sformatf("MODE reads %h after an abandoned write of 3", value));
      model.set_mode(int'(value));

      // ABANDONED MODE WRITE WHILE A PORT STOPS THE BLOCK
      // The core cannot apply the mode until the stop ends, so the abandoned
      // handshake outlasts the reset and the next access has to wait for it.
      set_mode(1);
      fill_rows();
      set_ready_mode(0, READY_NEVER);
      for (int n = 0; n < 3; n++) void'(send_read(rows_free(1), 0, n % 2));
      void'(send_write(CPW, rows_free(1), random_tile()));
      void'(send_read(rows_free(1), 1, 1'b1, 2));
      wait_sources(300);
      tick(20);
      set_fork_busy(1'b1);
      fork
        begin
          logic [31:0] ignored;
          bit error;
          int waits;
          bit abandoned;
          set_mode_busy(1'b1);
          set_apb_limit(3000);
          apb_access(ADDR_MODE, 1'b1, 32'h2, ignored, error, waits, abandoned);
          set_apb_limit(APB_WAITS);
          set_fork_busy(1'b0);
        end
      join_none
      repeat (15) @(posedge vif.pclk);
      apb_reset_pulse(2);
      while (fork_busy) #1.0;

      // An idle master may leave any address and data on the bus, here a MODE
      // write of a third value, and the block must ignore them
      drive_apb(1'b0, 1'b0);
      set_idle_bus(1'b1, ADDR_MODE, 32'h3);
      repeat (6) @(posedge vif.pclk);
      set_fork_cycle(0);
      fork
        begin
          apb_read(ADDR_MODE, fork_value, 3000);
          set_fork_cycle(cycle);
        end
      join_none
      repeat (30) @(posedge vif.pclk);
      set_ready_mode(0, READY_ALWAYS);
      while (fork_cycle == 0) tick();
      set_mode_busy(1'b0);
      if (fork_value !== 32'h1 && fork_value !== 32'h2)
        fail($sformatf("MODE reads %h after an abandoned write of 2 over 1", fork_value));
      model.set_mode(int'(fork_value));
      check_counters();

      // AN ACCESS HELD THROUGH THE RESET
      apb_reset_pulse(3, 1'b1);
      set_mode(0);

      // PULSES DURING TRAFFIC, COUNTERS KEPT
      start_stream();
      for (int n = 0; n < 3; n++) begin
        tick(80);
        apb_reset_pulse(1 + n);
        check_counter_during(n % 2);
      end
      stop_stream();
      check_counters();
    endtask

    task test_read_starve();
      int degree [6] = '{8, 8, 8, 5, 6, 7};
      int offset [6] = '{0, 2, 6, 1, 3, 9};
      fill_rows();
      for (int round = 0; round < 6; round++) begin
        tile_request read;
        tile_request last;
        longint at;
        wait_idle();
        at = cycle + 3;
        void'(send_write(CPW, rows_degree(degree[round], 0), random_tile(), 0, at));
        for (int n = 0; n < 100; n++) begin
          void'(send_write(CPW, rows_free(0), random_tile()));
          last = send_write(TST, rows_free(0), random_tile(), 0, n == 0 ? at : 0);
        end
        read = send_read(rows_free(0), round % 4, round % 2, 0, at + 1 + offset[round]);
        wait_returned(read, 3000);
        if (read.accepted - (at + 1 + offset[round]) > 64)
          fail($sformatf("read waited %0d cycles behind streaming writes", read.accepted - (at + 1 + offset[round])));
        wait_idle();
        if (last.accepted <= read.accepted) fail("bench: writes stopped streaming previous the read went in");
      end

      // READS BACK TO BACK BEHIND CONFLICTED READS AND STREAMING WRITES
      for (int n = 0; n < 60; n++) begin
        void'(send_write(CPW, n % 5 == 0 ? rows_degree(8, 0) : rows_free(0), random_tile()));
        void'(send_write(TST, rows_free(0), random_tile()));
        void'(send_read(n % 4 == 0 ? rows_degree(4, 0) : rows_free(0), below(4), below(2)));
      end
      check_counters();

      // READS BEHIND CROWDED TILES IN THE PORT REGISTERS
      // Every set of two to five lanes on one bank, for each source, so that the
      // crowding of every lane combination decides the read's edge. A single
      // degree-1 tile beside a tile of degree 2 or 3 brings the owed cycles to
      // exactly 3 or 4.
      wait_idle();
      for (int source = 0; source < 3; source++) begin
        int partner = source == CPW ? TST : CPW;
        for (int mask = 0; mask < 256; mask++) begin
          int lanes = $countones(mask);
          if (lanes < 2 || lanes > 5) continue;
          read_behind(source, rows_on_lanes(mask, 0));
          if (lanes <= 3) read_behind(source, rows_on_lanes(mask, 0), partner, rows_free(0));
        end
      end
      wait_idle();
      check_counters();
    endtask

    // Edge, counted from the acceptance of tiles of summed degree into an empty
    // block, at which a read offered from the next edge goes in. The tiles issue
    // back to back at edges 2, 3 and so on, and an issue cycle counts as issued
    // once its edge has passed, so the owed cycles before edge j are the summed
    // degree less j - 2.
    function int throttle_delay(int total);
      for (int edge_count = 1; edge_count < 16; edge_count++) begin
        int owed = total - (edge_count > 2 ? edge_count - 2 : 0);
        if (owed <= 3) return edge_count;
      end
      return -1;
    endfunction

    function tile_request offer_tile(int source, logic [87:0] rows, longint at);
      if (source == REQ) return send_read(rows, below(4), below(2), 0, at);
      return send_write(source, rows, random_tile(), 0, at);
    endfunction

    // One or two tiles go into an empty block at one edge and a conflict-free read
    // follows from the next edge
    task read_behind(int first_source, logic [87:0] first_rows, int second_source = -1,
                     logic [87:0] second_rows = '0);
      tile_request first;
      tile_request second;
      tile_request read;
      longint at;
      int total;
      int expected;
      string tiles;
      at = cycle + 2;
      first = offer_tile(first_source, first_rows, at);
      total = degree_of(first_rows, 0);
      tiles = $sformatf("degree %0d from source %0d", total, first_source);
      if (second_source >= 0) begin
        second = offer_tile(second_source, second_rows, at);
        total += degree_of(second_rows, 0);
        tiles = $sformatf("%s and degree %0d from source %0d", tiles, degree_of(second_rows, 0), second_source);
      end
      read = send_read(rows_free(0), below(4), below(2), 0, at + 1);
      wait_returned(read, 200);
      expected = throttle_delay(total);
      if (first.accepted != at || (second != null && second.accepted != at))
        fail($sformatf("tiles of %s offered at %0d into an empty block not accepted at once", tiles, at));
      if (read.accepted - at != expected)
        fail($sformatf("read behind tiles of %s (rows %h) accepted %0d edges after them, not %0d", tiles, first_rows,
                       read.accepted - at, expected));
      if (read.read.returned - read.accepted > 8)
        fail($sformatf("read behind tiles of %s returned after %0d cycles", tiles, read.read.returned - read.accepted));
    endtask

    task test_random();
      int mode = below(4);
      set_mode(mode);
      fill_rows();
      for (int phase = 0; phase < 8; phase++) begin
        for (int q = 0; q < 4; q++) begin
          int pick = below(6);
          set_ready_mode(q, pick < 2 ? READY_ALWAYS : pick == 2 ? READY_TOGGLE : pick == 3 ? READY_BURST : READY_RANDOM);
          set_ready_percent(q, 20 + below(76));
          set_ready_phase(q, below(2));
        end
        set_stream_reads(20 + below(60));
        set_stream_conflicts(below(40));
        set_stream_gap(below(4));
        set_stream_low(below(3) == 0 ? below(250) : 0);
        set_stream_high(stream_word_low == 0 ? 255 : stream_word_low + 5);
        start_stream();
        tick(300 + below(300));
        check_counter_during(phase % 2);
        tick(100);
        stop_stream();
        if (phase % 3 == 2) check_counters();
        if (phase == 4) clear_counters();
        if (phase == 5) begin
          mode = (mode + 1 + below(3)) % 4;
          set_mode(mode);
          fill_rows();
        end
      end
      check_counters();
    endtask

    // Runs the test named by +test
    task run();
      void'($value$plusargs("test=%s", test_name));
      set_trace($test$plusargs("trace"));
      seed_random();
      fork watchdog(); join_none

      // Both resets from the start. The core leaves reset only after the APB
      // side has been reset, as the power-up rule of the interface asks.
      set_core_reset(1'b0);
      set_apb_reset(1'b0);
      repeat (2) @(posedge vif.pclk);
      tick(8);
      set_core_reset(1'b1);
      @(posedge vif.pclk);
      #0.5;
      set_apb_reset(1'b1);
      tick(8);

      case (test_name)
        "workload": test_workload();
        "conflicts": test_conflicts();
        "swizzle": test_swizzle();
        "transpose": test_transpose();
        "order": test_order();
        "backpressure": test_backpressure();
        "port_hold": test_port_hold();
        "apb": test_apb();
        "core_reset": test_core_reset();
        "apb_reset": test_apb_reset();
        "read_starve": test_read_starve();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_idle();
      if (sources_busy() || model.owed_total() > 0) fail("tiles left over at the end of the run");
      finish_run();
    endtask

    // The test name picks the random sequence, and +seed another one
    function void seed_random();
      longint unsigned seed = 0;
      longint unsigned given = 0;
      for (int n = 0; n < test_name.len(); n++) seed = seed * 31 + longint'(test_name[n]);
      if ($value$plusargs("seed=%d", given)) seed ^= given * 64'h2545_f491_4f6c_dd1d;
      rng ^= seed;
      if (rng == 0) rng = 1;
    endfunction

  endclass

endpackage

module smem_tb;

  import smem_bench_pkg::*;

  // CLOCKS
  real period_ns = 0.937;
  real high_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #3.3;
    forever #5.0 pclk = !pclk;
  end

  // BLOCK
  smem_bench_if bus ();
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic req_valid = 1'b0;
  logic [87:0] req_row = '0;
  logic [1:0] req_quadrant = '0;
  logic req_transpose = 1'b0;
  logic cpw_valid = 1'b0;
  logic [87:0] cpw_row = '0;
  logic [1023:0] cpw_data = '0;
  logic tst_valid = 1'b0;
  logic [87:0] tst_row = '0;
  logic [1023:0] tst_data = '0;
  logic [3:0] q_ready = 4'b0000;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  assign bus.clk = clk;
  assign bus.pclk = pclk;

  smem dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .req_valid     (req_valid),
    .req_ready     (bus.req_ready),
    .req_row       (req_row),
    .req_quadrant  (req_quadrant),
    .req_transpose (req_transpose),
    .cpw_valid     (cpw_valid),
    .cpw_ready     (bus.cpw_ready),
    .cpw_row       (cpw_row),
    .cpw_data      (cpw_data),
    .tst_valid     (tst_valid),
    .tst_ready     (bus.tst_ready),
    .tst_row       (tst_row),
    .tst_data      (tst_data),
    .q0_valid      (bus.q_valid[0]),
    .q0_ready      (q_ready[0]),
    .q0_data       (bus.q_data[0]),
    .q1_valid      (bus.q_valid[1]),
    .q1_ready      (q_ready[1]),
    .q1_data       (bus.q_data[1]),
    .q2_valid      (bus.q_valid[2]),
    .q2_ready      (q_ready[2]),
    .q2_data       (bus.q_data[2]),
    .q3_valid      (bus.q_valid[3]),
    .q3_ready      (q_ready[3]),
    .q3_data       (bus.q_data[3]),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (bus.apb_prdata),
    .apb_pready    (bus.apb_pready),
    .apb_pslverr   (bus.apb_pslverr),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH
  smem_bench bench;

  initial begin
    string text;
    if ($value$plusargs("period_ns=%s", text)) period_ns = text.atoreal();
    high_ns = $rtoi(period_ns * 500.0) / 1000.0;
    $timeformat(-9, 3, " ns", 0);
    bench = new(bus);
    bench.period_ns = period_ns;
    bench.skew_ns = period_ns * 0.2;
    fork
      forever begin
        #(period_ns - high_ns) clk = 1'b1;
        #(high_ns) clk = 1'b0;
      end
      bench.run();
    join
  end

  always @(posedge clk) bench.core_edge();

  always @(posedge pclk) bench.apb_edge();

  // Core inputs change a fifth of a period after the edge and APB inputs a
  // nanosecond after theirs, clear of every sampling point. The bench's own
  // steps run a tenth of a period, or half a nanosecond, after the edge.
  initial begin
    forever begin
      @(posedge clk);
      #(period_ns * 0.2);
      bench.drive();
      rst_n = bench.rst_n;
      req_valid = bench.req_valid;
      req_row = bench.req_row;
      req_quadrant = bench.req_quadrant;
      req_transpose = bench.req_transpose;
      cpw_valid = bench.cpw_valid;
      cpw_row = bench.cpw_row;
      cpw_data = bench.cpw_data;
      tst_valid = bench.tst_valid;
      tst_row = bench.tst_row;
      tst_data = bench.tst_data;
      q_ready = bench.q_ready;
      scan_in = bench.scan_in;
    end
  end

  initial begin
    forever begin
      @(posedge pclk);
      #1.0;
      presetn = bench.presetn;
      apb_psel = bench.apb_psel;
      apb_penable = bench.apb_penable;
      apb_pwrite = bench.apb_pwrite;
      apb_paddr = bench.apb_paddr;
      apb_pwdata = bench.apb_pwdata;
    end
  end

endmodule
