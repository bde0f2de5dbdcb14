// One lane of the tile tracker, above its partition.
// Each mapper row passes three stages: the lane's tile is compared with the eight recent-list
// entries, a hit or a free slot is selected, and the entries, slot counts and the block's
// descriptor are updated. A miss queues a fetch to the partition. The descriptors are read back in
// block order and become emits, one per tile or one empty emit, once the block's fetches are taken.
module pfc_lane_slice #(
  parameter logic [1:0] LANE = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Mapper rows
  input  logic        row_valid,
  input  logic        row_first,
  input  logic        row_last,
  input  logic        row_tile_valid,
  input  logic [31:0] row_address,
  input  logic [31:0] row_next_address,
  input  logic        row_next_group,
  output logic        lane_ready,

  // Partition, top to partition
  input  logic [15:0] timeout_cycles,
  output logic [15:0] channel_timeout_cycles,
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [33:0] fetch_tile,
  output logic [5:0]  fetch_slot,
  output logic        emit_valid,
  input  logic        emit_ready,
  output logic [5:0]  emit_slot,
  output logic [7:0]  emit_block,
  output logic        emit_empty,
  output logic        emit_last,

  // Partition, notices and counter events
  input  logic        read_valid,
  input  logic [5:0]  read_slot,
  input  logic        poison_valid,
  input  logic [5:0]  poison_slot,
  input  logic        poison_withhold,
  input  logic        link_reset,
  input  logic        status_request,
  input  logic        status_pair,
  input  logic        status_timeout,
  input  logic        status_poisoned,
  input  logic        status_overrun,
  input  logic [1:0]  status_corrected,
  input  logic [1:0]  status_dropped,

  // Counter events to the registers
  output logic        tile_use,
  output logic        hit,
  output logic        withheld_event,
  output logic        lane_link_reset,
  output logic        lane_request,
  output logic        lane_pair,
  output logic        lane_timeout,
  output logic        lane_poisoned,
  output logic        lane_overrun,
  output logic [1:0]  lane_corrected,
  output logic [1:0]  lane_dropped
);

  localparam int ENTRIES = 8;
  localparam int SLOTS = 64;
  localparam int FETCH_DEPTH = 6;

  // The mapper issues a row in the cycle after it sees lane_ready, and lane_ready lags the busy
  // bits by two cycles and the fetch FIFO by one. Up to seven rows can therefore take a slot after
  // the busy bits that lane_ready was made from, and six can push a fetch after the FIFO count.
  localparam int SLOT_RESERVE = 7;
  localparam int FETCH_RESERVE = 6;

  // Partition notices and counter events
  logic       read_notice;
  logic [5:0] read_notice_slot;
  logic       poison_notice;
  logic [5:0] poison_notice_slot;
  logic       poison_notice_withhold;
  logic       link_reset_notice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_notice <= 1'b0;
      poison_notice <= 1'b0;
      link_reset_notice <= 1'b0;
      lane_request <= 1'b0;
      lane_pair <= 1'b0;
      lane_timeout <= 1'b0;
      lane_poisoned <= 1'b0;
      lane_overrun <= 1'b0;
      lane_corrected <= 2'd0;
      lane_dropped <= 2'd0;
    end else begin
      read_notice <= read_valid;
      poison_notice <= poison_valid;
      link_reset_notice <= link_reset;
      lane_request <= status_request;
      lane_pair <= status_pair;
      lane_timeout <= status_timeout;
      lane_poisoned <= status_poisoned;
      lane_overrun <= status_overrun;
      lane_corrected <= status_corrected;
      lane_dropped <= status_dropped;
    end
  end

  always_ff @(posedge clk) begin
    read_notice_slot <= read_slot;
    poison_notice_slot <= poison_slot;
    poison_notice_withhold <= poison_withhold;
  end

  // Each lane keeps its own copy of the timeout beside its partition. The flow keeps
  // pfc_lane_register whole, because synthesis otherwise merges the four lanes' copies into one
  // register that is 375 ps from the far partitions.
  pfc_lane_register #(
    .WIDTH(16)
  ) u_timeout_copy (
    .clk  (clk),
    .data (timeout_cycles),
    .value(channel_timeout_cycles)
  );

  assign lane_link_reset = link_reset_notice;

  // Tables
  logic [ENTRIES-1:0]       entry_valid;
  logic [31:0]              entry_address [ENTRIES];
  logic [5:0]               entry_slot [ENTRIES];
  logic [3:0]               entry_count [ENTRIES];
  logic [2:0]               replace_pointer;
  logic [3:0]               slot_count [SLOTS];
  logic [SLOTS-1:0]         slot_busy;
  logic [SLOTS-1:0]         slot_withheld;
  logic [6:0]               withheld_total;

  // Pipeline registers, lookup stage
  logic        lookup_valid;
  logic        lookup_tile;
  logic        lookup_first;
  logic        lookup_last;
  logic [31:0] lookup_address;
  logic [31:0] lookup_address_inverted;

  // Select stage
  logic               select_valid;
  logic               select_tile;
  logic               select_first;
  logic               select_last;
  logic [31:0]        select_address;
  logic [ENTRIES-1:0] select_match;
  logic               select_same_ahead;

  // Update stage
  logic               update_valid;
  logic               update_tile;
  logic [7:0]         update_block;
  logic               update_first;
  logic               update_last;
  logic [31:0]        update_address;
  logic [31:0]        update_address_inverted;
  logic               update_hit;
  logic               update_allocate;
  logic               update_advance;
  logic [ENTRIES-1:0] update_entry;
  logic [5:0]         update_slot;

  // Row capture
  // The mapped flops (DFFHQNx1) have only an inverted output, so the addresses of the lookup and
  // update stages are stored as their complements. A plain copy of a register then needs no
  // inverter.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_tile <= 1'b0;
    end else begin
      lookup_valid <= row_valid;
      lookup_tile <= row_valid & row_tile_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_first <= row_first;
    lookup_last <= row_last;
    lookup_address_inverted <= ~(row_next_group ? row_next_address : row_address);
  end

  assign lookup_address = ~lookup_address_inverted;

  // Lookup stage: compare with the entries
  // The row in the update stage writes its entry at the end of this cycle, so its address is
  // compared in place of the entry it replaces.
  logic [ENTRIES-1:0] entry_write;
  logic [ENTRIES-1:0] lookup_match;
  logic               lookup_same_update;

  assign entry_write = update_allocate ? update_entry : '0;
  assign lookup_same_update = lookup_address == update_address;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (entry_write[j]) begin
        lookup_match[j] = lookup_same_update;
      end else begin
        lookup_match[j] = lookup_address == entry_address[j];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_tile <= 1'b0;
    end else begin
      select_valid <= lookup_valid;
      select_tile <= lookup_tile;
    end
  end

  always_ff @(posedge clk) begin
    select_first <= lookup_first;
    select_last <= lookup_last;
    select_address <= lookup_address;
    select_match <= lookup_match;
    select_same_ahead <= lookup_address == select_address;
  end

  // Entry next state
  // The select stage decides on the tables as they will stand after this cycle's update and
  // notices. That is the bypass between back-to-back rows: a row that misses in the update
  // stage is seen here through select_same_ahead, its slot through update_slot, and its hit
  // through the counts.
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_read;
  logic [ENTRIES-1:0] entry_poison;
  logic [ENTRIES-1:0] entry_freed;
  logic [ENTRIES-1:0] entry_valid_next;
  logic [3:0]         entry_count_next [ENTRIES];
  logic [5:0]         entry_slot_next [ENTRIES];

  assign entry_hit = update_hit ? update_entry : '0;

  // A read notice that takes a slot's count to zero clears the entry naming it, unless a hit on
  // that slot in the same cycle keeps it live.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      entry_read[j] = read_notice & (entry_slot[j] == read_notice_slot);
      entry_poison[j] = poison_notice & (entry_slot[j] == poison_notice_slot);
      entry_freed[j] = entry_read[j] & (entry_count[j] == 4'd1) & ~entry_hit[j];
      entry_valid_next[j] = entry_write[j] | (entry_valid[j] & ~entry_freed[j] & ~entry_poison[j]);
      if (entry_write[j]) begin
        entry_count_next[j] = 4'd1;
        entry_slot_next[j] = update_slot;
      end else begin
        entry_count_next[j] = entry_count[j] + 4'(entry_hit[j]) - 4'(entry_read[j]);
        entry_slot_next[j] = entry_slot[j];
      end
    end
  end

  // Select stage: hit, saturated match or replacement
  logic [ENTRIES-1:0] select_candidate;
  logic [ENTRIES-1:0] hit_candidate;
  logic [ENTRIES-1:0] saturated_candidate;
  logic [ENTRIES-1:0] replace_entry;
  logic [2:0]         replace_pointer_next;
  logic [5:0]         hit_slot;
  logic               any_hit;
  logic               any_saturated;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      if (entry_write[j]) begin
        select_candidate[j] = select_same_ahead;
      end else begin
        select_candidate[j] = select_match[j] & entry_valid_next[j];
      end
      hit_candidate[j] = select_candidate[j] & (entry_count_next[j] != 4'd15);
      saturated_candidate[j] = select_candidate[j] & (entry_count_next[j] == 4'd15);
    end
  end

  // The bank never holds two valid entries for one tile, so at most one candidate is set
  assign any_hit = hit_candidate != '0;
  assign any_saturated = saturated_candidate != '0;
  assign replace_pointer_next = replace_pointer + 3'(update_advance);

  always_comb begin
    hit_slot = 6'd0;
    for (int j = 0; j < ENTRIES; j++) begin
      hit_slot = hit_slot | (hit_candidate[j] ? entry_slot_next[j] : 6'd0);
    end
  end

  always_comb begin
    replace_entry = '0;
    replace_entry[replace_pointer_next] = 1'b1;
  end

  // Free slot
  // The lowest and the highest free slot are found a cycle ahead, from the busy bits and the slot
  // that the update stage takes. The slot that the next update stage takes came from the same set,
  // so the select stage uses the highest one when the lowest is being taken. A slot freed
  // meanwhile becomes a candidate a cycle later.
  logic [SLOTS-1:0] slot_allocate;
  logic [SLOTS-1:0] slot_free;
  logic [7:0]       group_has_free;
  logic [2:0]       group_low [8];
  logic [2:0]       group_high [8];
  logic [7:0]       low_group;
  logic [7:0]       high_group;
  logic [5:0]       free_low;
  logic [5:0]       free_high;
  logic [5:0]       free_low_next;
  logic [5:0]       free_high_next;
  logic [5:0]       free_slot;

  // One-hot lowest and highest set bits, written flat so that no carry chain forms
  function automatic logic [7:0] lowest_bit(logic [7:0] bits);
    for (int b = 0; b < 8; b++) begin
      lowest_bit[b] = bits[b] & ((bits & ((8'd1 << b) - 8'd1)) == 8'd0);
    end
  endfunction

  function automatic logic [7:0] highest_bit(logic [7:0] bits);
    for (int b = 0; b < 8; b++) begin
      highest_bit[b] = bits[b] & ((bits >> b) == 8'd1);
    end
  endfunction

  function automatic logic [2:0] encode(logic [7:0] one_hot);
    encode = 3'd0;
    for (int b = 0; b < 8; b++) begin
      encode = encode | (one_hot[b] ? 3'(b) : 3'd0);
    end
  endfunction

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_allocate[i] = update_allocate & (update_slot == 6'(i));
    end
  end

  assign slot_free = ~(slot_busy | slot_allocate);

  // Searched in eight groups of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_has_free[g] = slot_free[8 * g +: 8] != 8'd0;
      group_low[g] = encode(lowest_bit(slot_free[8 * g +: 8]));
      group_high[g] = encode(highest_bit(slot_free[8 * g +: 8]));
    end
  end

  assign low_group = lowest_bit(group_has_free);
  assign high_group = highest_bit(group_has_free);

  always_comb begin
    logic [2:0] low_in_group;
    logic [2:0] high_in_group;
    low_in_group = 3'd0;
    high_in_group = 3'd0;
    for (int g = 0; g < 8; g++) begin
      low_in_group = low_in_group | (low_group[g] ? group_low[g] : 3'd0);
      high_in_group = high_in_group | (high_group[g] ? group_high[g] : 3'd0);
    end
    free_low_next = {encode(low_group), low_in_group};
    free_high_next = {encode(high_group), high_in_group};
  end

  always_ff @(posedge clk) begin
    free_low <= free_low_next;
    free_high <= free_high_next;
  end

  assign free_slot = (update_allocate && update_slot == free_low) ? free_high : free_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      update_tile <= 1'b0;
      update_hit <= 1'b0;
      update_allocate <= 1'b0;
      update_advance <= 1'b0;
    end else begin
      update_valid <= select_valid;
      update_tile <= select_tile;
      update_hit <= select_tile & any_hit;
      update_allocate <= select_tile & ~any_hit;
      update_advance <= select_tile & ~any_hit & ~any_saturated;
    end
  end

  always_ff @(posedge clk) begin
    update_first <= select_first;
    update_last <= select_last;
    update_address_inverted <= ~select_address;
    if (any_hit) begin
      update_entry <= hit_candidate;
      update_slot <= hit_slot;
    end else if (any_saturated) begin
      update_entry <= saturated_candidate;
      update_slot <= free_slot;
    end else begin
      update_entry <= replace_entry;
      update_slot <= free_slot;
    end
  end

  assign update_address = ~update_address_inverted;

  // Update stage: entries
  logic [ENTRIES-1:0] entry_clock;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      replace_pointer <= 3'd0;
    end else begin
      entry_valid <= entry_valid_next;
      replace_pointer <= replace_pointer_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < ENTRIES; j++) begin
      entry_count[j] <= entry_count_next[j];
    end
  end

  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    logic [31:0] address;
    logic [5:0]  slot;

    pfc_clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write[j]),
      .test_enable(scan_en),
      .gated_clk  (entry_clock[j])
    );

    always_ff @(posedge entry_clock[j]) begin
      address <= update_address;
      slot <= update_slot;
    end

    assign entry_address[j] = address;
    assign entry_slot[j] = slot;
  end

  // Update stage: slot counts
  // A hit and a read notice on one slot cancel, so the slot stays live. A withheld slot stays
  // busy at count zero until the link reset.
  logic [SLOTS-1:0] slot_withheld_next;
  logic [SLOTS-1:0] slot_busy_next;
  logic [3:0]       slot_count_next [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic increment;
      logic decrement;
      logic withhold;
      increment = update_hit & (update_slot == 6'(i));
      decrement = read_notice & (read_notice_slot == 6'(i));
      withhold = poison_notice & poison_notice_withhold & (poison_notice_slot == 6'(i));
      if (slot_allocate[i]) begin
        slot_count_next[i] = 4'd1;
      end else begin
        slot_count_next[i] = slot_count[i] + 4'(increment) - 4'(decrement);
      end
      slot_withheld_next[i] = ~link_reset_notice & (slot_withheld[i] | withhold);
      slot_busy_next[i] = slot_allocate[i] | (slot_busy[i] & ((slot_count_next[i] != 4'd0) | slot_withheld_next[i]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      slot_withheld <= '0;
    end else begin
      slot_busy <= slot_busy_next;
      slot_withheld <= slot_withheld_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_count[i] <= slot_count_next[i];
    end
  end

  // Withheld slots
  logic withhold_new;

  assign withhold_new = poison_notice & poison_notice_withhold & ~slot_withheld[poison_notice_slot];

  always_ff @(posedge clk) begin
    if (!rst_n || link_reset_notice) begin
      withheld_total <= 7'd0;
      withheld_event <= 1'b0;
    end else begin
      withheld_total <= withheld_total + 7'(withhold_new);
      withheld_event <= withhold_new & (withheld_total == 7'd7);
    end
  end

  // Hit and use counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tile_use <= 1'b0;
      hit <= 1'b0;
    end else begin
      tile_use <= update_tile;
      hit <= update_hit;
    end
  end

  // Fetch FIFO
  logic [31:0]            fetch_entry_address [FETCH_DEPTH];
  logic [5:0]             fetch_entry_slot [FETCH_DEPTH];
  logic [7:0]             fetch_entry_block [FETCH_DEPTH];
  logic [FETCH_DEPTH-1:0] fetch_entry_clock;
  logic [FETCH_DEPTH-1:0] fetch_entry_write;
  logic [2:0]             fetch_write_pointer;
  logic [2:0]             fetch_read_pointer;
  logic [3:0]             fetch_count;
  logic [31:0]            fetch_address_inverted;
  logic [5:0]             fetch_slot_inverted;
  logic [7:0]             fetch_block;
  logic                   fetch_output_free;
  logic                   fetch_bypass;
  logic                   fetch_from_memory;
  logic                   fetch_load;
  logic                   fetch_output_clock;
  logic                   fetch_push;
  logic                   fetch_pop;

  assign fetch_output_free = ~fetch_valid | fetch_ready;
  assign fetch_from_memory = fetch_output_free & (fetch_count != 4'd0);
  assign fetch_bypass = fetch_output_free & (fetch_count == 4'd0) & update_allocate;
  assign fetch_load = fetch_from_memory | fetch_bypass;
  assign fetch_push = update_allocate & ~fetch_bypass;
  assign fetch_pop = fetch_from_memory;

  always_comb begin
    for (int k = 0; k < FETCH_DEPTH; k++) begin
      fetch_entry_write[k] = fetch_push & (fetch_write_pointer == 3'(k));
    end
  end

  for (genvar k = 0; k < FETCH_DEPTH; k++) begin : g_fetch_entry
    logic [31:0] address;
    logic [5:0]  slot;
    logic [7:0]  block;

    pfc_clock_gate u_fetch_gate (
      .clk        (clk),
      .enable     (fetch_entry_write[k]),
      .test_enable(scan_en),
      .gated_clk  (fetch_entry_clock[k])
    );

    always_ff @(posedge fetch_entry_clock[k]) begin
      address <= update_address;
      slot <= update_slot;
      block <= update_block;
    end

    assign fetch_entry_address[k] = address;
    assign fetch_entry_slot[k] = slot;
    assign fetch_entry_block[k] = block;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_write_pointer <= 3'd0;
      fetch_read_pointer <= 3'd0;
      fetch_count <= 4'd0;
      fetch_valid <= 1'b0;
    end else begin
      if (fetch_push) begin
        fetch_write_pointer <= (fetch_write_pointer == 3'(FETCH_DEPTH - 1)) ? 3'd0 : fetch_write_pointer + 3'd1;
      end
      if (fetch_pop) begin
        fetch_read_pointer <= (fetch_read_pointer == 3'(FETCH_DEPTH - 1)) ? 3'd0 : fetch_read_pointer + 3'd1;
      end
      fetch_count <= fetch_count + 4'(fetch_push) - 4'(fetch_pop);
      fetch_valid <= fetch_load | ~fetch_output_free;
    end
  end

  // Fetch port stage
  // fetch_ready from the partition's flop only opens these enables and the read pointer. The
  // address and slot are stored inverted, like the stage addresses, so the port needs no inverters.
  pfc_clock_gate u_fetch_output_gate (
    .clk        (clk),
    .enable     (fetch_load),
    .test_enable(scan_en),
    .gated_clk  (fetch_output_clock)
  );

  always_ff @(posedge fetch_output_clock) begin
    if (fetch_bypass) begin
      fetch_address_inverted <= ~update_address;
      fetch_slot_inverted <= ~update_slot;
      fetch_block <= update_block;
    end else begin
      fetch_address_inverted <= ~fetch_entry_address[fetch_read_pointer];
      fetch_slot_inverted <= ~fetch_entry_slot[fetch_read_pointer];
      fetch_block <= fetch_entry_block[fetch_read_pointer];
    end
  end

  assign fetch_tile = {~fetch_address_inverted, LANE};
  assign fetch_slot = ~fetch_slot_inverted;

  // Ready to the mapper
  logic [3:0] free_count [8];
  logic [3:0] free_count_next [8];
  logic [6:0] free_total;
  logic [3:0] fetch_occupancy;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      free_count_next[g] = 4'd0;
      for (int b = 0; b < 8; b++) begin
        free_count_next[g] = free_count_next[g] + {3'd0, ~slot_busy[8 * g + b]};
      end
    end
  end

  always_comb begin
    free_total = 7'd0;
    for (int g = 0; g < 8; g++) begin
      free_total = free_total + 7'(free_count[g]);
    end
  end

  assign fetch_occupancy = fetch_count + 4'(fetch_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        free_count[g] <= 4'd8;
      end
      lane_ready <= 1'b0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        free_count[g] <= free_count_next[g];
      end
      lane_ready <= (free_total >= 7'(SLOT_RESERVE)) & (fetch_occupancy <= 4'(FETCH_DEPTH + 1 - FETCH_RESERVE));
    end
  end

  // Descriptor collection
  logic [2:0]      descriptor_count;
  logic [3:0][5:0] descriptor_slot;
  logic [2:0]      collected_count;
  logic [3:0][5:0] collected_slot;
  logic [2:0]      base_count;
  logic [1:0]      base_index;

  assign base_count = update_first ? 3'd0 : descriptor_count;
  assign collected_count = base_count + 3'(update_tile);
  assign base_index = base_count[1:0];

  always_comb begin
    collected_slot = descriptor_slot;
    if (update_tile) begin
      collected_slot[base_index] = update_slot;
    end
  end

  logic descriptor_clock;

  pfc_clock_gate u_descriptor_gate (
    .clk        (clk),
    .enable     (update_valid),
    .test_enable(scan_en),
    .gated_clk  (descriptor_clock)
  );

  always_ff @(posedge descriptor_clock) begin
    descriptor_count <= collected_count;
    descriptor_slot <= collected_slot;
  end

  // Descriptor macro port
  // A descriptor is written at its block's last row and always wins the port, because rows never
  // stall. Reads wait for a cycle without a write.
  logic        ram_enable;
  logic        ram_write_enable;
  logic [7:0]  ram_address_inverted;
  logic [26:0] ram_write_data_inverted;
  // Bits 63:27 of a descriptor word are written as zero and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        ram_write_request;
  logic        ram_read_request;
  logic        ram_reading;
  logic        ram_arriving;
  logic [8:0]  written_blocks;
  logic [8:0]  read_blocks;

  logic [26:0] queue_entry [2];
  logic        queue_write_pointer;
  logic        queue_read_pointer;
  logic [1:0]  queue_count;
  logic        queue_pop;

  assign ram_write_request = update_valid & update_last;
  assign ram_reading = ram_enable & ~ram_write_enable;
  assign ram_read_request = ~ram_write_request & (read_blocks != written_blocks)
                          & ((3'(queue_count) + 3'(ram_reading) + 3'(ram_arriving)) < 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_enable <= 1'b0;
      ram_write_enable <= 1'b0;
      ram_arriving <= 1'b0;
      written_blocks <= 9'd0;
      read_blocks <= 9'd0;
    end else begin
      ram_enable <= ram_write_request | ram_read_request;
      ram_write_enable <= ram_write_request;
      ram_arriving <= ram_reading;
      written_blocks <= written_blocks + 9'(ram_write_request);
      read_blocks <= read_blocks + 9'(ram_read_request);
    end
  end

  // Rows arrive in block order and every block writes its descriptor at its last row, so the
  // count of written blocks is the block number of the row in the update stage.
  assign update_block = written_blocks[7:0];

  // The write data also loads on reads, where the macro ignores it. Address and data are stored
  // inverted, like the stage addresses.
  logic ram_port_clock;

  pfc_clock_gate u_ram_port_gate (
    .clk        (clk),
    .enable     (ram_write_request | ram_read_request),
    .test_enable(scan_en),
    .gated_clk  (ram_port_clock)
  );

  always_ff @(posedge ram_port_clock) begin
    ram_address_inverted <= ~(ram_write_request ? update_block : read_blocks[7:0]);
    ram_write_data_inverted <= ~{collected_count, collected_slot};
  end

  pfc_desc_ram u_desc_ram (
    .clk         (clk),
    .enable      (ram_enable),
    .write_enable(ram_write_enable),
    .address     (~ram_address_inverted),
    .write_data  ({37'd0, ~ram_write_data_inverted}),
    .read_data   (ram_read_data)
  );

  // Descriptor queue
  for (genvar q = 0; q < 2; q++) begin : g_queue_entry
    logic        queue_clock;
    logic [26:0] descriptor;

    pfc_clock_gate u_queue_gate (
      .clk        (clk),
      .enable     (ram_arriving & (queue_write_pointer == q[0])),
      .test_enable(scan_en),
      .gated_clk  (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
      descriptor <= ram_read_data[26:0];
    end

    assign queue_entry[q] = descriptor;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_pointer <= 1'b0;
      queue_read_pointer <= 1'b0;
      queue_count <= 2'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer ^ ram_arriving;
      queue_read_pointer <= queue_read_pointer ^ queue_pop;
      queue_count <= queue_count + 2'(ram_arriving) - 2'(queue_pop);
    end
  end

  // Emit issue
  // Every fetch still waiting in the FIFO belongs to the head descriptor's block or a later one,
  // because earlier blocks have already emitted. So the emits of a block wait only while the
  // fetch port holds a fetch of that same block.
  logic [26:0] head_descriptor;
  logic [2:0]  head_count;
  logic [5:0]  head_slot;
  logic        head_empty;
  logic        head_final;
  logic [1:0]  emit_index;
  logic [7:0]  emit_block_next;
  logic        emit_allowed;
  logic        emit_load;

  assign head_descriptor = queue_entry[queue_read_pointer];
  assign head_count = head_descriptor[26:24];
  assign head_slot = head_descriptor[6 * emit_index +: 6];
  assign head_empty = head_count == 3'd0;
  assign head_final = head_empty | (3'(emit_index) == head_count - 3'd1);
  assign emit_allowed = (queue_count != 2'd0) & ~(fetch_valid & (fetch_block == emit_block_next));
  assign emit_load = emit_allowed & (~emit_valid | emit_ready);
  assign queue_pop = emit_load & head_final;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
      emit_index <= 2'd0;
      emit_block_next <= 8'd0;
    end else begin
      emit_valid <= emit_load | (emit_valid & ~emit_ready);
      if (emit_load) begin
        emit_index <= head_final ? 2'd0 : emit_index + 2'd1;
        emit_block_next <= emit_block_next + 8'(head_final);
      end
    end
  end

  // Slot and block are stored inverted, like the stage addresses
  logic       emit_clock;
  logic [5:0] emit_slot_inverted;
  logic [7:0] emit_block_inverted;

  pfc_clock_gate u_emit_gate (
    .clk        (clk),
    .enable     (emit_load),
    .test_enable(scan_en),
    .gated_clk  (emit_clock)
  );

  always_ff @(posedge emit_clock) begin
    emit_slot_inverted <= ~(head_empty ? 6'd0 : head_slot);
    emit_block_inverted <= ~emit_block_next;
    emit_empty <= head_empty;
    emit_last <= head_final;
  end

  assign emit_slot = ~emit_slot_inverted;
  assign emit_block = ~emit_block_inverted;

endmodule
