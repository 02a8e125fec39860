diff --git a/rtl/smem.sv b/rtl/smem.sv
--- a/rtl/smem.sv
+++ b/rtl/smem.sv
@@ -277,6 +277,7 @@ module smem #(
     .rst_q       (rst_q),
     .drained     (intake_empty & (queue_count == 3'd0)),
     .tile_start  (start),
+    .tile_write  (head_write),
     .tile_cycles (head_cycles),
     .mode        (mode),
     .mode_hold   (mode_hold)
diff --git a/rtl/smem_regs.sv b/rtl/smem_regs.sv
--- a/rtl/smem_regs.sv
+++ b/rtl/smem_regs.sv
@@ -1,4 +1,4 @@
-// APB registers: swizzle mode and conflict counters, kept in the core domain.
+// APB registers: swizzle mode, conflict and tile counters, kept in the core domain.
 module smem_regs (
   input  logic        pclk,
   input  logic        presetn,
@@ -15,15 +15,18 @@ module smem_regs (
   input  logic        rst_q,
   input  logic        drained,        // no tile in the port registers or queue
   input  logic        tile_start,
+  input  logic        tile_write,
   input  logic [3:0]  tile_cycles,
   output logic [1:0]  mode,
   output logic        mode_hold
 );
 
-  localparam logic [1:0] MODE = 2'd0;
-  localparam logic [1:0] CLEAR = 2'd1;
-  localparam logic [1:0] CONFLICT_TILES = 2'd2;
-  localparam logic [1:0] EXTRA_CYCLES = 2'd3;
+  localparam logic [2:0] MODE = 3'd0;
+  localparam logic [2:0] CLEAR = 3'd1;
+  localparam logic [2:0] CONFLICT_TILES = 3'd2;
+  localparam logic [2:0] EXTRA_CYCLES = 3'd3;
+  localparam logic [2:0] READ_TILES = 3'd4;
+  localparam logic [2:0] WRITE_TILES = 3'd5;
 
   logic        presetn_q;
   logic        mapped;
@@ -33,7 +36,7 @@ module smem_regs (
   logic        error;
   logic        launch;
   logic        capture;
-  logic [1:0]  request_index;
+  logic [2:0]  request_index;
   logic        request_write;
   logic [1:0]  request_data;
   logic [31:0] read_data;
@@ -48,6 +51,12 @@ module smem_regs (
   logic [31:0] conflict_sum;
   logic        extra_carry;
   logic [31:0] extra_sum;
+  logic [31:0] read_tiles;
+  logic [31:0] write_tiles;
+  logic        read_carry;
+  logic [31:0] read_sum;
+  logic        write_carry;
+  logic [31:0] write_sum;
   logic [31:0] core_data;
 
   // APB SIDE
@@ -55,7 +64,8 @@ module smem_regs (
     presetn_q <= presetn;
   end
 
-  assign mapped = (apb_paddr[11:4] == 8'd0) & (apb_paddr[1:0] == 2'd0);
+  // 0x000 to 0x014
+  assign mapped = (apb_paddr[11:5] == 7'd0) & !(apb_paddr[4] & apb_paddr[3]) & (apb_paddr[1:0] == 2'd0);
 
   smem_sync u_ack_sync (
     .clk (pclk),
@@ -79,7 +89,7 @@ module smem_regs (
     end else if (request) begin
       request <= !ack_seen;
       response <= ack_seen;
-      error <= ack_seen & request_write & request_index[1];   // counters are read-only
+      error <= ack_seen & request_write & (request_index[2] | request_index[1]);   // counters are read-only
     end else if (apb_psel) begin
       request <= mapped & !ack_seen;
       response <= !mapped;
@@ -89,7 +99,7 @@ module smem_regs (
 
   always_ff @(posedge pclk) begin
     if (launch) begin
-      request_index <= apb_paddr[3:2];
+      request_index <= apb_paddr[4:2];
       request_write <= apb_pwrite;
       request_data <= apb_pwdata[1:0];
     end
@@ -140,6 +150,8 @@ module smem_regs (
         MODE:           core_data <= {30'd0, mode};
         CONFLICT_TILES: core_data <= conflict_tiles;
         EXTRA_CYCLES:   core_data <= extra_cycles;
+        READ_TILES:     core_data <= read_tiles;
+        WRITE_TILES:    core_data <= write_tiles;
         default:        core_data <= 32'd0;
       endcase
     end
@@ -159,4 +171,20 @@ module smem_regs (
     end
   end
 
+  // TILE COUNTERS
+  assign {read_carry, read_sum} = {1'b0, read_tiles} + 33'd1;
+  assign {write_carry, write_sum} = {1'b0, write_tiles} + 33'd1;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q | clear) begin
+      read_tiles <= 32'd0;
+      write_tiles <= 32'd0;
+    end else if (tile_start) begin
+      if (tile_write)
+        write_tiles <= write_sum | {32{write_carry}};
+      else
+        read_tiles <= read_sum | {32{read_carry}};
+    end
+  end
+
 endmodule
