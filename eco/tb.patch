diff --git a/tb/smem_ref.sv b/tb/smem_ref.sv
--- a/tb/smem_ref.sv
+++ b/tb/smem_ref.sv
@@ -11,6 +11,28 @@ package smem_ref_pkg;
   localparam logic [11:0] ADDR_CLEAR = 12'h004;
   localparam logic [11:0] ADDR_CONFLICT_TILES = 12'h008;
   localparam logic [11:0] ADDR_EXTRA_CYCLES = 12'h00C;
+  localparam logic [11:0] ADDR_READ_TILES = 12'h010;
+  localparam logic [11:0] ADDR_WRITE_TILES = 12'h014;
+
+  // COUNTERS, IN ADDRESS ORDER
+  localparam int CONFLICT_COUNT = 0;
+  localparam int EXTRA_COUNT = 1;
+  localparam int READ_COUNT = 2;
+  localparam int WRITE_COUNT = 3;
+  localparam int COUNTERS = 4;
+
+  function automatic logic [11:0] counter_addr(int counter);
+    return ADDR_CONFLICT_TILES + 12'(4 * counter);
+  endfunction
+
+  function automatic string counter_name(int counter);
+    case (counter)
+      CONFLICT_COUNT: return "CONFLICT_TILES";
+      EXTRA_COUNT: return "EXTRA_CYCLES";
+      READ_COUNT: return "READ_TILES";
+      default: return "WRITE_TILES";
+    endcase
+  endfunction
 
   typedef logic [10:0] row_t;
   typedef logic [127:0] line_t;
@@ -128,6 +150,8 @@ package smem_ref_pkg;
     int issued_low;                          // tiles known to have started issue
     longint conflict_sum[$];                 // prefix sums over tiles since the core reset
     longint extra_sum[$];
+    longint read_sum[$];
+    longint write_sum[$];
     int base_low;                            // last clear fell between these tile counts
     int base_high;
 
@@ -147,6 +171,8 @@ package smem_ref_pkg;
       issued_low = 0;
       conflict_sum = {0};
       extra_sum = {0};
+      read_sum = {0};
+      write_sum = {0};
       base_low = 0;
       base_high = 0;
       foreach (owed[q]) begin
@@ -159,9 +185,21 @@ package smem_ref_pkg;
       mode = value & 3;
     endfunction
 
-    local function void count_tile(int degree);
+    local function void count_tile(int degree, bit write);
       conflict_sum.push_back(conflict_sum[$] + (degree > 1 ? 1 : 0));
       extra_sum.push_back(extra_sum[$] + degree - 1);
+      read_sum.push_back(read_sum[$] + (write ? 0 : 1));
+      write_sum.push_back(write_sum[$] + (write ? 1 : 0));
+    endfunction
+
+    // What one counter gains from the tiles between two acceptance counts
+    function longint counted(int counter, int first, int last);
+      case (counter)
+        CONFLICT_COUNT: return conflict_sum[last] - conflict_sum[first];
+        EXTRA_COUNT: return extra_sum[last] - extra_sum[first];
+        READ_COUNT: return read_sum[last] - read_sum[first];
+        default: return write_sum[last] - write_sum[first];
+      endcase
     endfunction
 
     function int tiles();
@@ -222,7 +260,7 @@ package smem_ref_pkg;
         choices.items = here.items;
         tile.choices[lane] = choices;
       end
