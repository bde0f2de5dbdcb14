// Four-state check of the partition's control outputs through and after reset, with idle inputs
`timescale 1ns/1ps
module xcheck_channel_tb;

  localparam realtime CORE_PERIOD = 0.938;
  localparam realtime RX_PERIOD = 0.938;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 2000;
  localparam int REPORT_LIMIT = 20;

  // Clocks, resets and idle inputs
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         rx_clk = 1'b0;
  logic         rx_rst_n = 1'b0;

  logic         txc;
  logic [48:0]  tx_lane;
  logic [7:0]   scan_out;
  logic         fetch_ready;
  logic         emit_ready;
  logic         read_valid;
  logic [5:0]   read_slot;
  logic         poison_valid;
  logic [5:0]   poison_slot;
  logic         poison_withhold;
  logic         link_reset;
  logic         group_valid;
  logic [159:0] group_data;
  logic         group_last;
  logic         group_error;
  logic [7:0]   group_block;
  logic         group_marker;
  logic         status_request;
  logic         status_pair;
  logic         status_timeout;
  logic         status_poisoned;
  logic         status_overrun;
  logic [1:0]   status_corrected;
  logic [1:0]   status_dropped;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(RX_PERIOD * 0.37);
    forever begin
      rx_clk = 1'b1;
      #(RX_PERIOD / 2);
      rx_clk = 1'b0;
      #(RX_PERIOD / 2);
    end
  end

  // The slot timeout is the top's captured SLOT_TIMEOUT, 4096 after reset.
  pfc_channel dut (
    .rx_clk          (rx_clk),
    .rx_rst_n        (rx_rst_n),
    .rx_lane         (154'd0),
    .txc             (txc),
    .tx_lane         (tx_lane),
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_clk        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out),
    .timeout_cycles  (16'd4096),
    .fetch_valid     (1'b0),
    .fetch_ready     (fetch_ready),
    .fetch_tile      (34'd0),
    .fetch_slot      (6'd0),
    .emit_valid      (1'b0),
    .emit_ready      (emit_ready),
    .emit_slot       (6'd0),
    .emit_block      (8'd0),
    .emit_empty      (1'b0),
    .emit_last       (1'b0),
    .read_valid      (read_valid),
    .read_slot       (read_slot),
    .poison_valid    (poison_valid),
    .poison_slot     (poison_slot),
    .poison_withhold (poison_withhold),
    .link_reset      (link_reset),
    .group_valid     (group_valid),
    .group_data      (group_data),
    .group_last      (group_last),
    .group_error     (group_error),
    .group_block     (group_block),
    .group_marker    (group_marker),
    .group_credit    (1'b0),
    .status_request  (status_request),
    .status_pair     (status_pair),
    .status_timeout  (status_timeout),
    .status_poisoned (status_poisoned),
    .status_overrun  (status_overrun),
    .status_corrected(status_corrected),
    .status_dropped  (status_dropped)
  );

  // Checks
`include "xcheck_checks.svh"

  // Sampled just after both core edges, so txc is seen high and low.
  always @(core_clk) begin
    #0.05;
    if (in_reset_window)
      expect_idle("tx_lane[48]", tx_lane[48]);
    if (after_reset_window) begin
      samples++;
      expect_known(0, "txc", 64'(txc));
      expect_known(1, "tx_lane", 64'(tx_lane));
      expect_known(2, "fetch_ready", 64'(fetch_ready));
      expect_known(3, "emit_ready", 64'(emit_ready));
      expect_known(4, "read_valid", 64'(read_valid));
      expect_known(5, "poison_valid", 64'(poison_valid));
      expect_known(6, "poison_withhold", 64'(poison_withhold));
      expect_known(7, "link_reset", 64'(link_reset));
      expect_known(8, "group_valid", 64'(group_valid));
      expect_known(9, "group_last", 64'(group_last));
      expect_known(10, "group_error", 64'(group_error));
      expect_known(11, "group_marker", 64'(group_marker));
      expect_known(12, "status_request", 64'(status_request));
      expect_known(13, "status_pair", 64'(status_pair));
      expect_known(14, "status_timeout", 64'(status_timeout));
      expect_known(15, "status_poisoned", 64'(status_poisoned));
      expect_known(16, "status_overrun", 64'(status_overrun));
      expect_known(17, "status_corrected", 64'(status_corrected));
      expect_known(18, "status_dropped", 64'(status_dropped));
    end
  end

  // Reset sequence: both domains in reset from power-up, the return domain released first
  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    in_reset_window = 1;
    @(posedge rx_clk);
    #0.1;
    rx_rst_n = 1'b1;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    in_reset_window = 0;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    after_reset_window = 1;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    after_reset_window = 0;

    // Data outputs are not control outputs; their unknown bits are listed for information.
    $display("data outputs, unknown bits at the end: group_data %0d of 160, group_block %0d of 8, read_slot %0d of 6, poison_slot %0d of 6, scan_out %0d of 8",
             unknown_bits(group_data, 160), unknown_bits(640'(group_block), 8),
             unknown_bits(640'(read_slot), 6), unknown_bits(640'(poison_slot), 6),
             unknown_bits(640'(scan_out), 8));
    report_verdict("pfc_channel");
    $finish;
  end

endmodule
