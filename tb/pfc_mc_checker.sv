`timescale 1ns / 1ps

// Motion-compensation port checker
module pfc_mc_checker
  import pfc_bench_pkg::*;
(
  input logic         core_clk,
  input logic         core_rst_n,
  input logic [3:0]   mc_valid,
  input logic [3:0]   mc_error,
  input logic [639:0] mc_samples,
  input logic         mc_end,
  input logic         mc_ready
);

  localparam logic [168:0] EMPTY = '1;
  localparam real LATENCY_LIMIT = 20.0;

  // From a timed-out slot's landing to its tile's last group at the port: 14 cycles to the
  // first group, as from a completion leaving the FIFO, and one cycle for each further group
  localparam real TIMEOUT_ALLOWANCE = 17.0;

  // Expected streams, one region of MAX_GROUPS a lane
  logic [168:0] expected [0:4 * MAX_GROUPS - 1];
  int expected_count [4];
  int expected_blocks = 0;
  int exact_blocks = 0;

  // Port state, cleared by a core reset
  bit armed = 0;
  bit checks_armed = 0;
  int position [4];
  int block_groups [4];
  bit [3:0] done = '0;
  bit end_missing_reported = 0;
  logic [7:0] head = '0;
  int end_count = 0;
  int groups = 0;
  int error_groups = 0;
  int ends_without_group = 0;
  int ends_held = 0;
  bit [3:0] error_lane_mask = '0;
  realtime first_group_time = 0;
  realtime last_group_time = 0;
  realtime last_end_time = 0;

  // Isolated-block latency
  bit head_presented = 0;
  realtime previous_retire_time = 0;
  real worst_latency = 0;
  int latency_checked = 0;
  int latency_skipped = 0;

  // Output snapshots for the hold rule
  logic [648:0] previous_outputs = '0;
  logic [648:0] falling_outputs = '0;
  bit previous_ready = 1;
  bit previous_out_of_reset = 0;
  bit reset_seen = 0;

  initial begin
    foreach (position[lane]) begin
      position[lane] = 0;
      block_groups[lane] = 0;
      expected_count[lane] = 0;
    end
  end

  function automatic logic [648:0] outputs();
    return {mc_valid, mc_error, mc_end, mc_samples};
  endfunction

  function automatic bit load_lane(input int lane, input string file, input int count);
    int region;
    region = lane * MAX_GROUPS;
    for (int i = 0; i <= count && i < MAX_GROUPS; i++)
      expected[region + i] = EMPTY;
    expected_count[lane] = count;
    if (count == 0)
      return 1;
    $readmemh(file, expected, region);
    if (expected[region + count - 1] === EMPTY)
      return 0;
    if (count < MAX_GROUPS && expected[region + count] !== EMPTY)
      return 0;
    return 1;
  endfunction

  function automatic void clear_port_state();
    foreach (position[lane]) begin
      position[lane] = 0;
      block_groups[lane] = 0;
    end
    done = '0;
    end_missing_reported = 0;
    head = '0;
    end_count = 0;
    groups = 0;
    error_groups = 0;
    ends_without_group = 0;
    head_presented = 0;
    previous_retire_time = $realtime;
  endfunction

  function automatic bit complete();
    foreach (position[lane])
      if (position[lane] < expected_count[lane])
        return 0;
    return end_count >= expected_blocks;
  endfunction

  function automatic logic [168:0] next_entry(input int lane);
    if (position[lane] >= expected_count[lane])
      return EMPTY;
    return expected[lane * MAX_GROUPS + position[lane]];
  endfunction

  // Latency from the rx edge of a block's last return beat to its first group
  function automatic void check_latency(input int block_index, input realtime launch);
    realtime latest;
    logic [33:0] tile;
    real cycles;
    latest = -1.0;
    if (block_index < block_tile_start.size()) begin
      for (int i = 0; i < block_tile_count[block_index]; i++) begin
        tile = block_tiles[block_tile_start[block_index] + i];
        if (last_beat_time.exists(tile) && last_beat_time[tile] > latest)
          latest = last_beat_time[tile];
      end
    end

    // every tile a hit, or a block that waited for the one ahead of it
    if (latest < 0.0 || latest < previous_retire_time) begin
      latency_skipped++;
      return;
    end
    cycles = (launch - latest) / core_period_ns;
    latency_checked++;
    if (cycles > worst_latency)
      worst_latency = cycles;
    if (cycles > LATENCY_LIMIT)
      fail("mc", $sformatf("block %0d: first group %0.1f core cycles after its last return beat, limit %0.0f",
                           block_index, cycles, LATENCY_LIMIT));
  endfunction

  // A tile that can only end by the timeout lands by the fifth quarter boundary after its
  // request, a quarter being T / 4 rounded up, so between T and 1.25 T for a multiple of four
  function automatic void check_timeout(input int lane, input logic [33:0] tile);
    real cycles;
    real limit;
    int timeout;
    timeout = timed_timeout[tile] == 0 ? 65536 : timed_timeout[tile];
    cycles = ($realtime - core_period_ns - timed_request_time[tile]) / core_period_ns;
    limit = real'(5 * ((timeout + 3) / 4)) + TIMEOUT_ALLOWANCE;
    if (cycles < real'(timeout) || cycles > limit)
      fail("mc", $sformatf("lane %0d group %0d of block %0d: tile 0x%09h leaves %0.1f core cycles after its request, SLOT_TIMEOUT %0d allows %0d to %0.1f",
                           lane, position[lane], head, tile, cycles, timeout, timeout, limit));
    timed_groups[tile]++;
    if (timed_groups[tile] == 4) begin
      $display("[%0.3f ns] tile 0x%09h timed out on lane %0d: last group %0.1f core cycles after its request, SLOT_TIMEOUT %0d, limit %0.1f",
               $realtime, tile, lane, cycles, timeout, limit);
      timed_request_time.delete(tile);
    end
  endfunction

  function automatic void take_group(input int lane);
    logic [168:0] entry;
    logic [159:0] samples;
    logic [33:0] tile;
    bit error_allowed;
    samples = mc_samples[160 * lane +: 160];
    entry = next_entry(lane);
    error_allowed = error_lane_mask[lane] && end_count >= exact_blocks;
    if (entry === EMPTY) begin
      fail("mc", $sformatf("lane %0d transfers a group beyond its expected %0d", lane, expected_count[lane]));
      return;
    end
    if (entry[168:161] != head)
      fail("mc", $sformatf("lane %0d group %0d belongs to block %0d but the head block is %0d",
                           lane, position[lane], entry[168:161], head));
    if (done[lane])
      fail("mc", $sformatf("lane %0d presents again after its last group of block %0d", lane, head));

    // an all-zero expected group stands for mc_error
    if (mc_error[lane]) begin
      error_groups++;
      if (samples != '0)
        fail("mc", $sformatf("lane %0d group %0d has mc_error with nonzero samples", lane, position[lane]));
      if (entry[159:0] != '0 && !error_allowed)
        fail("mc", $sformatf("lane %0d group %0d of block %0d carries mc_error but is expected clean",
                             lane, position[lane], head));
    end else if (entry[159:0] == '0) begin
      fail("mc", $sformatf("lane %0d group %0d of block %0d arrives without the expected mc_error",
                           lane, position[lane], head));
    end else if (samples != entry[159:0]) begin
      fail("mc", $sformatf("lane %0d group %0d of block %0d: samples %h, expected %h",
                           lane, position[lane], head, samples, entry[159:0]));
    end

    // a clean group needs a complete return of its tile before it
    tile = group_tile(end_count, lane, block_groups[lane]);
    if (!mc_error[lane] && tile !== '1 && !last_beat_time.exists(tile))
      fail("mc", $sformatf("lane %0d group %0d of block %0d leaves before tile 0x%09h has had all its beats",
                           lane, position[lane], head, tile));
    if (tile !== '1 && timed_request_time.exists(tile))
      check_timeout(lane, tile);

    if (entry[160])
      done[lane] = 1;
    block_groups[lane]++;
    position[lane]++;
    groups++;
    if (groups == 1)
      first_group_time = $realtime;
    last_group_time = $realtime;
  endfunction

  function automatic void take_end();
    logic [168:0] entry;
    if (end_count >= expected_blocks)
      fail("mc", $sformatf("mc_end beyond the expected %0d blocks", expected_blocks));
    for (int lane = 0; lane < 4; lane++) begin
      entry = next_entry(lane);
      if (!done[lane] && entry !== EMPTY && entry[168:161] == head)
        fail("mc", $sformatf("mc_end for block %0d before lane %0d delivered its last group", head, lane));
    end
    if (mc_valid == 4'h0)
      ends_without_group++;
    head = head + 8'd1;
    done = '0;
    foreach (block_groups[lane])
      block_groups[lane] = 0;
    end_missing_reported = 0;
    end_count++;
    head_presented = 0;
    previous_retire_time = $realtime;
    last_end_time = $realtime;
  endfunction

  // Reset: nothing is presented
  always @(posedge core_clk or negedge core_clk) begin
    if (checks_armed && !core_rst_n && (mc_valid != 4'h0 || mc_end))
      fail("mc", "mc_valid or mc_end asserted during core reset");
  end

  always @(negedge core_rst_n) begin
    reset_seen = 1;
    if (checks_armed) begin
      #0.05;
      if (mc_valid != 4'h0 || mc_end)
        fail("mc", "mc_valid or mc_end still asserted just after core reset asserted");
    end
  end

  always @(negedge core_clk)
    falling_outputs = outputs();

  always @(posedge core_clk) begin
    if (checks_armed && core_rst_n && !reset_seen && previous_out_of_reset) begin
      if (!previous_ready && outputs() != previous_outputs)
        fail("mc", "an mc_ output changed while mc_ready was low");
      if (outputs() != falling_outputs)
        fail("mc", "an mc_ output changed between clock edges");
    end

    if (checks_armed && core_rst_n && mc_end && !mc_ready)
      ends_held++;

    if (armed && core_rst_n) begin
      if (latency_check && mc_valid != 4'h0 && !head_presented) begin
        head_presented = 1;
        check_latency(end_count, $realtime - core_period_ns);
      end
      if (mc_ready) begin
        for (int lane = 0; lane < 4; lane++)
          if (mc_valid[lane])
            take_group(lane);
        if (mc_valid != 4'h0 || mc_end)
          progress++;
        if (mc_end) begin
          take_end();
        end else if (done == 4'hF && !end_missing_reported) begin
          fail("mc", $sformatf("block %0d ended on every lane without mc_end on that beat", head));
          end_missing_reported = 1;
        end
      end
    end

    previous_outputs = outputs();
    previous_ready = mc_ready;
    previous_out_of_reset = core_rst_n;
    reset_seen = !core_rst_n;
  end

endmodule