-      count_tile(tile.degree);
+      count_tile(tile.degree, 1'b0);
       list.items.push_back(tile);
       return tile;
     endfunction
@@ -239,7 +277,7 @@ package smem_ref_pkg;
         here.items = {tile.value[lane]};
         version[loc] = version[loc] + 1;
       end
-      count_tile(degree_of(rows, mode));
+      count_tile(degree_of(rows, mode), 1'b1);
       in_flight.push_back(tile);
     endfunction
 
@@ -326,13 +364,19 @@ package smem_ref_pkg;
     endfunction
 
     // REGISTERS
+    function bit is_counter(logic [11:0] addr);
+      for (int counter = 0; counter < COUNTERS; counter++)
+        if (addr == counter_addr(counter)) return 1;
+      return 0;
+    endfunction
+
     function bit mapped(logic [11:0] addr);
-      return addr == ADDR_MODE || addr == ADDR_CLEAR || addr == ADDR_CONFLICT_TILES || addr == ADDR_EXTRA_CYCLES;
+      return addr == ADDR_MODE || addr == ADDR_CLEAR || is_counter(addr);
     endfunction
 
     function bit slave_error(logic [11:0] addr, bit write);
       if (!mapped(addr)) return 1;
-      return write && (addr == ADDR_CONFLICT_TILES || addr == ADDR_EXTRA_CYCLES);
+      return write && is_counter(addr);
     endfunction
 
     // A clear made over an access between two acceptance counts
@@ -346,19 +390,27 @@ package smem_ref_pkg;
       base_high = last;
     endfunction
 
-    // Both counters read with the block drained must match one clear point
-    function string check_counters(longint conflicts, longint extras);
+    // The four counters read with the block drained must match one clear point
+    function string check_counters(longint value [COUNTERS]);
       int n = next_index;
       int low = -1;
       int high = -1;
-      for (int j = base_low; j <= base_high && j <= n; j++)
-        if (conflict_sum[n] - conflict_sum[j] == conflicts && extra_sum[n] - extra_sum[j] == extras) begin
+      for (int j = base_low; j <= base_high && j <= n; j++) begin
+        bit match = 1;
+        for (int counter = 0; counter < COUNTERS; counter++)
+          if (counted(counter, j, n) != value[counter]) match = 0;
+        if (match) begin
           if (low < 0) low = j;
           high = j;
         end
-      if (low < 0)
-        return $sformatf("counters read %0d and %0d, expected %0d and %0d", conflicts, extras,
-                         conflict_sum[n] - conflict_sum[base_high], extra_sum[n] - extra_sum[base_high]);
+      end
+      if (low < 0) begin
+        string message = "counters read";
+        for (int counter = 0; counter < COUNTERS; counter++)
+          message = $sformatf("%s %s %0d (expected %0d)", message, counter_name(counter), value[counter],
+                              counted(counter, base_high, n));
+        return message;
+      end
       base_low = low;
       base_high = high;
       return "";
@@ -366,20 +418,19 @@ package smem_ref_pkg;
 
     // A counter read with traffic in flight lies between its values at two edges.
     // started is a count of tiles known to have started issue when the access began.
-    function string check_counter_during(bit extra, longint value, int started);
+    function string check_counter_during(int counter, longint value, int started);
       int n = next_index;
       longint upper;
       longint lower;
-      upper = extra ? extra_sum[n] - extra_sum[base_low] : conflict_sum[n] - conflict_sum[base_low];
+      upper = counted(counter, base_low, n);
       lower = upper;
       for (int j = base_low; j <= base_high && j <= n; j++) begin
         int m = started > j ? started : j;
-        longint below = extra ? extra_sum[m] - extra_sum[j] : conflict_sum[m] - conflict_sum[j];
+        longint below = counted(counter, j, m);
         if (below < lower) lower = below;
       end
       if (value < lower || value > upper)
-        return $sformatf("%s read %0d during traffic, outside %0d to %0d",
-                         extra ? "EXTRA_CYCLES" : "CONFLICT_TILES", value, lower, upper);
+        return $sformatf("%s read %0d during traffic, outside %0d to %0d", counter_name(counter), value, lower, upper);
       return "";
     endfunction
 
diff --git a/tb/smem_tb.sv b/tb/smem_tb.sv
--- a/tb/smem_tb.sv
+++ b/tb/smem_tb.sv
@@ -112,6 +112,7 @@ package smem_bench_pkg;
 
     // CORE MONITOR AND SOURCE DRIVERS
     longint cycle = 0;
+    realtime cycle_time = 0;                // time of the last core edge
     longint first_reset_edge = -1;
     bit core_checks = 1'b0;
     logic rst_seen = 1'b1;                  // rst_n at the previous edge
@@ -185,6 +186,7 @@ package smem_bench_pkg;
       int owed_before;
 
       cycle++;
+      cycle_time = $realtime;
       valid_now = {tst_valid, cpw_valid, req_valid};
       ready_now = {vif.tst_ready, vif.cpw_ready, vif.req_ready};
       qvalid = vif.q_valid;
@@ -395,6 +397,8 @@ package smem_bench_pkg;
 
     // APB MONITOR
     longint pcycle = 0;
+    realtime pclk_time = 0;                 // time of the last pclk edge
+    realtime pclk_period = 0;
     longint first_preset_edge = -1;
     logic preset_seen = 1'b1;
     logic sampled_pready = 1'b0;
@@ -403,6 +407,8 @@ package smem_bench_pkg;
 
     function void apb_edge();
       pcycle++;
+      if (pcycle > 1) pclk_period = $realtime - pclk_time;
+      pclk_time = $realtime;
       if (trace)
         $display("%t pclk %0d presetn %b psel %b penable %b pwrite %b paddr %h pready %b pslverr %b prdata %h", $realtime,
                  pcycle, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, vif.apb_pready,
@@ -539,6 +545,10 @@ package smem_bench_pkg;
       apb_in_use = value;
     endfunction
 
+    function void set_apb_start(longint value);
+      apb_start = value;
+    endfunction
+
     // An idle master drives random address and data, which the block must ignore
     function void drive_apb(bit psel, bit penable, bit pwrite = 1'b0, logic [11:0] paddr = '0, logic [31:0] pwdata = '0);
       apb_psel = psel;
@@ -722,16 +732,22 @@ package smem_bench_pkg;
     bit apb_abort = 1'b0;
     bit apb_in_use = 1'b0;
     int apb_limit = APB_WAITS;
+    longint apb_start = 0;                  // core edges up to the pclk edge that samples the setup phase
 
     task apb_access(input logic [11:0] addr, input bit write, input logic [31:0] wdata,
                    output logic [31:0] rdata, output bit error, output int waits, output bit abandoned);
+      realtime setup_edge;
       if (apb_in_use) fail("bench: two APB accesses at once");
       set_apb_in_use(1'b1);
       @(posedge vif.pclk);
       #0.5;
       drive_apb(1'b1, 1'b0, write, addr, wdata);
       @(posedge vif.pclk);
+      setup_edge = $realtime;
       #0.5;
+
+      // A core edge in the half nanosecond since the setup edge is not counted
+      set_apb_start(cycle_time > setup_edge ? cycle - 1 : cycle);
       drive_apb(1'b1, 1'b1, write, addr, wdata);
       waits = 0;
       abandoned = 1'b0;
@@ -793,28 +809,120 @@ package smem_bench_pkg;
       if (value !== 32'(mode)) fail($sformatf("MODE reads %h, expected %0d", value, mode));
     endtask
 
-    // Both counters with the block drained
+    // All four counters with the block drained
     task check_counters();
-      logic [31:0] conflicts;
-      logic [31:0] extras;
+      longint value [COUNTERS];
       string message;
       wait_idle();
-      apb_read(ADDR_CONFLICT_TILES, conflicts);
-      apb_read(ADDR_EXTRA_CYCLES, extras);
-      message = model.check_counters(longint'(conflicts), longint'(extras));
+      for (int counter = 0; counter < COUNTERS; counter++) begin
+        logic [31:0] data;
+        apb_read(counter_addr(counter), data);
+        value[counter] = longint'(data);
+      end
+      message = model.check_counters(value);
       if (message != "") fail(message);
     endtask
 
     // One counter read with traffic going on
-    task check_counter_during(bit extra);
+    task check_counter_during(int counter);
       logic [31:0] value;
       int started = model.issued_low;
       string message;
-      apb_read(extra ? ADDR_EXTRA_CYCLES : ADDR_CONFLICT_TILES, value);
-      message = model.check_counter_during(extra, longint'(value), started);
+      apb_read(counter_addr(counter), value);
+      message = model.check_counter_during(counter, longint'(value), started);
       if (message != "") fail(message);
     endtask
 
+    // Value of a counter with the block drained and the last clear point known
+    function longint expected_count(int counter);
+      return model.counted(counter, model.base_high, model.tiles());
+    endfunction
+
+    task clear_during_traffic();
+      int first = model.issued_low;
+      apb_write(ADDR_CLEAR, 32'h1, 40);
+      model.clear_between(first, model.tiles());
+    endtask
+
+    // One tile of degree 2 goes into an empty block a set number of edges after
+    // the setup edge of a register access, a read of one counter or a clear
+    // (counter -1). Tells whether the read saw the tile or the clear left it counted.
+    task race_trial(input int source, input int distance, input int counter, output bit counted);
+      tile_request tile;
+      logic [31:0] value;
+      longint without_tile;
+      longint with_tile;
+      longint setup;
+      int index;
+      wait_idle();
+      @(posedge vif.pclk);
+      #0.5;
+
+      // The access below samples its setup phase two pclk edges from the last one
+      setup = cycle + longint'($floor((pclk_time + 2.0 * pclk_period - cycle_time) / period_ns + 1.0e-6));
+      index = model.tiles();
+      tile = offer_tile(source, rows_degree(2, model.mode), setup + distance);
+      if (counter >= 0) apb_read(counter_addr(counter), value);
+      else apb_write(ADDR_CLEAR, 32'h1);
+      if (apb_start != setup) fail($sformatf("bench: setup edge at %0d, expected %0d", apb_start, setup));
+      if (tile.accepted != setup + distance) fail($sformatf("bench: race tile accepted at %0d, not %0d", tile.accepted, setup + distance));
+
+      // READ
+      if (counter >= 0) begin
+        without_tile = model.counted(counter, model.base_high, index);
+        with_tile = without_tile + model.counted(counter, index, index + 1);
+        counted = longint'(value) == with_tile;
+        if (longint'(value) != without_tile && !counted)
+          fail($sformatf("%s read %0d beside a tile start, expected %0d or %0d", counter_name(counter), value,
+                         without_tile, with_tile));
+        return;
+      end
+
+      // CLEAR
+      counter = source == REQ ? READ_COUNT : WRITE_COUNT;
+      wait_idle();
+      apb_read(counter_addr(counter), value);
+      counted = value == 32'h1;
+      if (value > 32'h1) fail($sformatf("%s read %0d after a clear and one tile", counter_name(counter), value));
+      model.clear_between(counted ? index : index + 1, counted ? index : index + 1);
+    endtask
+
+    // Each source, each counter that its tile moves and a clear, at each distance
+    // from the setup edge. All counters must miss the tile from one distance on,
+    // and a clear must lose it up to and including that distance.
+    task start_race();
+      localparam int NEAR = -2;
+      localparam int FAR = 4;
+      bit seen [COUNTERS][FAR - NEAR + 1];
+      bit kept [FAR - NEAR + 1];
+      clear_counters();
+      check_counters();
+      for (int source = 0; source < 3; source++) begin
+        int own = source == REQ ? READ_COUNT : WRITE_COUNT;
+        int missed_from = FAR + 1;
+        for (int distance = NEAR; distance <= FAR; distance++) begin
+          for (int counter = 0; counter < COUNTERS; counter++)
+            if (counter < READ_COUNT || counter == own) race_trial(source, distance, counter, seen[counter][distance - NEAR]);
+          race_trial(source, distance, -1, kept[distance - NEAR]);
+        end
+        for (int distance = FAR; distance >= NEAR; distance--) if (!seen[own][distance - NEAR]) missed_from = distance;
+        if (missed_from == NEAR || missed_from > FAR)
+          fail($sformatf("bench: %s sees a tile of source %0d at all distances from %0d to %0d or at none",
+                         counter_name(own), source, NEAR, FAR));
+        for (int distance = NEAR; distance <= FAR; distance++) begin
+          for (int counter = 0; counter < COUNTERS; counter++)
+            if ((counter < READ_COUNT || counter == own) && seen[counter][distance - NEAR] != (distance < missed_from))
+              fail($sformatf("%s %s a tile of source %0d accepted %0d edges after the setup edge, %s misses it from %0d on",
+                             counter_name(counter), seen[counter][distance - NEAR] ? "sees" : "misses", source, distance,
+                             counter_name(own), missed_from));
+          if (kept[distance - NEAR] != (distance > missed_from))
+            fail($sformatf("clear %s a tile of source %0d accepted %0d edges after its setup edge, reads miss it from %0d on",
+                           kept[distance - NEAR] ? "kept" : "lost", source, distance, missed_from));
+        end
+      end
+      check_counters();
+    endtask
+
     task clear_counters();
       int first;
       wait_idle();
@@ -1046,14 +1154,15 @@ package smem_bench_pkg;
       set_stream_reads(40);
       start_stream();
       tick(300);
-      check_counter_during(1'b0);
-      check_counter_during(1'b1);
-      begin
-        int first = model.issued_low;
-        apb_write(ADDR_CLEAR, 32'h1, 40);
-        model.clear_between(first, model.tiles());
-      end
+      for (int counter = 0; counter < COUNTERS; counter++) check_counter_during(counter);
+      clear_during_traffic();
       tick(100);
+
+      // Writes to the tile counters in traffic change nothing
+      apb_write(ADDR_READ_TILES, 32'h1, 40);
+      apb_write(ADDR_WRITE_TILES, 32'h1, 40);
+      check_counter_during(READ_COUNT);
+      check_counter_during(WRITE_COUNT);
       stop_stream();
       check_counters();
 
@@ -1381,8 +1490,8 @@ package smem_bench_pkg;
 
     task test_apb();
       logic [31:0] value;
-      logic [11:0] unmapped [12] = '{12'h010, 12'h014, 12'h01c, 12'h040, 12'h100, 12'h400,
-                                     12'h800, 12'hffc, 12'h001, 12'h002, 12'h006, 12'h00d};
+      logic [11:0] unmapped [16] = '{12'h018, 12'h01c, 12'h020, 12'h040, 12'h080, 12'h100, 12'h200, 12'h400,
+                                     12'h800, 12'hffc, 12'h001, 12'h002, 12'h006, 12'h00d, 12'h011, 12'h016};
 
       // RESET VALUES
       expect_mode(0);
@@ -1411,21 +1520,40 @@ package smem_bench_pkg;
         logic [87:0] rows = rows_degree(degree, 1);
         void'(send_write(CPW, rows, random_tile()));
         void'(send_read(rows, degree % 4, degree % 2));
+        if (degree % 2 == 0) void'(send_write(TST, rows_free(1), random_tile()));
       end
       check_counters();
       apb_write(ADDR_CONFLICT_TILES, 32'h0);
       apb_write(ADDR_EXTRA_CYCLES, 32'h0);
       apb_write(ADDR_CONFLICT_TILES, random32());
+      apb_write(ADDR_READ_TILES, 32'h0);
+      apb_write(ADDR_WRITE_TILES, 32'h0);
+      apb_write(ADDR_READ_TILES, 32'hffff_ffff);
+      apb_write(ADDR_WRITE_TILES, 32'hffff_ffff);
+      apb_write(ADDR_READ_TILES, random32());
+      apb_write(ADDR_WRITE_TILES, random32());
       check_counters();
+      expect_mode(1);
       apb_write(ADDR_CLEAR, 32'hffff_fffe);
       check_counters();
       clear_counters();
       check_counters();
 
       // BACK-TO-BACK ACCESSES
+      for (int n = 0; n < 5; n++) void'(send_read(rows_free(1), n % 4, n % 2));
+      void'(send_write(CPW, rows_degree(3, 1), random_tile()));
+      void'(send_write(TST, rows_free(1), random_tile()));
+      wait_idle();
       begin
-        logic [11:0] addr [4] = '{ADDR_MODE, 12'h020, ADDR_CLEAR, ADDR_EXTRA_CYCLES};
-        logic [31:0] expected [4] = '{32'h1, 32'h0, 32'h0, 32'h0};
+        logic [11:0] addr [8] = '{ADDR_MODE, 12'h020, ADDR_CLEAR, ADDR_EXTRA_CYCLES,
+                                  ADDR_READ_TILES, 12'h018, ADDR_WRITE_TILES, 12'h01c};
+        logic [31:0] expected [8] = '{32'h1, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
+
+        // A function call inside an assignment pattern reads as zero in the
+        // 5.046 release of Verilator, so the counts are set one by one
+        expected[3] = 32'(expected_count(EXTRA_COUNT));
+        expected[4] = 32'(expected_count(READ_COUNT));
+        expected[6] = 32'(expected_count(WRITE_COUNT));
         @(posedge vif.pclk);
         #0.5;
         foreach (addr[n]) begin
@@ -1448,13 +1576,16 @@ package smem_bench_pkg;
       // COUNTER READS DURING TRAFFIC
       set_stream_conflicts(40);
       start_stream();
-      for (int n = 0; n < 6; n++) begin
+      for (int n = 0; n < 8; n++) begin
         tick(50);
-        check_counter_during(n % 2);
+        check_counter_during(n % COUNTERS);
       end
       stop_stream();
       check_counters();
 
+      // CLEAR RACING A TILE START
+      start_race();
+
       // ACCESSES WHILE THE CORE IS IN RESET
       set_mode(3);
       tick();
@@ -1512,11 +1643,14 @@ package smem_bench_pkg;
 
     task test_core_reset();
       logic [31:0] value;
-      int length [4] = '{1, 2, 5, 40};
+      int length [6] = '{1, 2, 5, 40, 40, 40};
       fill_rows();
 
       // RESET IN MID-TRAFFIC, THEN A TILE ON EVERY SOURCE IN THE FIRST CYCLE
-      for (int round = 0; round < 4; round++) begin
+      // In the longer resets a register read is started and waits for the core,
+      // which must answer with the reset values. After a short one the read
+      // starts as the reset ends.
+      for (int round = 0; round < 6; round++) begin
         tile_request first [3];
         longint at;
         set_ready_mode(1, round == 1 ? READY_NEVER : READY_BURST);
@@ -1527,27 +1661,33 @@ package smem_bench_pkg;
         tick(150 + below(150));
         stop_stream();
         core_reset_window(length[round], 1'b1);
-        if (round == 3) begin
+        if (round >= 3) begin
           apb_read(12'h030, value);
           set_fork_busy(1'b1);
+          set_fork_cycle(0);
           fork
             begin
-              apb_read(ADDR_MODE, fork_value, 300);
-              if (fork_value !== 32'h0) fail($sformatf("MODE read across a core reset gave %h", fork_value));
+              logic [11:0] addr = round == 3 ? ADDR_MODE : round == 4 ? ADDR_READ_TILES : ADDR_WRITE_TILES;
+              apb_read(addr, fork_value, 300);
+              set_fork_cycle(cycle);
+              if (fork_value !== 32'h0) fail($sformatf("read of %h across a core reset gave %h", addr, fork_value));
               set_fork_busy(1'b0);
             end
           join_none
-          tick(10);
+          repeat (4) @(posedge vif.pclk);
+          tick();
         end
         set_core_reset(1'b1);
         at = cycle + 2;
-        first[REQ] = send_read(rows_free(0), round, round % 2, 0, at);
+        first[REQ] = send_read(rows_free(0), round % 4, round % 2, 0, at);
         first[CPW] = send_write(CPW, rows_free(0), random_tile(), 0, at);
         first[TST] = send_write(TST, rows_free(0), random_tile(), 0, at);
+        if (round < 3) check_counter_during(round % 2 == 0 ? READ_COUNT : WRITE_COUNT);
         wait_idle();
         foreach (first[s])
           if (first[s].accepted != at) fail($sformatf("source %0d offered in the first cycle after reset, accepted at %0d, not %0d", s, first[s].accepted, at));
         while (fork_busy) tick();
+        if (round >= 3 && fork_cycle <= reset_exit) fail("register read completed while the core was in reset");
         expect_mode(0);
         check_counters();
       end
@@ -1642,6 +1782,163 @@ package smem_bench_pkg;
       expect_mode(0);
       for (int n = 0; n < 40; n++) void'(send_read(rows_free(0, 0, 127), below(4), below(2)));
       check_counters();
+
+      // ACCESSES TAKEN BY THE CORE BEFORE THE RESET
+      reset_after_take_sweep();
+
+      // MODE WRITE WAITING THROUGH THE RESET
+      mode_through_reset();
+    endtask
+
+    // A counter read, or a clear for counter -1, that the core has taken when
+    // rst_n is first seen low, distance edges after the last edge at which the
+    // core can take it. Tells whether a read gave the count from before the reset.
+    task reset_after_take(input int counter, input int distance, input int length, output bit kept);
+      tile_request first [3];
+      longint old_count;
+      longint reset_edge;
+      longint at;
+
+      // Known counts, none of them zero
+      for (int n = 0; n <= distance % 3; n++) begin
+        logic [87:0] rows = rows_degree(2 + below(3), 0);
+        void'(send_write(n % 2 == 0 ? CPW : TST, rows, random_tile()));
+        void'(send_read(rows_shuffled(rows), below(4), below(2)));
+      end
+      wait_idle();
+      old_count = counter >= 0 ? expected_count(counter) : 0;
+
+      // ACCESS, THEN THE RESET
+      set_fork_busy(1'b1);
+      set_fork_cycle(0);
+      set_apb_start(-1);
+      fork
+        begin
+          if (counter >= 0) apb_read(counter_addr(counter), fork_value, 300);
+          else apb_write(ADDR_CLEAR, 32'h1, 300);
+          set_fork_cycle(cycle);
+          set_fork_busy(1'b0);
+        end
+      join_none
+      while (apb_start < 0) tick();
+      // The core takes the request at the third or fourth edge after the setup edge
+      reset_edge = apb_start + 4 + distance;
+      while (cycle < reset_edge - 1) tick();
+      set_core_reset(1'b0);
+      tick(length);
+      set_core_reset(1'b1);
+      at = cycle + 2;
+      first[REQ] = send_read(rows_free(0), below(4), below(2), 0, at);
+      first[CPW] = send_write(CPW, rows_free(0), random_tile(), 0, at);
+      first[TST] = send_write(TST, rows_free(0), random_tile(), 0, at);
+      while (fork_busy) tick();
+      wait_idle();
+      if (fork_cycle <= reset_edge) fail($sformatf("bench: access ended at edge %0d, before the reset at %0d", fork_cycle, reset_edge));
+      foreach (first[s])
+        if (first[s].accepted != at) fail($sformatf("source %0d offered in the first cycle after reset, accepted at %0d, not %0d", s, first[s].accepted, at));
+
+      // OUTCOME
+      // The tiles of the first cycle start two edges after the core takes the
+      // access again, so a count from after the reset is 0.
+      kept = 1'b0;
+      if (counter < 0) begin
+        check_counters();
+        return;
+      end
+      kept = fork_value === 32'(old_count);
+      if (!kept && (fork_value !== 32'h0 || fork_cycle <= reset_exit))
+        fail($sformatf("%s read taken %0d edges before the reset gave %0d at edge %0d, expected %0d from before or 0 after the reset at %0d",
+                       counter_name(counter), distance, fork_value, fork_cycle, old_count, reset_exit));
+    endtask
+
+    // The reset falls 0 to 30 edges after the core takes the access, which spans
+    // the time that the acknowledge needs to cross back
+    task reset_after_take_sweep();
+      int kept [COUNTERS];
+      int length [4] = '{1, 3, 12, 40};
+      foreach (kept[counter]) kept[counter] = 0;
+      for (int step = 0; step < 11; step++) begin
+        for (int counter = -1; counter < COUNTERS; counter++) begin
+          bit outcome;
+          reset_after_take(counter, 3 * step, length[(step + counter + 1) % 4], outcome);
+          if (outcome) kept[counter]++;
+        end
+      end
+      foreach (kept[counter])
+        $display("%s read across a core reset: %0d of 11 gave the count from before it", counter_name(counter), kept[counter]);
+    endtask
+
+    // A MODE write made during a core reset waits, and the core sees it at the
+    // first edge after the reset. Tiles offered in the first cycle go in at that
+    // edge under the reset mode, every ready then stays low until the new mode
+    // is applied, and tiles that wait for it run under the new mode.
+    task mode_through_reset();
+      tile_request first [3];
+      tile_request later [3];
+      logic [87:0] rows [5];
+      longint at;
+      int held = 0;
+
+      // Unaligned groups on odd words fall in other banks under mode 1
+      for (int n = 0; n < 5; n++) rows[n] = rows_strided(8 * (1 + 2 * (20 * n + below(20))) + 1 + below(7), 1);
+      set_mode(0);
+      void'(send_write(CPW, rows[0], random_tile()));
+      set_mode(3);
+
+      // WRITE MADE DURING THE RESET
+      tick();
+      set_core_reset(1'b0);
+      tick(4);
+      set_mode_busy(1'b1);
+      set_fork_busy(1'b1);
+      set_fork_cycle(0);
+      fork
+        begin
+          apb_write(ADDR_MODE, 32'h1, 300);
+          set_fork_cycle(cycle);
+          set_fork_busy(1'b0);
+        end
+      join_none
+      tick(60);
+      if (!fork_busy) fail("MODE write completed while the core was in reset");
+      set_core_reset(1'b1);
+
+      // FIRST CYCLE, THEN TILES THAT WAIT FOR THE MODE
+      at = cycle + 2;
+      first[REQ] = send_read(rows_shuffled(rows[0]), 0, 1'b0, 0, at);
+      first[CPW] = send_write(CPW, rows[1], random_tile(), 0, at);
+      first[TST] = send_write(TST, rows[2], random_tile(), 0, at);
+      later[CPW] = send_write(CPW, rows[3], random_tile(), 0, at + 1);
+      later[TST] = send_write(TST, rows[4], random_tile(), 0, at + 1);
+      while (cycle < at) tick();
+      model.set_mode(1);
+      foreach (first[s])
+        if (first[s].accepted != at) fail($sformatf("source %0d offered in the first cycle after reset with a MODE write waiting, accepted at %0d, not %0d", s, first[s].accepted, at));
+
+      // EVERY READY LOW UNTIL THE MODE IS APPLIED
+      tick();
+      while (sampled_ready == 3'b000 && held < 100) begin
+        held++;
+        tick();
+      end
+      if (held == 0) fail("ready high in the cycle after the core saw a MODE write that waited through the reset");
+      if (held >= 100) fail("MODE write that waited through the reset never applied");
+      if (fork_cycle != 0 && fork_cycle < cycle - 1) fail("MODE write completed before the mode was applied");
+      while (fork_busy) tick();
+      set_mode_busy(1'b0);
+      wait_idle();
+      for (int s = CPW; s <= TST; s++)
+        if (later[s].accepted != at + 1 + held) fail($sformatf("source %0d accepted at %0d after a mode hold that ended at %0d", s, later[s].accepted, at + 1 + held));
+
+      // READ BACK UNDER EACH MODE
+      expect_mode(1);
+      void'(send_read(rows_shuffled(rows[3]), 2, 1'b0));
+      void'(send_read(rows[4], 3, 1'b1));
+      check_counters();
+      set_mode(0);
+      void'(send_read(rows_shuffled(rows[1]), 1, 1'b1));
+      void'(send_read(rows[2], 2, 1'b0));
+      check_counters();
     endtask
 
     // With hold set, the master keeps an unmapped access going through the reset
@@ -1651,7 +1948,7 @@ package smem_bench_pkg;
       #0.5;
       set_apb_reset(1'b0);
       set_apb_abort(1'b1);
-      if (hold) drive_apb(1'b1, 1'b1, 1'b0, 12'h010);
+      if (hold) drive_apb(1'b1, 1'b1, 1'b0, 12'h018);
       else drive_apb(1'b0, 1'b0);
       repeat (cycles - 1) @(posedge vif.pclk);
       #0.5;
@@ -1679,7 +1976,8 @@ package smem_bench_pkg;
       if (value !== 32'h0) fail($sformatf("MODE reads %h after the APB reset", value));
 
       // ABANDONED ACCESSES, THEN ONE IN THE FIRST CYCLE AFTER
-      for (int round = 0; round < 3; round++) begin
+      for (int round = 0; round < 5; round++) begin
+        logic [11:0] cut [5] = '{ADDR_CONFLICT_TILES, ADDR_CLEAR, ADDR_CONFLICT_TILES, ADDR_READ_TILES, ADDR_WRITE_TILES};
         int first = model.issued_low;
         set_fork_busy(1'b1);
         fork
@@ -1688,18 +1986,25 @@ package smem_bench_pkg;
             bit error;
             int waits;
             bit abandoned;
-            apb_access(round == 1 ? ADDR_CLEAR : ADDR_CONFLICT_TILES, round == 1, 32'h1, ignored, error, waits, abandoned);
+            apb_access(cut[round], round == 1 || round == 4, 32'h1, ignored, error, waits, abandoned);
             set_fork_busy(1'b0);
           end
         join_none
-        repeat (2 + round) @(posedge vif.pclk);
-        apb_reset_pulse(2 + round);
+        repeat (2 + round % 3) @(posedge vif.pclk);
+        apb_reset_pulse(2 + round % 3);
         while (fork_busy) #1.0;
         if (round == 1) begin
           apb_read(ADDR_EXTRA_CYCLES, value, 40);
           model.clear_maybe(model.tiles());
           begin
-            string message = model.check_counter_during(1'b1, longint'(value), first);
+            string message = model.check_counter_during(EXTRA_COUNT, longint'(value), first);
+            if (message != "") fail(message);
+          end
+        end else if (round >= 3) begin
+          int counter = round == 3 ? READ_COUNT : WRITE_COUNT;
+          apb_read(counter_addr(counter), value, 40);
+          begin
+            string message = model.check_counter_during(counter, longint'(value), first);
             if (message != "") fail(message);
           end
         end else begin
@@ -1787,10 +2092,10 @@ package smem_bench_pkg;
 
       // PULSES DURING TRAFFIC, COUNTERS KEPT
       start_stream();
-      for (int n = 0; n < 3; n++) begin
+      for (int n = 0; n < 4; n++) begin
         tick(80);
         apb_reset_pulse(1 + n);
-        check_counter_during(n % 2);
+        check_counter_during(n);
       end
       stop_stream();
       check_counters();
@@ -1914,7 +2219,8 @@ package smem_bench_pkg;
         set_stream_high(stream_word_low == 0 ? 255 : stream_word_low + 5);
         start_stream();
         tick(300 + below(300));
-        check_counter_during(phase % 2);
+        check_counter_during(phase % COUNTERS);
+        if (phase == 6) clear_during_traffic();
         tick(100);
         stop_stream();
         if (phase % 3 == 2) check_counters();
