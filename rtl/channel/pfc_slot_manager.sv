// The slot manager follows every slot from fetch to landing. A slot is sent when its request
// leaves and lands on its completion, on a timeout or when the link is reset, and each
// poisoned landing is reported to the lane slice as a notice, one a cycle, lowest slot first.
// A slot is offered to the emit queue only once it has landed and its notice has left.
module pfc_slot_manager (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] timeout_cycles,

  input  logic        fetch_accept,
  input  logic [5:0]  fetch_accept_slot,
  input  logic        sent_valid,
  input  logic        sent_pair,
  input  logic [5:0]  sent_first_slot,
  input  logic [5:0]  sent_second_slot,
  input  logic        completion_valid,
  input  logic [5:0]  completion_slot,
  input  logic        completion_poisoned,
  input  logic        link_reset_start,
  input  logic        link_in_reset,

  output logic [63:0] slot_ready,
  output logic [63:0] slot_poisoned,
  output logic [63:0] slot_sent,

  output logic        poison_valid,
  output logic [5:0]  poison_slot,
  output logic        poison_withhold,
  output logic        status_timeout
);

  logic [15:0] timeout_limit;
  logic [13:0] tick_period;
  logic [13:0] tick_count;
  logic        tick;

  logic [63:0] sent;
  logic [63:0] landed;
  logic [63:0] poisoned;
  logic [63:0][2:0] age;

  logic [63:0] notice_pending;
  logic [63:0] notice_timeout;
  logic [63:0] notice_withhold;

  logic        link_down;
  logic [63:0] accept_hit;
  logic [63:0] sent_hit;
  logic [63:0] completion_hit;
  logic [63:0] completed;
  logic [63:0] expired;
  logic [63:0] aborted;
  logic [63:0] lost;
  logic [63:0] poison_landing;

  logic [7:0]  group_pending;
  logic [7:0]  group_first;
  logic [63:0] picked;
  logic        notice_any;
  logic [5:0]  notice_slot;

  // Timeout tick
  // The tick period is T/4 rounded up and a slot expires on the fifth tick counted from the
  // cycle its request left, so it lands between T and 1.25 T (plus the rounding of T/4). The
  // count starts again from the period whenever it stands above it, so a lower T takes effect
  // within a cycle of its arrival instead of after the rest of the old quarter.
  always_ff @(posedge clk) begin
    timeout_limit <= timeout_cycles;
    tick_period <= 14'((timeout_limit - 16'd1) >> 2);
  end

  assign tick = (tick_count == 14'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_count <= 14'd0;
    end else if (tick || tick_count > tick_period) begin
      tick_count <= tick_period;
    end else begin
      tick_count <= tick_count - 14'd1;
    end
  end

  // Slot events
  // A request that leaves while the link is down is lost at the memory side, so its slot
  // lands poisoned at once instead of waiting for the timeout.
  assign link_down = link_reset_start || link_in_reset;

  always_comb begin
    for (int slot = 0; slot < 64; slot++) begin
      accept_hit[slot] = fetch_accept && (fetch_accept_slot == 6'(slot));
      sent_hit[slot] = sent_valid && ((sent_first_slot == 6'(slot)) || (sent_pair && (sent_second_slot == 6'(slot))));
      completion_hit[slot] = completion_valid && (completion_slot == 6'(slot));
      aborted[slot] = sent[slot] && link_reset_start;
      lost[slot] = sent_hit[slot] && link_down;
      completed[slot] = completion_hit[slot] && sent[slot] && !link_reset_start;
      expired[slot] = sent[slot] && tick && (age[slot] == 3'd4) && !completion_hit[slot] && !link_reset_start;
      poison_landing[slot] = aborted[slot] || lost[slot] || expired[slot] || (completed[slot] && completion_poisoned);
    end
  end

  // Slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent <= '0;
      landed <= '0;
      poisoned <= '0;
    end else begin
      sent <= (sent & ~completed & ~expired & ~aborted & ~accept_hit) | (sent_hit & ~{64{link_down}});
      landed <= (landed | completed | expired | aborted | lost) & ~accept_hit;
      poisoned <= (poisoned | poison_landing) & ~accept_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 64; slot++) begin
      if (sent_hit[slot]) begin
        age[slot] <= {2'd0, tick};
      end else if (tick && sent[slot]) begin
        age[slot] <= age[slot] + 3'd1;
      end
    end
  end

  // Notice pick
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      group_pending[group] = |notice_pending[8*group +: 8];
    end
    for (int group = 0; group < 8; group++) begin
      group_first[group] = group_pending[group] && ((group_pending & ((8'd1 << group) - 8'd1)) == 8'd0);
    end
    for (int slot = 0; slot < 64; slot++) begin
      picked[slot] = group_first[slot / 8] && notice_pending[slot] && ((notice_pending[8*(slot/8) +: 8] & ((8'd1 << (slot % 8)) - 8'd1)) == 8'd0);
    end
  end

  always_comb begin
    notice_slot = 6'd0;
    for (int slot = 0; slot < 64; slot++) begin
      if (picked[slot]) begin
        notice_slot = notice_slot | 6'(slot);
      end
    end
  end

  assign notice_any = |group_pending;

  // Pending notices
  // A link reset cancels the withhold of notices still waiting, because the new epoch already
  // keeps stale returns out of a reused slot.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notice_pending <= '0;
      notice_timeout <= '0;
      notice_withhold <= '0;
    end else begin
      notice_pending <= (notice_pending & ~picked) | poison_landing;
      notice_timeout <= (notice_timeout & ~picked) | expired;
      notice_withhold <= (notice_withhold & ~picked & ~{64{link_reset_start}}) | expired;
    end
  end

  // Notice port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      poison_valid <= 1'b0;
      poison_slot <= 6'd0;
      poison_withhold <= 1'b0;
      status_timeout <= 1'b0;
    end else begin
      poison_valid <= notice_any;
      poison_slot <= notice_slot;
      poison_withhold <= |(picked & notice_withhold);
      status_timeout <= |(picked & notice_timeout);
    end
  end

  assign slot_ready = landed & ~notice_pending;
  assign slot_poisoned = poisoned;
  assign slot_sent = sent;

endmodule
