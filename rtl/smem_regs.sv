// APB registers: swizzle mode and conflict counters, kept in the core domain.
module smem_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_q,
  input  logic        drained,        // no tile in the port registers or queue
  input  logic        tile_start,
  input  logic [3:0]  tile_cycles,
  output logic [1:0]  mode,
  output logic        mode_hold
);

  localparam logic [1:0] MODE = 2'd0;
  localparam logic [1:0] CLEAR = 2'd1;
  localparam logic [1:0] CONFLICT_TILES = 2'd2;
  localparam logic [1:0] EXTRA_CYCLES = 2'd3;

  logic        presetn_q;
  logic        mapped;
  logic        request;
  logic        ack_seen;
  logic        response;
  logic        error;
  logic        launch;
  logic        capture;
  logic [1:0]  request_index;
  logic        request_write;
  logic [1:0]  request_data;
  logic [31:0] read_data;

  logic        request_seen;
  logic        ack;
  logic        first_seen;
  logic        clear;
  logic [31:0] conflict_tiles;
  logic [31:0] extra_cycles;
  logic        conflict_carry;
  logic [31:0] conflict_sum;
  logic        extra_carry;
  logic [31:0] extra_sum;
  logic [31:0] core_data;

  // APB SIDE
  always_ff @(posedge pclk) begin
    presetn_q <= presetn;
  end

  assign mapped = (apb_paddr[11:4] == 8'd0) & (apb_paddr[1:0] == 2'd0);

  smem_sync u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_seen)
  );

  // A new request waits for the acknowledge of the last one to fall, which
  // also covers a handshake left behind by the APB reset.
  assign launch = presetn_q & !response & !request & apb_psel & mapped & !ack_seen;
  assign capture = presetn_q & request & ack_seen;

  always_ff @(posedge pclk) begin
    if (!presetn_q) begin
      request <= 1'b0;
      response <= 1'b0;
      error <= 1'b0;
    end else if (response) begin
      response <= 1'b0;
      error <= 1'b0;
    end else if (request) begin
      request <= !ack_seen;
      response <= ack_seen;
      error <= ack_seen & request_write & request_index[1];   // counters are read-only
    end else if (apb_psel) begin
      request <= mapped & !ack_seen;
      response <= !mapped;
      error <= !mapped;
    end
  end

  always_ff @(posedge pclk) begin
    if (launch) begin
      request_index <= apb_paddr[3:2];
      request_write <= apb_pwrite;
      request_data <= apb_pwdata[1:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (capture)
      read_data <= core_data;
  end

  assign apb_pready = presetn_q & response;
  assign apb_pslverr = presetn_q & error;
  assign apb_prdata = {32{!error}} & read_data;

  // CORE SIDE
  smem_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  assign first_seen = rst_q & request_seen & !ack & !mode_hold;
  assign clear = first_seen & request_write & (request_index == CLEAR) & request_data[0];

  // A mode write holds every source until the queue drains, then applies.
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ack <= 1'b0;
      mode_hold <= 1'b0;
      mode <= 2'd0;
    end else if (mode_hold) begin
      if (drained) begin
        mode <= request_data;
        mode_hold <= 1'b0;
        ack <= 1'b1;
      end
    end else if (ack) begin
      ack <= request_seen;
    end else if (request_seen) begin
      mode_hold <= request_write & (request_index == MODE);
      ack <= !(request_write & (request_index == MODE));
    end
  end

  always_ff @(posedge clk) begin
    if (first_seen) begin
      case (request_index)
        MODE:           core_data <= {30'd0, mode};
        CONFLICT_TILES: core_data <= conflict_tiles;
        EXTRA_CYCLES:   core_data <= extra_cycles;
        default:        core_data <= 32'd0;
      endcase
    end
  end

  // CONFLICT COUNTERS
  assign {conflict_carry, conflict_sum} = {1'b0, conflict_tiles} + 33'(tile_cycles > 4'd1);
  assign {extra_carry, extra_sum} = {1'b0, extra_cycles} + 33'(tile_cycles - 4'd1);

  always_ff @(posedge clk) begin
    if (!rst_q | clear) begin
      conflict_tiles <= 32'd0;
      extra_cycles <= 32'd0;
    end else if (tile_start) begin
      conflict_tiles <= conflict_sum | {32{conflict_carry}};
      extra_cycles <= extra_sum | {32{extra_carry}};
    end
  end

endmodule
