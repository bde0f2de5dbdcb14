// Four-state check of the top's control outputs through and after reset, with idle inputs
`timescale 1ns/1ps
module xcheck_top_tb;

  localparam realtime CORE_PERIOD = 0.938;
  localparam realtime RX_PERIOD = 0.938;
  localparam realtime APB_PERIOD = 10.0;
  localparam int RESET_CORE_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 2000;
  localparam int REPORT_LIMIT = 20;

  // Clocks, resets and idle inputs
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic         cu_ready;
  logic [3:0]   mc_valid;
  logic [3:0]   mc_error;
  logic [639:0] mc_samples;
  logic         mc_end;
  logic [3:0]   txc;
  logic [48:0]  tx_lane [4];
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [39:0]  scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;

  // Return clocks start at 13, 37, 61 and 85% of the period, apart from each other and from core_clk.
  for (genvar n = 0; n < 4; n++) begin : g_rx_clock
    initial begin
      #(RX_PERIOD * (0.13 + 0.24 * n));
      forever begin
        rx_clk[n] = 1'b1;
        #(RX_PERIOD / 2);
        rx_clk[n] = 1'b0;
        #(RX_PERIOD / 2);
      end
    end
  end

  giglio_pfc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cu_valid    (1'b0),
    .cu_data     (128'd0),
    .cu_ready    (cu_ready),
    .mc_valid    (mc_valid),
    .mc_error    (mc_error),
    .mc_samples  (mc_samples),
    .mc_end      (mc_end),
    .mc_ready    (1'b1),
    .ch0_rx_clk  (rx_clk[0]),
    .ch0_rx_rst_n(rx_rst_n[0]),
    .ch0_rx_lane (154'd0),
    .ch0_txc     (txc[0]),
    .ch0_tx_lane (tx_lane[0]),
    .ch1_rx_clk  (rx_clk[1]),
    .ch1_rx_rst_n(rx_rst_n[1]),
    .ch1_rx_lane (154'd0),
    .ch1_txc     (txc[1]),
    .ch1_tx_lane (tx_lane[1]),
    .ch2_rx_clk  (rx_clk[2]),
    .ch2_rx_rst_n(rx_rst_n[2]),
    .ch2_rx_lane (154'd0),
    .ch2_txc     (txc[2]),
    .ch2_tx_lane (tx_lane[2]),
    .ch3_rx_clk  (rx_clk[3]),
    .ch3_rx_rst_n(rx_rst_n[3]),
    .ch3_rx_lane (154'd0),
    .ch3_txc     (txc[3]),
    .ch3_tx_lane (tx_lane[3]),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .apb_irq     (apb_irq),
    .scan_clk    (1'b0),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (40'd0),
    .scan_out    (scan_out)
  );

  // Checks
`include "xcheck_checks.svh"

  // Sampled just after both core edges, so txc is seen high and low.
  always @(core_clk) begin
    #0.05;
    if (in_reset_window) begin
      expect_idle("cu_ready", cu_ready);
      expect_idle("mc_end", mc_end);
      for (int n = 0; n < 4; n++) begin
        expect_idle($sformatf("mc_valid[%0d]", n), mc_valid[n]);
        expect_idle($sformatf("ch%0d_tx_lane[48]", n), tx_lane[n][48]);
      end
      expect_idle("apb_pready", apb_pready);
    end
    if (after_reset_window) begin
      samples++;
      expect_known(0, "cu_ready", 64'(cu_ready));
      expect_known(1, "mc_valid", 64'(mc_valid));
      expect_known(2, "mc_error", 64'(mc_error));
      expect_known(3, "mc_end", 64'(mc_end));
      for (int n = 0; n < 4; n++) begin
        expect_known(4 + n, $sformatf("ch%0d_txc", n), 64'(txc[n]));
        expect_known(8 + n, $sformatf("ch%0d_tx_lane", n), 64'(tx_lane[n]));
      end
      expect_known(12, "apb_pready", 64'(apb_pready));
      expect_known(13, "apb_pslverr", 64'(apb_pslverr));
      expect_known(14, "apb_irq", 64'(apb_irq));
    end
  end

  // Reset sequence: every domain in reset from power-up, the APB and return domains released
  // first, then the core, as the testbench of the top does.
  initial begin
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    in_reset_window = 1;
    @(posedge apb_clk);
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    rx_rst_n = '1;
    @(posedge core_clk);
    #(CORE_PERIOD * 0.3);
    in_reset_window = 0;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    after_reset_window = 1;
    repeat (CHECK_CORE_CYCLES) @(posedge core_clk);
    after_reset_window = 0;

    // Data outputs are not control outputs; their unknown bits are listed for information.
    $display("data outputs, unknown bits at the end: mc_samples %0d of 640, apb_prdata %0d of 32, scan_out %0d of 40",
             unknown_bits(mc_samples, 640), unknown_bits(640'(apb_prdata), 32),
             unknown_bits(640'(scan_out), 40));
    report_verdict("giglio_pfc");
    $finish;
  end

endmodule
