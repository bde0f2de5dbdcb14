`timescale 1ns / 1ps

// Memory side of one channel
module pfc_memory_model
  import pfc_bench_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_rst_n,
  input  logic         txc,
  input  logic [48:0]  tx_lane,
  input  logic         rx_clk,
  output logic [153:0] rx_lane
);

  localparam int SHUFFLE_WINDOW = 8;
  localparam int STALE_SETS = 4;
  localparam int REQUEST_STOP_CYCLES = 12;
  localparam int CREDIT_LIMIT = 8;
  localparam int SINGLE_COST = 4;
  localparam int PAIR_COST = 8;
  localparam int SETTLE_CYCLES = 64;
  localparam int LATE_STALE_CYCLES = 10;

  typedef struct {
    longint      requested;
    int          slot;
    logic [33:0] tile;
    logic        epoch;
    bit          first_fetch;
    int          beats_left;
    bit          lost;
    bit          poisoned;
    logic [3:0]  kept;
    int          kind;
  } flight_t;

  typedef struct {
    longint due;
    int     flight;
  } due_t;

  typedef struct {
    int           flight;
    logic [153:0] lane;
  } beat_t;

  typedef struct {
    int slot;
    int beat;
  } stale_t;

  typedef struct {
    longint due;
    beat_t  beat;
  } slow_t;

  typedef struct {
    int           offset;
    logic [153:0] lane;
  } directed_t;

  longint core_cycle = 0;
  longint link_reset_cycle = 0;
  logic expected_epoch = 1'b0;
  flight_t flights [int];
  int next_flight = 0;
  due_t due_queue [$];
  beat_t beats [$];
  longint awaiting_timeout [$];
  int running_timeouts_min = 0;
  int running_timeouts_max = 0;
  bit slot_busy [64];
  bit fetched_before [logic [33:0]];
  bit injected_tile [logic [33:0]];
  injection_t own_injections [$];
  int stale_sets_left = 0;
  bit stale_first = 0;
  int stale_slots [$];
  stale_t stale_plan [$];
  logic [511:0] stale_tile = '0;
  due_t held_queue [$];
  logic [63:0] garbage_state = 64'h0;
  bit checks_armed = 0;
  int credit = CREDIT_LIMIT;
  longint credit_cycle = 0;
  bit pairs_seen [logic [33:0]];

  // Directed cases
  slow_t slow_queue [$];
  int held_flights = 0;
  bit reset_asked = 0;
  int settle_count = 0;
  directed_t directed_plan [$];
  directed_t directed_next [$];
  int rx_since_release = 0;
  int fetch_count [logic [33:0]];
  int first_slot [logic [33:0]];
  bit slot_used [64];
  int resets_reached = 0;

  initial begin
    rx_lane = '0;
    garbage_state = 64'hC0FFEE00 + 64'(CHANNEL);
    foreach (slot_busy[s]) begin
      slot_busy[s] = 0;
      slot_used[s] = 0;
    end
  end

  task automatic load_injections();
    own_injections.delete();
    injected_tile.delete();
    foreach (injections[i]) begin
      if (injections[i].channel == CHANNEL) begin
        own_injections.push_back(injections[i]);
        injected_tile[injections[i].tile] = 1;
      end
    end
  endtask

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Index of the first injection of a kind on a tile, else -1
  function automatic int find_injection(input logic [33:0] tile, input int kind);
    foreach (own_injections[k])
      if (own_injections[k].tile == tile && own_injections[k].kind == kind)
        return k;
    return -1;
  endfunction

  // Timeouts
  // A slot that can only end by a timeout fires between T and 1.25 T after its request.
  // One caught by a link reset inside that span may end either way, so both bounds are kept.
  // Once WITHHELD has been read, eight of them have surely fired.
  function automatic void settle_timeouts(input bit end_of_run);
    longint age;
    longint low;
    longint high;
    int definite;
    int possible;
    low = longint'(slot_timeout_cycles);
    high = longint'(slot_timeout_cycles) + longint'(slot_timeout_cycles) / 4 + 16;
    definite = 0;
    possible = 0;
    foreach (awaiting_timeout[i]) begin
      age = core_cycle - awaiting_timeout[i];
      if (end_of_run || age >= high)
        definite++;
      else if (age >= low)
        possible++;
    end
    if (withheld_seen[CHANNEL] && running_timeouts_min + definite < 8) begin
      if (running_timeouts_min + definite + possible < 8)
        fail($sformatf("link %0d", CHANNEL), "WITHHELD was read with fewer than eight slots able to time out");
      possible -= 8 - running_timeouts_min - definite;
      definite = 8 - running_timeouts_min;
    end
    withheld_seen[CHANNEL] = 0;
    running_timeouts_min += definite;
    running_timeouts_max += definite + possible;
    link_stats[CHANNEL].timeouts_min += definite;
    link_stats[CHANNEL].timeouts_max += definite + possible;
    awaiting_timeout.delete();
    if (running_timeouts_min > link_stats[CHANNEL].withheld_min)
      link_stats[CHANNEL].withheld_min = running_timeouts_min;
    if (running_timeouts_max > link_stats[CHANNEL].withheld_max)
      link_stats[CHANNEL].withheld_max = running_timeouts_max;
  endfunction

  // Drop everything outstanding
  function automatic void drop_all(input bit keep_stale_slots);
    stale_slots.delete();
    if (keep_stale_slots)
      foreach (flights[id])
        stale_slots.push_back(flights[id].slot);
    flights.delete();
    due_queue.delete();
    held_queue.delete();
    beats.delete();
    slow_queue.delete();
    held_flights = 0;
    reset_asked = 0;
    settle_count = 0;
    foreach (slot_busy[s])
      slot_busy[s] = 0;
    stale_sets_left = 0;
    stale_first = 0;
    stale_plan.delete();
  endfunction

  // Core reset: the memory side is reset with it
  always @(negedge core_rst_n) begin
    drop_all(0);
    awaiting_timeout.delete();
    running_timeouts_min = 0;
    running_timeouts_max = 0;
    expected_epoch = 1'b0;
    credit = CREDIT_LIMIT;
    pairs_seen.delete();
    directed_plan.delete();
    directed_next.delete();
    outage[CHANNEL] = 1'b0;
    clear_link_stats(CHANNEL);
  end

  // Link reset alone
  always @(negedge rx_rst_n) begin
    if (core_rst_n) begin
      settle_timeouts(0);
      running_timeouts_min = 0;
      running_timeouts_max = 0;
      plan_late_beats();
      drop_all(1);
      outage[CHANNEL] = 1'b0;
      expected_epoch = ~expected_epoch;
      link_reset_cycle = core_cycle;
      link_stats[CHANNEL].link_resets++;
    end
  end

  // Old-epoch beats after a link reset: one in the first cycle, then whole tiles of another
  // address aimed at the oldest slots whose new requests are out. Their real returns are held
  // back within the slot timeout, so a design that takes the stale tile reads it as clean data.
  // A reset that a directed case asked for sends only the late beats of its held tile, so that
  // the case's own returns keep their timing.
  always @(posedge rx_rst_n) begin
    rx_since_release = 0;
    directed_plan = directed_next;
    directed_next.delete();
    if (directed_reset[CHANNEL]) begin
      directed_reset[CHANNEL] = 0;
    end else if (core_rst_n && checks_armed) begin
      stale_plan.delete();
      stale_plan.push_back('{slot: stale_slots.size() > 0 ? stale_slots[$urandom_range(stale_slots.size() - 1)]
                                                          : $urandom_range(63),
                             beat: $urandom_range(3)});
      stale_sets_left = STALE_SETS;
      stale_first = 1;
      stale_tile = tile_content(34'(splitmix_next(garbage_state)) & 34'h0_FFFF_FFFF);
    end
  end

  // Beats of a held tile that never came back go out after the release with the old epoch. A
  // hold sends beat b in the first rx cycle and beat b + 1 ten cycles later, and a split sends
  // beats 1 and 0 in the first two cycles.
  function automatic void plan_late_beats();
    logic [511:0] content;
    logic [153:0] lane;
    int k;
    int beat_numbers [2];
    int offsets [2];
    directed_next.delete();
    foreach (flights[id]) begin
      if (flights[id].kept != 4'h0) begin
        content = tile_content(flights[id].tile);
        if (flights[id].kind == KIND_SPLIT_RESET) begin
          beat_numbers = '{1, 0};
          offsets = '{0, 1};
        end else begin
          k = find_injection(flights[id].tile, KIND_HOLD_RESET);
          beat_numbers = '{own_injections[k].beat, (own_injections[k].beat + 1) % 4};
          offsets = '{0, LATE_STALE_CYCLES};
        end
        for (int i = 0; i < 2; i++) begin
          lane = {1'b1, flights[id].epoch, 6'(flights[id].slot), 2'(beat_numbers[i]),
                  content[128 * beat_numbers[i] +: 128], 16'h0};
          lane[15:0] = check_bits(lane);
          directed_next.push_back('{offset: offsets[i], lane: lane});
        end
      end
    end
  endfunction

  // Once a held tile is the only thing left on the link, and its neighbours' completions have
  // had time to cross, the link is reset.
  always @(posedge core_clk) begin
    bit idle;
    int length;
    if (held_flights > 0 && !reset_asked && rx_rst_n && core_rst_n) begin
      idle = due_queue.size() == 0 && beats.size() == 0 && slow_queue.size() == 0 && held_queue.size() == 0 &&
             flights.size() == held_flights;
      settle_count = idle ? settle_count + 1 : 0;
      if (settle_count >= SETTLE_CYCLES) begin
        length = 1;
        foreach (flights[id])
          if (flights[id].kept != 4'h0)
            length = own_injections[find_injection(flights[id].tile, flights[id].kind)].position;
        reset_asked = 1;
        resets_reached++;
        reset_request[CHANNEL] = length;
        $display("[%0.3f ns] link %0d reset for %0d rx cycles with a held tile", $realtime, CHANNEL, length);
      end
    end
  end

  function automatic void plan_stale_set();
    int order [4];
    int hold;
    due_t target;
    if (due_queue.size() == 0)
      return;
    target = due_queue.pop_front();
    hold = slot_timeout_cycles - latency_cycles - 200;
    if (hold > 300)
      hold = 300;
    if (hold > 0)
      target.due += longint'(hold);
    held_queue.push_back(target);
    order = '{0, 1, 2, 3};
    order.shuffle();
    for (int i = 0; i < 4; i++)
      stale_plan.push_back('{slot: flights[target.flight].slot, beat: order[i]});
    stale_sets_left--;
    link_stats[CHANNEL].stale_tiles++;
  endfunction

  // Requests, sampled mid-eye on the falling edge of txc
  always @(negedge txc) begin
    if (checks_armed && core_rst_n)
      take_request(tx_lane);
  end

  // A request may leave only when the link's pacing credit covers it
  function automatic void check_pacing(input bit pair);
    longint available;
    int cost;
    available = longint'(credit) + core_cycle - credit_cycle;
    if (available > CREDIT_LIMIT)
      available = CREDIT_LIMIT;
    cost = pair ? PAIR_COST : SINGLE_COST;
    if (available < cost)
      fail($sformatf("link %0d", CHANNEL), $sformatf("%s request leaves with a pacing credit of %0d",
                                                    pair ? "paired" : "single", available));
    credit = available < cost ? 0 : int'(available) - cost;
    credit_cycle = core_cycle;
  endfunction

  function automatic void check_pairing(input logic [48:0] lane);
    logic [33:0] key;
    key = {2'(CHANNEL), lane[33:2]};
    if (!lane[46] || !pairs_exact[CHANNEL])
      return;
    if (!expected_pairs.exists(key))
      fail($sformatf("link %0d", CHANNEL), $sformatf("paired request at 0x%08h is not a predicted pair", lane[33:2]));
    else if (pairs_seen.exists(key))
      fail($sformatf("link %0d", CHANNEL), $sformatf("pair at 0x%08h requested twice", lane[33:2]));
    pairs_seen[key] = 1;
  endfunction

  function automatic void take_request(input logic [48:0] lane);
    logic [33:0] tiles [2];
    int slots [2];
    int count;
    bit drop;
    bit first;

    if (!lane[48]) begin
      if (lane != '0 && rx_rst_n)
        fail($sformatf("link %0d", CHANNEL), $sformatf("idle request lane is not all zeros: 0x%013h", lane));
      return;
    end

    count = lane[46] ? 2 : 1;
    link_stats[CHANNEL].requests++;
    link_stats[CHANNEL].tiles += count;
    if (lane[46])
      link_stats[CHANNEL].pairs++;
    progress++;
    last_request_cycle = core_cycle;
    check_pacing(lane[46]);

    // parity and fields
    if (^{lane[48:25], lane[1]} || ^{lane[24:2], lane[0]}) begin
      fail($sformatf("link %0d", CHANNEL), $sformatf("request parity error: 0x%013h", lane));
      return;
    end
    if (!lane[46] && lane[39:34] != 6'd0)
      fail($sformatf("link %0d", CHANNEL), "unpaired request with a nonzero second slot");
    if (lane[46] && lane[45:40] == lane[39:34])
      fail($sformatf("link %0d", CHANNEL), "paired request names one slot twice");
    if (lane[46] && lane[33:2] == 32'hFFFF_FFFF)
      fail($sformatf("link %0d", CHANNEL), "paired request crosses the address wrap");
    check_pairing(lane);

    // memory side in link reset
    if (!rx_rst_n) begin
      if (core_cycle > link_reset_cycle + longint'(REQUEST_STOP_CYCLES))
        fail($sformatf("link %0d", CHANNEL), "requests still leave long after the link reset was asserted");
      return;
    end

    if (lane[47] !== expected_epoch)
      fail($sformatf("link %0d", CHANNEL), $sformatf("request epoch %0d, expected %0d", lane[47], expected_epoch));

    tiles[0] = {lane[33:2], 2'(CHANNEL)};
    tiles[1] = {lane[33:2] + 32'd1, 2'(CHANNEL)};
    slots[0] = int'(lane[45:40]);
    slots[1] = int'(lane[39:34]);

    // slot reuse, injections
    drop = 0;
    for (int i = 0; i < count; i++) begin
      if (slot_busy[slots[i]])
        fail($sformatf("link %0d", CHANNEL), $sformatf("slot %0d requested again before its return ended", slots[i]));
      slot_busy[slots[i]] = 1;
      note_fetch(tiles[i], slots[i]);
      if (tiles[i][33:30] == 4'hF)
        link_stats[CHANNEL].overrun_tiles++;
      if (inject_errors && !fetched_before.exists(tiles[i]) && injected_tile.exists(tiles[i])) begin
        foreach (own_injections[k])
          if (own_injections[k].tile == tiles[i] && own_injections[k].kind == 5)
            drop = 1;
      end
    end

    // a dropped request's slots can only end by a timeout
    if (drop || outage[CHANNEL]) begin
      for (int i = 0; i < count; i++) begin
        fetched_before[tiles[i]] = 1;
        awaiting_timeout.push_back(core_cycle);
      end
      return;
    end

    for (int i = 0; i < count; i++) begin
      int latency;
      int k;
      first = !fetched_before.exists(tiles[i]);
      fetched_before[tiles[i]] = 1;
      flights[next_flight] = '{requested: core_cycle, slot: slots[i], tile: tiles[i], epoch: lane[47],
                               first_fetch: first, beats_left: 4, lost: 0, poisoned: 0, kept: 4'h0, kind: 0};
      latency = latency_cycles;
      if (first && injected_tile.exists(tiles[i])) begin
        if (find_injection(tiles[i], KIND_TIMED_DROP) >= 0) begin
          timed_request_time[tiles[i]] = $realtime - core_period_ns / 2.0;
          timed_timeout[tiles[i]] = slot_timeout_cycles;
          timed_groups[tiles[i]] = 0;
        end
        k = find_injection(tiles[i], KIND_LATENCY);
        if (k >= 0)
          latency = own_injections[k].position;
        if (find_injection(tiles[i], KIND_HOLD_RESET) >= 0) begin
          flights[next_flight].kept = 4'hF;
          flights[next_flight].kind = KIND_HOLD_RESET;
          held_flights++;
        end else if (find_injection(tiles[i], KIND_SPLIT_RESET) >= 0) begin
          flights[next_flight].kept = 4'h3;
          flights[next_flight].kind = KIND_SPLIT_RESET;
          held_flights++;
        end
      end
      schedule(core_cycle + longint'(latency), next_flight);
      next_flight++;
    end
  endfunction

  // Due list in time order, so that a tile with a latency of its own finds its place
  function automatic void schedule(input longint due, input int id);
    int place;
    place = due_queue.size();
    while (place > 0 && due_queue[place - 1].due > due)
      place--;
    due_queue.insert(place, '{due: due, flight: id});
  endfunction

  // Beats held back, in time order
  function automatic void hold_beat(input longint due, input beat_t beat);
    int place;
    place = slow_queue.size();
    while (place > 0 && slow_queue[place - 1].due > due)
      place--;
    slow_queue.insert(place, '{due: due, beat: beat});
  endfunction

  // Fetch counts and the slot checks of the directed cases
  function automatic void note_fetch(input logic [33:0] tile, input int slot);
    int k;
    bit first;
    first = !fetch_count.exists(tile);
    fetch_count[tile] = first ? 1 : fetch_count[tile] + 1;
    if (first && injected_tile.exists(tile)) begin
      first_slot[tile] = slot;
      k = find_injection(tile, KIND_SAME_SLOT);
      if (k >= 0) begin
        if (k == 0 || !first_slot.exists(own_injections[k - 1].tile))
          fail($sformatf("link %0d", CHANNEL), $sformatf("tile 0x%09h fetched before the tile whose slot it should take", tile));
        else if (first_slot[own_injections[k - 1].tile] != slot)
          fail($sformatf("link %0d", CHANNEL), $sformatf("case not reached: tile 0x%09h took slot %0d, not slot %0d of tile 0x%09h",
                                                        tile, slot, first_slot[own_injections[k - 1].tile],
                                                        own_injections[k - 1].tile));
      end
      if (find_injection(tile, KIND_REUSED_SLOT) >= 0 && !slot_used[slot])
        fail($sformatf("link %0d", CHANNEL), $sformatf("case not reached: tile 0x%09h took slot %0d, which held no tile before",
                                                      tile, slot));
    end
    slot_used[slot] = 1;
  endfunction

  // Beats of a tile whose latency has passed
  function automatic void release_flight(input int id, input realtime edge_time);
    logic [511:0] content;
    logic [153:0] lane;
    bit skip;
    int spacing;
    int k;
    content = tile_content(flights[id].tile);
    spacing = 0;
    if (flights[id].first_fetch && injected_tile.exists(flights[id].tile)) begin
      k = find_injection(flights[id].tile, KIND_SLOW);
      if (k >= 0)
        spacing = own_injections[k].position;
    end
    for (int b = 0; b < 4; b++) begin
      lane = {1'b1, flights[id].epoch, 6'(flights[id].slot), 2'(b), content[128 * b +: 128], 16'h0};
      lane[15:0] = check_bits(lane);
      skip = 0;
      if (inject_errors && flights[id].first_fetch && injected_tile.exists(flights[id].tile)) begin
        foreach (own_injections[k]) begin
          if (own_injections[k].tile == flights[id].tile && own_injections[k].beat == b) begin
            case (own_injections[k].kind)
              1: lane[own_injections[k].position] ^= 1'b1;
              2: lane[own_injections[k].position +: 2] ^= 2'b11;
              3: lane[15:14] ^= 2'b11;
              4, KIND_TIMED_DROP: skip = 1;
              default: ;
            endcase
          end
        end
      end
      if (skip) begin
        flights[id].lost = 1;
        flights[id].beats_left--;
      end else if (!flights[id].kept[b]) begin
        if (spacing > 0)
          hold_beat(core_cycle + longint'((3 - b) * spacing), '{flight: id, lane: lane});
        else
          beats.push_back('{flight: id, lane: lane});
      end
    end
    if (flights[id].beats_left == 0)
      finish_flight(id, edge_time);
  endfunction

  function automatic void finish_flight(input int id, input realtime edge_time);
    if (flights[id].lost) begin
      awaiting_timeout.push_back(flights[id].requested);
    end else begin
      if (flights[id].poisoned)
        link_stats[CHANNEL].poisoned++;
      slot_busy[flights[id].slot] = 0;
      last_beat_time[flights[id].tile] = edge_time;
    end
    flights.delete(id);
  endfunction

  function automatic void account_beat(input beat_t beat, input realtime edge_time);
    int result_a;
    int result_b;
    int id;
    id = beat.flight;
    result_a = classify_a(beat.lane);
    result_b = classify_b(beat.lane);
    link_stats[CHANNEL].beats_sent++;
    progress++;
    if (result_a == 1 || result_b == 1)
      link_stats[CHANNEL].corrected_max++;
    if (result_a == 2) begin
      link_stats[CHANNEL].dropped++;
      flights[id].lost = 1;
    end else begin
      if (result_a == 1 || result_b == 1)
        link_stats[CHANNEL].corrected_min++;
      if (result_b == 2)
        flights[id].poisoned = 1;
    end
    flights[id].beats_left--;
    if (flights[id].beats_left == 0)
      finish_flight(id, edge_time);
  endfunction

  function automatic logic [153:0] stale_beat();
    logic [153:0] lane;
    stale_t target;
    target = stale_plan.pop_front();
    lane = {1'b1, ~expected_epoch, 6'(target.slot), 2'(target.beat), stale_tile[128 * target.beat +: 128], 16'h0};
    lane[15:0] = check_bits(lane);
    link_stats[CHANNEL].stale_sent++;
    return lane;
  endfunction

  // Return link: one beat a cycle, launched just after the rising edge
  initial begin
    logic [153:0] next_lane;
    realtime edge_time;
    int pick;
    beat_t beat;
    due_t due;
    forever begin
      @(posedge rx_clk);
      edge_time = $realtime;
      next_lane = '0;
      if (core_rst_n && rx_rst_n) begin
        // For the latency check a record's tiles come back together and in reverse order, so
        // that each lane's first tile lands last and the block's last beat times the pipeline.
        if (latency_check) begin
          while (due_queue.size() > 0 && due_queue[$].due <= core_cycle) begin
            due = due_queue.pop_back();
            release_flight(due.flight, edge_time);
          end
        end else begin
          while (due_queue.size() > 0 && due_queue[0].due <= core_cycle) begin
            due = due_queue.pop_front();
            release_flight(due.flight, edge_time);
          end
        end
        while (held_queue.size() > 0 && held_queue[0].due <= core_cycle) begin
          due = held_queue.pop_front();
          release_flight(due.flight, edge_time);
        end
        while (slow_queue.size() > 0 && slow_queue[0].due <= core_cycle)
          beats.push_back(slow_queue.pop_front().beat);

        if (directed_plan.size() > 0 && directed_plan[0].offset == rx_since_release) begin
          next_lane = directed_plan.pop_front().lane;
          link_stats[CHANNEL].stale_sent++;
        end else if (stale_first) begin
          next_lane = stale_beat();
          stale_first = 0;
        end else if (beats.size() > 0) begin
          pick = 0;
          if (shuffle_beats)
            pick = $urandom_range((beats.size() < SHUFFLE_WINDOW ? beats.size() : SHUFFLE_WINDOW) - 1);
          beat = beats[pick];
          beats.delete(pick);
          next_lane = beat.lane;
          account_beat(beat, edge_time);
        end else begin
          if (stale_plan.size() == 0 && stale_sets_left > 0)
            plan_stale_set();
          if (stale_plan.size() > 0 && $urandom_range(1) == 0)
            next_lane = stale_beat();
        end
        rx_since_release++;
      end
      #0.02;
      rx_lane = next_lane;
    end
  end

  // End of run: nothing may still wait for a return
  function automatic void finish_run();
    int held_tiles;
    held_tiles = 0;
    foreach (own_injections[k])
      if (own_injections[k].kind inside {KIND_HOLD_RESET, KIND_SPLIT_RESET})
        held_tiles++;
    settle_timeouts(1);
    if (pairs_exact[CHANNEL])
      foreach (expected_pairs[key])
        if (key[33:32] == 2'(CHANNEL) && !pairs_seen.exists(key))
          fail($sformatf("link %0d", CHANNEL), $sformatf("predicted pair at 0x%08h never requested", key[31:0]));
    if (flights.size() > 0 || due_queue.size() > 0 || held_queue.size() > 0 || beats.size() > 0 || slow_queue.size() > 0)
      fail($sformatf("link %0d", CHANNEL), $sformatf("%0d tiles still outstanding at the end", flights.size()));

    // every injection must have met its tile, and the directed counts must hold
    foreach (own_injections[k]) begin
      if (!fetch_count.exists(own_injections[k].tile))
        fail($sformatf("link %0d", CHANNEL), $sformatf("case not reached: tile 0x%09h of injection kind %0d never requested",
                                                      own_injections[k].tile, own_injections[k].kind));
      else if (own_injections[k].kind == KIND_FETCHES && fetch_count[own_injections[k].tile] != own_injections[k].position)
        fail($sformatf("link %0d", CHANNEL), $sformatf("tile 0x%09h requested %0d times, expected %0d",
                                                      own_injections[k].tile, fetch_count[own_injections[k].tile],
                                                      own_injections[k].position));
    end
    if (resets_reached != held_tiles)
      fail($sformatf("link %0d", CHANNEL), $sformatf("case not reached: %0d of %0d held tiles saw their link reset",
                                                    resets_reached, held_tiles));
    if (directed_plan.size() > 0 || directed_next.size() > 0)
      fail($sformatf("link %0d", CHANNEL), "late beats of a held tile never went out");
  endfunction

endmodule
