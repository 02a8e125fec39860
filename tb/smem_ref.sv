package smem_ref_pkg;

  localparam int LANES = 8;
  localparam int BANKS = 8;
  localparam int WORDS = 256;
  localparam int PORTS = 4;
  localparam int LOCATIONS = BANKS * WORDS;

  // REGISTER MAP
  localparam logic [11:0] ADDR_MODE = 12'h000;
  localparam logic [11:0] ADDR_CLEAR = 12'h004;
  localparam logic [11:0] ADDR_CONFLICT_TILES = 12'h008;
  localparam logic [11:0] ADDR_EXTRA_CYCLES = 12'h00C;

  typedef logic [10:0] row_t;
  typedef logic [127:0] line_t;
  typedef logic [1023:0] tile_t;

  // One stored row as the block holds it, tagged with the row and mode that wrote it
  typedef struct packed {
    line_t data;
    row_t row;
    logic [1:0] mode;
  } cell_t;

  function automatic int bank_of(row_t row, int mode);
    logic [2:0] fold;
    case (mode)
      0: fold = 3'b000;
      1: fold = row[5:3];
      2: fold = row[6:4];
      default: fold = row[7:5];
    endcase
    return int'(row[2:0] ^ fold);
  endfunction

  function automatic int location_of(row_t row, int mode);
    return bank_of(row, mode) * WORDS + int'(row[10:3]);
  endfunction

  function automatic row_t lane_row(logic [87:0] rows, int lane);
    return rows[11*lane +: 11];
  endfunction

  // Largest number of lanes that share one bank
  function automatic int degree_of(logic [87:0] rows, int mode);
    int count[BANKS];
    int largest = 0;
    foreach (count[b]) count[b] = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      int b = bank_of(lane_row(rows, lane), mode);
      count[b]++;
      if (count[b] > largest) largest = count[b];
    end
    return largest;
  endfunction

  // Row lane of a returned tile, plain or transposed
  function automatic line_t unpack_line(tile_t tile, int lane, bit transpose);
    line_t line;
    for (int c = 0; c < 8; c++)
      if (transpose) line[16*c +: 16] = tile[128*c + 16*lane +: 16];
      else line[16*c +: 16] = tile[128*lane + 16*c +: 16];
    return line;
  endfunction

  // Queues live inside small classes and are changed only through a plain handle.
  // With a variable index into an array of queues, the 5.046 release of the
  // simulator applies a queue method or slice to an uninitialised copy.
  class cell_list;
    cell_t items[$];
  endclass

  class read_tile;
    int index;                    // position in acceptance order since the last core reset
    longint cycle;                // acceptance edge
    int quadrant;
    bit transpose;
    int degree;
    bit disturbed;                // some return port held the block since acceptance
    bit isolated;                 // accepted into an empty block
    longint returned = -1;
    logic [87:0] rows;
    bit checked[LANES];
    cell_list choices[LANES];
    int location[LANES];
    int unsigned version[LANES];
  endclass

  // One tile offered on a source port
  class tile_request;
    int source;                   // 0 req, 1 cpw, 2 tst
    logic [87:0] rows;
    tile_t data;
    int quadrant;
    bit transpose;
    int gap;                      // idle cycles after the previous tile of its port
    longint at;                   // earliest edge at which it is offered
    longint accepted = -1;
    bit discarded;
    read_tile read;
  endclass

  class read_list;
    read_tile items[$];
  endclass

  class request_list;
    tile_request items[$];
  endclass

  class write_tile;
    int index;
    int location[LANES];
    cell_t value[LANES];
  endclass

  class smem_ref;

    int mode;                                // mode of tiles accepted from now on
    cell_list current[LOCATIONS];            // every value a location may hold now
    cell_list committed[LOCATIONS];          // the same, from writes known to be done
    int unsigned version[LOCATIONS];
    write_tile in_flight[$];
    read_list owed[PORTS];

    int next_index;
    int issued_low;                          // tiles known to have started issue
    longint conflict_sum[$];                 // prefix sums over tiles since the core reset
    longint extra_sum[$];
    int base_low;                            // last clear fell between these tile counts
    int base_high;

    function new();
      mode = 0;
      for (int loc = 0; loc < LOCATIONS; loc++) begin
        current[loc] = new();
        committed[loc] = new();
        version[loc] = 0;
      end
      foreach (owed[q]) owed[q] = new();
      restart();
    endfunction

    local function void restart();
      next_index = 0;
      issued_low = 0;
      conflict_sum = {0};
      extra_sum = {0};
      base_low = 0;
      base_high = 0;
      foreach (owed[q]) begin
        read_list list = owed[q];
        list.items.delete();
      end
    endfunction

    function void set_mode(int value);
      mode = value & 3;
    endfunction

    local function void count_tile(int degree);
      conflict_sum.push_back(conflict_sum[$] + (degree > 1 ? 1 : 0));
      extra_sum.push_back(extra_sum[$] + degree - 1);
    endfunction

    function int tiles();
      return next_index;
    endfunction

    function int owed_total();
      int total = 0;
      foreach (owed[q]) total += owed[q].items.size();
      return total;
    endfunction

    function int owed_count(int quadrant);
      read_list list = owed[quadrant];
      return list.items.size();
    endfunction

    function read_tile owed_tile(int quadrant, int n);
      read_list list = owed[quadrant];
      return list.items[n];
    endfunction

    // Marks the reads of one quadrant (or of all, for -1) accepted after a
    // position as possibly delayed by a return port that held the block
    function void disturb(int quadrant, int after);
      foreach (owed[q]) begin
        read_list list = owed[q];
        if (quadrant >= 0 && q != quadrant) continue;
        foreach (list.items[n]) begin
          read_tile tile = list.items[n];
          if (tile.index > after) tile.disturbed = 1;
        end
      end
    endfunction

    // TILE ACCEPTANCE
    function read_tile accept_read(longint cycle, logic [87:0] rows, int quadrant, bit transpose);
      read_tile tile = new();
      read_list list = owed[quadrant];
      tile.index = next_index++;
      tile.cycle = cycle;
      tile.quadrant = quadrant;
      tile.transpose = transpose;
      tile.rows = rows;
      tile.degree = degree_of(rows, mode);
      tile.disturbed = 0;
      tile.isolated = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        row_t row = lane_row(rows, lane);
        int loc = location_of(row, mode);
        cell_list here = current[loc];
        cell_list choices = new();
        tile.location[lane] = loc;
        tile.version[lane] = version[loc];
        tile.checked[lane] = here.items.size() > 0;
        foreach (here.items[n])
          if (here.items[n].row != row || here.items[n].mode != mode) tile.checked[lane] = 0;
        choices.items = here.items;
        tile.choices[lane] = choices;
      end
      count_tile(tile.degree);
      list.items.push_back(tile);
      return tile;
    endfunction

    function void accept_write(logic [87:0] rows, tile_t data);
      write_tile tile = new();
      tile.index = next_index++;
      for (int lane = 0; lane < LANES; lane++) begin
        row_t row = lane_row(rows, lane);
        int loc = location_of(row, mode);
        cell_list here = current[loc];
        tile.location[lane] = loc;
        tile.value[lane] = '{data: data[128*lane +: 128], row: row, mode: 2'(mode)};
        here.items = {tile.value[lane]};
        version[loc] = version[loc] + 1;
      end
      count_tile(degree_of(rows, mode));
      in_flight.push_back(tile);
    endfunction

    // Every tile before this acceptance position has issued and written its rows
    function void issued_before(int index);
      if (index > issued_low) issued_low = index;
      while (in_flight.size() > 0 && in_flight[0].index < index) begin
        write_tile tile = in_flight[0];
        in_flight.delete(0);
        for (int lane = 0; lane < LANES; lane++) begin
          cell_list done = committed[tile.location[lane]];
          done.items = {tile.value[lane]};
        end
      end
    endfunction

    function void drained();
      issued_before(next_index);
    endfunction

    // RETURNED TILES
    // Compares a returned tile with the oldest one owed to its quadrant. The
    // message names every lane that differs and is empty for a match.
    function string take_return(int quadrant, tile_t data, output read_tile tile);
      string message = "";
      read_list list = owed[quadrant];
      tile = null;
      if (list.items.size() == 0) return "tile returned that no read asked for";
      tile = list.items[0];
      list.items.delete(0);
      issued_before(tile.index + 1);
      for (int lane = 0; lane < LANES; lane++) begin
        line_t line = unpack_line(data, lane, tile.transpose);
        cell_list choices = tile.choices[lane];
        int match = -1;
        if (!tile.checked[lane]) continue;
        foreach (choices.items[n])
          if (line === choices.items[n].data) match = n;
        if (match < 0) begin
          message = $sformatf("%slane %0d row %0d: got %h, expected %h%s; ", message, lane,
                              lane_row(tile.rows, lane), line, choices.items[0].data,
                              choices.items.size() > 1 ? " or another value left by the reset" : "");
        end else if (choices.items.size() > 1 && version[tile.location[lane]] == tile.version[lane]) begin
          cell_list here = current[tile.location[lane]];
          cell_list done = committed[tile.location[lane]];
          here.items = {choices.items[match]};
          done.items = {choices.items[match]};
        end
      end
      return message;
    endfunction

    // CORE RESET
    // Reads not yet returned are lost. Each row that a write in flight touched
    // may hold its old value or a value of that write. A write cut off between
    // the issue cycles of two lanes on one row leaves the lower lane's data.
    function void core_reset();
      bit touched[int];
      bit unknown[int];
      foreach (in_flight[n]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          int loc = in_flight[n].location[lane];
          cell_list here;
          here = current[loc];
          if (!touched.exists(loc)) begin
            cell_list done = committed[loc];
            touched[loc] = 1;
            if (done.items.size() == 0) unknown[loc] = 1;
            here.items = done.items;
          end
          here.items.push_back(in_flight[n].value[lane]);
        end
      end
      foreach (touched[loc]) begin
        cell_list here = current[loc];
        cell_list done = committed[loc];
        if (unknown.exists(loc)) here.items.delete();
        done.items = here.items;
        version[loc] = version[loc] + 1;
      end
      in_flight.delete();
      mode = 0;
      restart();
    endfunction

    // REGISTERS
    function bit mapped(logic [11:0] addr);
      return addr == ADDR_MODE || addr == ADDR_CLEAR || addr == ADDR_CONFLICT_TILES || addr == ADDR_EXTRA_CYCLES;
    endfunction

    function bit slave_error(logic [11:0] addr, bit write);
      if (!mapped(addr)) return 1;
      return write && (addr == ADDR_CONFLICT_TILES || addr == ADDR_EXTRA_CYCLES);
    endfunction

    // A clear made over an access between two acceptance counts
    function void clear_between(int first, int last);
      base_low = first;
      base_high = last;
    endfunction

    // A clear that may or may not have happened before the count last
    function void clear_maybe(int last);
      base_high = last;
    endfunction

    // Both counters read with the block drained must match one clear point
    function string check_counters(longint conflicts, longint extras);
      int n = next_index;
      int low = -1;
      int high = -1;
      for (int j = base_low; j <= base_high && j <= n; j++)
        if (conflict_sum[n] - conflict_sum[j] == conflicts && extra_sum[n] - extra_sum[j] == extras) begin
          if (low < 0) low = j;
          high = j;
        end
      if (low < 0)
        return $sformatf("counters read %0d and %0d, expected %0d and %0d", conflicts, extras,
                         conflict_sum[n] - conflict_sum[base_high], extra_sum[n] - extra_sum[base_high]);
      base_low = low;
      base_high = high;
      return "";
    endfunction

    // A counter read with traffic in flight lies between its values at two edges.
    // started is a count of tiles known to have started issue when the access began.
    function string check_counter_during(bit extra, longint value, int started);
      int n = next_index;
      longint upper;
      longint lower;
      upper = extra ? extra_sum[n] - extra_sum[base_low] : conflict_sum[n] - conflict_sum[base_low];
      lower = upper;
      for (int j = base_low; j <= base_high && j <= n; j++) begin
        int m = started > j ? started : j;
        longint below = extra ? extra_sum[m] - extra_sum[j] : conflict_sum[m] - conflict_sum[j];
        if (below < lower) lower = below;
      end
      if (value < lower || value > upper)
        return $sformatf("%s read %0d during traffic, outside %0d to %0d",
                         extra ? "EXTRA_CYCLES" : "CONFLICT_TILES", value, lower, upper);
      return "";
    endfunction

  endclass

endpackage
