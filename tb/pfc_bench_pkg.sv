`timescale 1ns / 1ps

// Shared testbench state, link codes and tile arithmetic
package pfc_bench_pkg;

  localparam int MAX_RECORDS = 65536;
  localparam int MAX_GROUPS = 131072;
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_INJECTIONS = 4096;
  localparam int MAX_PAIRS = 1024;
  localparam int ERROR_PRINT_LIMIT = 40;

  // Error reporting
  int errors = 0;

  function automatic void fail(input string source, input string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("[%0.3f ns] ERROR %s: %s", $realtime, source, message);
    if (errors == ERROR_PRINT_LIMIT)
      $display("[%0.3f ns] further errors are counted but not printed", $realtime);
  endfunction

  // Run settings
  real core_period_ns = 0.938;
  int latency_cycles = 150;
  bit shuffle_beats = 0;
  bit inject_errors = 0;
  bit latency_check = 0;
  int slot_timeout_cycles = 4096;
  int progress = 0;
  longint last_request_cycle = 0;

  // Pairing predicted by the case, and links that have stopped answering
  bit [3:0] pairs_exact = '0;
  bit expected_pairs [logic [33:0]];
  bit [3:0] outage = '0;

  // Injections and directed link behaviour, applied to the first fetch of a tile
  localparam int KIND_FLIP = 1;
  localparam int KIND_DOUBLE_A = 2;
  localparam int KIND_POISON_B = 3;
  localparam int KIND_DROP = 4;
  localparam int KIND_PARITY = 5;
  localparam int KIND_HOLD_RESET = 6;
  localparam int KIND_SPLIT_RESET = 7;
  localparam int KIND_SAME_SLOT = 8;
  localparam int KIND_SLOW = 9;
  localparam int KIND_LATENCY = 10;
  localparam int KIND_FETCHES = 11;
  localparam int KIND_QUEUE_RESET = 12;
  localparam int KIND_REUSED_SLOT = 13;
  localparam int KIND_TIMED_DROP = 14;
  localparam int KIND_LAST = 14;

  typedef struct {
    int          kind;
    int          channel;
    logic [33:0] tile;
    int          beat;
    int          position;
  } injection_t;

  injection_t injections [$];

  // Per-link statistics since the last core reset
  typedef struct {
    int requests;
    int pairs;
    int tiles;
    int beats_sent;
    int stale_sent;
    int stale_tiles;
    int link_resets;
    int corrected_min;
    int corrected_max;
    int dropped;
    int poisoned;
    int timeouts_min;
    int timeouts_max;
    int withheld_min;
    int withheld_max;
    int overrun_tiles;
  } link_stats_t;

  link_stats_t link_stats [4];
  bit withheld_seen [4];

  // Link resets asked for by the memory models and the record feeder, in rx cycles
  int reset_request [4] = '{default: 0};
  bit directed_reset [4] = '{default: 0};

  function automatic void clear_link_stats(input int channel);
    link_stats[channel] = '{default: 0};
  endfunction

  // Last return of every tile, for the latency check
  realtime last_beat_time [logic [33:0]];

  // Tiles that must time out: request time, the timeout in force and the groups seen so far
  realtime timed_request_time [logic [33:0]];
  int timed_timeout [logic [33:0]];
  int timed_groups [logic [33:0]];

  // SEC-DED codes
  logic [7:0]  code_column [74];
  logic [73:0] code_a_mask [8];
  logic [63:0] code_b_mask [8];

  function automatic void build_codes();
    int j;
    j = 0;
    for (int value = 1; value < 256; value++) begin
      if (j < 74 && $countones(value) >= 3 && $countones(value) % 2 == 1) begin
        code_column[j] = value[7:0];
        j++;
      end
    end
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 74; k++)
        code_a_mask[i][k] = code_column[k][i];
      for (int k = 0; k < 64; k++)
        code_b_mask[i][k] = code_column[k][i];
    end
  endfunction

  function automatic logic [73:0] code_a_word(input logic [153:0] lane);
    return {lane[153:144], lane[79:16]};
  endfunction

  function automatic logic [15:0] check_bits(input logic [153:0] lane);
    logic [73:0] a;
    logic [63:0] b;
    logic [15:0] check;
    a = code_a_word(lane);
    b = lane[143:80];
    for (int i = 0; i < 8; i++) begin
      check[i] = ^(a & code_a_mask[i]);
      check[8 + i] = ^(b & code_b_mask[i]);
    end
    return check;
  endfunction

  // 0 clean, 1 corrected, 2 uncorrectable
  function automatic int classify_syndrome(input logic [7:0] syndrome, input int data_bits);
    if (syndrome == 8'h00)
      return 0;
    if ($countones(syndrome) == 1)
      return 1;
    for (int j = 0; j < data_bits; j++)
      if (code_column[j] == syndrome)
        return 1;
    return 2;
  endfunction

  function automatic int classify_a(input logic [153:0] lane);
    logic [15:0] check;
    check = check_bits(lane);
    return classify_syndrome(check[7:0] ^ lane[7:0], 74);
  endfunction

  function automatic int classify_b(input logic [153:0] lane);
    logic [15:0] check;
    check = check_bits(lane);
    return classify_syndrome(check[15:8] ^ lane[15:8], 64);
  endfunction

  // Tile generator
  function automatic logic [63:0] splitmix_next(inout logic [63:0] state);
    logic [63:0] t;
    state = state + 64'h9E3779B97F4A7C15;
    t = state;
    t = t ^ (t >> 30);
    t = t * 64'hBF58476D1CE4E5B9;
    t = t ^ (t >> 27);
    t = t * 64'h94D049BB133111EB;
    t = t ^ (t >> 31);
    return t;
  endfunction

  function automatic logic [511:0] tile_content(input logic [33:0] address);
    logic [63:0] state;
    logic [63:0] header_widths;
    logic [63:0] header_bases;
    logic [63:0] word;
    logic [511:0] tile;
    int width [4];
    int residual_bits;
    int filled;
    state = {30'b0, address};
    header_widths = splitmix_next(state);
    header_bases = splitmix_next(state);
    tile = '0;
    residual_bits = 0;
    for (int g = 0; g < 4; g++) begin
      width[g] = int'((header_widths >> (4 * g)) & 64'h7);
      residual_bits += 16 * width[g];
    end

    // an overrun tile keeps the generated fill and only its first width field changes
    if (address[33:30] == 4'hF)
      width[0] = 11;
    for (int g = 0; g < 4; g++) begin
      tile[16 * g +: 10] = header_bases[10 * g +: 10];
      tile[16 * g + 10 +: 4] = width[g][3:0];
    end
    filled = 0;
    while (filled < residual_bits) begin
      word = splitmix_next(state);
      for (int i = 0; i < 64; i++)
        if (filled + i < residual_bits)
          tile[64 + filled + i] = word[i];
      filled += 64;
    end
    return tile;
  endfunction

  // Records
  function automatic bit record_error(input logic [127:0] record);
    return record[127:112] != 16'h0 || record[28:26] < 3'd2 || record[31:29] < 3'd2;
  endfunction

  function automatic int record_blocks(input logic [127:0] record);
    int width;
    int height;
    int lists;
    if (record_error(record))
      return 0;
    width = 1 << record[28:26];
    height = 1 << record[31:29];
    lists = int'(record[32]) + int'(record[33]);
    return (width / (width < 16 ? width : 16)) * (height / (height < 16 ? height : 16)) * lists * 2;
  endfunction

  // Picture configuration as written over APB
  int picture_width = 0;
  int picture_height = 0;
  longint luma_base [8] = '{default: 0};
  longint chroma_base [8] = '{default: 0};
  longint stride [8] = '{default: 0};

  function automatic void note_config_write(input logic [11:0] address, input logic [31:0] data);
    int entry;
    entry = int'(address[6:4]);
    if (address == 12'h008) begin
      picture_width = int'(data[12:0]);
      picture_height = int'(data[28:16]);
    end
    if (address == 12'h00C)
      slot_timeout_cycles = int'(data[15:0]);
    if (address[11:8] == 4'h1 && address[7] == 1'b0) begin
      case (address[3:0])
        4'h0: luma_base[entry] = longint'({data, 2'b00});
        4'h4: chroma_base[entry] = longint'({data, 2'b00});
        4'h8: stride[entry] = longint'({data[15:2], 2'b00});
        default: ;
      endcase
    end
  endfunction

  // Tiles of every block, in block order since the last core reset
  logic [33:0] block_tiles [$];
  int block_tile_start [$];
  int block_tile_count [$];

  function automatic void clear_blocks();
    block_tiles.delete();
    block_tile_start.delete();
    block_tile_count.delete();
  endfunction

  function automatic int clamp(input int value, input int low, input int high);
    if (value < low)
      return low;
    if (value > high)
      return high;
    return value;
  endfunction

  // Tiles of one record, block after block
  logic [33:0] record_tile_list [$];
  int record_block_sizes [$];

  function automatic void add_region(input longint base, input longint pitch,
                                     input int c0, input int c1, input int r0, input int r1);
    for (int r = r0; r <= r1; r++)
      for (int c = c0; c <= c1; c++)
        record_tile_list.push_back(34'(base + longint'(r) * pitch + longint'(c)));
    record_block_sizes.push_back((r1 - r0 + 1) * (c1 - c0 + 1));
  endfunction

  function automatic void list_record_tiles(input logic [127:0] record);
    int width;
    int height;
    int sub_width;
    int sub_height;
    int bx;
    int by;
    int picture;
    int mv_x;
    int mv_y;
    int x0;
    int x1;
    int y0;
    int y1;
    record_tile_list.delete();
    record_block_sizes.delete();
    if (record_error(record))
      return;
    width = 1 << record[28:26];
    height = 1 << record[31:29];
    sub_width = width < 16 ? width : 16;
    sub_height = height < 16 ? height : 16;
    for (int sy = 0; sy < height / sub_height; sy++) begin
      for (int sx = 0; sx < width / sub_width; sx++) begin
        bx = int'(record[12:0]) + sx * sub_width;
        by = int'(record[25:13]) + sy * sub_height;
        for (int list = 0; list < 2; list++) begin
          if (record[32 + list]) begin
            picture = int'(record[34 + 3 * list +: 3]);
            mv_x = int'($signed(record[40 + 36 * list +: 18]));
            mv_y = int'($signed(record[58 + 36 * list +: 18]));

            // luma
            x0 = clamp(bx + (mv_x >>> 4) - 3, 0, picture_width - 1);
            x1 = clamp(bx + (mv_x >>> 4) + sub_width + 3, 0, picture_width - 1);
            y0 = clamp(by + (mv_y >>> 4) - 3, 0, picture_height - 1);
            y1 = clamp(by + (mv_y >>> 4) + sub_height + 3, 0, picture_height - 1);
            add_region(luma_base[picture], stride[picture], x0 >> 3, x1 >> 3, y0 >> 3, y1 >> 3);

            // chroma, in sample pairs of the interleaved plane
            x0 = clamp(bx / 2 + (mv_x >>> 5) - 1, 0, picture_width / 2 - 1);
            x1 = clamp(bx / 2 + (mv_x >>> 5) + sub_width / 2 + 1, 0, picture_width / 2 - 1);
            y0 = clamp(by / 2 + (mv_y >>> 5) - 1, 0, picture_height / 2 - 1);
            y1 = clamp(by / 2 + (mv_y >>> 5) + sub_height / 2 + 1, 0, picture_height / 2 - 1);
            add_region(chroma_base[picture], stride[picture], (2 * x0) >> 3, (2 * x1 + 1) >> 3,
                       y0 >> 3, y1 >> 3);
          end
        end
      end
    end
  endfunction

  function automatic void map_record(input logic [127:0] record);
    int next;
    list_record_tiles(record);
    next = 0;
    foreach (record_block_sizes[b]) begin
      block_tile_start.push_back(block_tiles.size());
      block_tile_count.push_back(record_block_sizes[b]);
      for (int i = 0; i < record_block_sizes[b]; i++)
        block_tiles.push_back(record_tile_list[next + i]);
      next += record_block_sizes[b];
    end
  endfunction

  // Tile of the group that lane N delivers as the given group of a block
  function automatic logic [33:0] group_tile(input int block_index, input int lane, input int group_index);
    int seen;
    logic [33:0] tile;
    seen = 0;
    if (block_index >= block_tile_start.size())
      return '1;
    for (int i = 0; i < block_tile_count[block_index]; i++) begin
      tile = block_tiles[block_tile_start[block_index] + i];
      if (tile[1:0] == 2'(lane)) begin
        if (seen == group_index / 4)
          return tile;
        seen++;
      end
    end
    return '1;
  endfunction

endpackage
