// giglio-pfc top level: clocks, resets, tracker units and the four channel partitions
module giglio_pfc (
  // North
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         cu_valid,
  input  logic [127:0] cu_data,
  output logic         cu_ready,
  output logic [3:0]   mc_valid,
  output logic [3:0]   mc_error,
  output logic [639:0] mc_samples,
  output logic         mc_end,
  input  logic         mc_ready,

  // South
  input  logic         ch0_rx_clk,
  input  logic         ch0_rx_rst_n,
  input  logic [153:0] ch0_rx_lane,
  output logic         ch0_txc,
  output logic [48:0]  ch0_tx_lane,
  input  logic         ch1_rx_clk,
  input  logic         ch1_rx_rst_n,
  input  logic [153:0] ch1_rx_lane,
  output logic         ch1_txc,
  output logic [48:0]  ch1_tx_lane,
  input  logic         ch2_rx_clk,
  input  logic         ch2_rx_rst_n,
  input  logic [153:0] ch2_rx_lane,
  output logic         ch2_txc,
  output logic [48:0]  ch2_tx_lane,
  input  logic         ch3_rx_clk,
  input  logic         ch3_rx_rst_n,
  input  logic [153:0] ch3_rx_lane,
  output logic         ch3_txc,
  output logic [48:0]  ch3_tx_lane,

  // West, registers
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  // West, test
  // Chains 0 to 7 are stitched by the scan flow, so the RTL leaves their inputs unread
  input  logic         scan_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // Clocks and resets
  logic core_clock;
  logic apb_clock;
  logic core_reset_n;
  logic apb_reset_n;

  pfc_clock_mux u_core_clock_mux (
    .clk_functional(core_clk),
    .clk_test      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (core_clock)
  );

  pfc_clock_mux u_apb_clock_mux (
    .clk_functional(apb_clk),
    .clk_test      (scan_clk),
    .test_mode     (test_mode),
    .clk_out       (apb_clock)
  );

  pfc_reset_sync u_core_reset_sync (
    .clk        (core_clock),
    .async_rst_n(core_rst_n),
    .rst_n      (core_reset_n)
  );

  pfc_reset_sync u_apb_reset_sync (
    .clk        (apb_clock),
    .async_rst_n(apb_rst_n),
    .rst_n      (apb_reset_n)
  );

  // Configuration
  logic             enabled;
  logic             mapper_busy;
  logic [12:0]      picture_width;
  logic [12:0]      picture_height;
  logic [7:0][31:0] luma_base;
  logic [7:0][31:0] chroma_base;
  logic [7:0][13:0] stride;
  logic [15:0]      timeout_cycles;

  // Records and rows
  logic             record_valid;
  logic             record_ready;
  logic [127:0]     record_data;
  logic             record_accepted;
  logic             record_error;
  logic             row_valid;
  logic             row_first;
  logic             row_last;
  logic [3:0]       row_tile_valid;
  logic [31:0]      row_address;
  logic [31:0]      row_next_address;
  logic [3:0]       row_next_group;
  logic [3:0]       lane_ready;
  logic             block_retired;

  // Lane slices and partitions
  logic [3:0][15:0]  channel_timeout_cycles;
  logic [3:0]        fetch_valid;
  logic [3:0]        fetch_ready;
  logic [3:0][33:0]  fetch_tile;
  logic [3:0][5:0]   fetch_slot;
  logic [3:0]        emit_valid;
  logic [3:0]        emit_ready;
  logic [3:0][5:0]   emit_slot;
  logic [3:0][7:0]   emit_block;
  logic [3:0]        emit_empty;
  logic [3:0]        emit_last;
  logic [3:0]        read_valid;
  logic [3:0][5:0]   read_slot;
  logic [3:0]        poison_valid;
  logic [3:0][5:0]   poison_slot;
  logic [3:0]        poison_withhold;
  logic [3:0]        link_reset;
  logic [3:0]        group_valid;
  logic [3:0][159:0] group_data;
  logic [3:0]        group_last;
  logic [3:0]        group_error;
  logic [3:0][7:0]   group_block;
  logic [3:0]        group_marker;
  logic [3:0]        group_credit;

  // Counter events
  logic [3:0]        channel_request;
  logic [3:0]        channel_pair;
  logic [3:0]        channel_timeout;
  logic [3:0]        channel_poisoned;
  logic [3:0]        channel_overrun;
  logic [3:0][1:0]   channel_corrected;
  logic [3:0][1:0]   channel_dropped;
  logic [3:0]        status_request;
  logic [3:0]        status_pair;
  logic [3:0]        status_link_reset;
  logic [3:0]        status_timeout;
  logic [3:0]        status_poisoned;
  logic [3:0]        status_overrun;
  logic [3:0][1:0]   status_corrected;
  logic [3:0][1:0]   status_dropped;
  logic [3:0]        withheld_event;
  logic [3:0]        lane_tile_use;
  logic [3:0]        lane_hit;
  logic [2:0]        tile_uses;
  logic [2:0]        hits;

  // Record intake and mapper
  pfc_record_intake u_intake (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .enabled        (enabled),
    .cu_valid       (cu_valid),
    .cu_data        (cu_data),
    .cu_ready       (cu_ready),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_data    (record_data),
    .record_accepted(record_accepted)
  );

  pfc_mapper u_mapper (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record_ready    (record_ready),
    .record_data     (record_data),
    .picture_width   (picture_width),
    .picture_height  (picture_height),
    .luma_base       (luma_base),
    .chroma_base     (chroma_base),
    .stride          (stride),
    .row_valid       (row_valid),
    .row_first       (row_first),
    .row_last        (row_last),
    .row_tile_valid  (row_tile_valid),
    .row_address     (row_address),
    .row_next_address(row_next_address),
    .row_next_group  (row_next_group),
    .lane_ready      (lane_ready),
    .block_retired   (block_retired),
    .record_error    (record_error),
    .busy            (mapper_busy)
  );

  // Lane 0
  pfc_lane_slice #(
    .LANE(2'd0)
  ) u_lane0 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .row_valid             (row_valid),
    .row_first             (row_first),
    .row_last              (row_last),
    .row_tile_valid        (row_tile_valid[0]),
    .row_address           (row_address),
    .row_next_address      (row_next_address),
    .row_next_group        (row_next_group[0]),
    .lane_ready            (lane_ready[0]),
    .timeout_cycles        (timeout_cycles),
    .channel_timeout_cycles(channel_timeout_cycles[0]),
    .fetch_valid           (fetch_valid[0]),
    .fetch_ready           (fetch_ready[0]),
    .fetch_tile            (fetch_tile[0]),
    .fetch_slot            (fetch_slot[0]),
    .emit_valid            (emit_valid[0]),
    .emit_ready            (emit_ready[0]),
    .emit_slot             (emit_slot[0]),
    .emit_block            (emit_block[0]),
    .emit_empty            (emit_empty[0]),
    .emit_last             (emit_last[0]),
    .read_valid            (read_valid[0]),
    .read_slot             (read_slot[0]),
    .poison_valid          (poison_valid[0]),
    .poison_slot           (poison_slot[0]),
    .poison_withhold       (poison_withhold[0]),
    .link_reset            (link_reset[0]),
    .status_request        (channel_request[0]),
    .status_pair           (channel_pair[0]),
    .status_timeout        (channel_timeout[0]),
    .status_poisoned       (channel_poisoned[0]),
    .status_overrun        (channel_overrun[0]),
    .status_corrected      (channel_corrected[0]),
    .status_dropped        (channel_dropped[0]),
    .tile_use              (lane_tile_use[0]),
    .hit                   (lane_hit[0]),
    .withheld_event        (withheld_event[0]),
    .lane_link_reset       (status_link_reset[0]),
    .lane_request          (status_request[0]),
    .lane_pair             (status_pair[0]),
    .lane_timeout          (status_timeout[0]),
    .lane_poisoned         (status_poisoned[0]),
    .lane_overrun          (status_overrun[0]),
    .lane_corrected        (status_corrected[0]),
    .lane_dropped          (status_dropped[0])
  );

  pfc_channel u_channel0 (
    .rx_clk          (ch0_rx_clk),
    .rx_rst_n        (ch0_rx_rst_n),
    .rx_lane         (ch0_rx_lane),
    .txc             (ch0_txc),
    .tx_lane         (ch0_tx_lane),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8 +: 8]),
    .scan_out        (scan_out[8 +: 8]),
    .timeout_cycles  (channel_timeout_cycles[0]),
    .fetch_valid     (fetch_valid[0]),
    .fetch_ready     (fetch_ready[0]),
    .fetch_tile      (fetch_tile[0]),
    .fetch_slot      (fetch_slot[0]),
    .emit_valid      (emit_valid[0]),
    .emit_ready      (emit_ready[0]),
    .emit_slot       (emit_slot[0]),
    .emit_block      (emit_block[0]),
    .emit_empty      (emit_empty[0]),
    .emit_last       (emit_last[0]),
    .read_valid      (read_valid[0]),
    .read_slot       (read_slot[0]),
    .poison_valid    (poison_valid[0]),
    .poison_slot     (poison_slot[0]),
    .poison_withhold (poison_withhold[0]),
    .link_reset      (link_reset[0]),
    .group_valid     (group_valid[0]),
    .group_data      (group_data[0]),
    .group_last      (group_last[0]),
    .group_error     (group_error[0]),
    .group_block     (group_block[0]),
    .group_marker    (group_marker[0]),
    .group_credit    (group_credit[0]),
    .status_request  (channel_request[0]),
    .status_pair     (channel_pair[0]),
    .status_timeout  (channel_timeout[0]),
    .status_poisoned (channel_poisoned[0]),
    .status_overrun  (channel_overrun[0]),
    .status_corrected(channel_corrected[0]),
    .status_dropped  (channel_dropped[0])
  );

  // Lane 1
  pfc_lane_slice #(
    .LANE(2'd1)
  ) u_lane1 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .row_valid             (row_valid),
    .row_first             (row_first),
    .row_last              (row_last),
    .row_tile_valid        (row_tile_valid[1]),
    .row_address           (row_address),
    .row_next_address      (row_next_address),
    .row_next_group        (row_next_group[1]),
    .lane_ready            (lane_ready[1]),
    .timeout_cycles        (timeout_cycles),
    .channel_timeout_cycles(channel_timeout_cycles[1]),
    .fetch_valid           (fetch_valid[1]),
    .fetch_ready           (fetch_ready[1]),
    .fetch_tile            (fetch_tile[1]),
    .fetch_slot            (fetch_slot[1]),
    .emit_valid            (emit_valid[1]),
    .emit_ready            (emit_ready[1]),
    .emit_slot             (emit_slot[1]),
    .emit_block            (emit_block[1]),
    .emit_empty            (emit_empty[1]),
    .emit_last             (emit_last[1]),
    .read_valid            (read_valid[1]),
    .read_slot             (read_slot[1]),
    .poison_valid          (poison_valid[1]),
    .poison_slot           (poison_slot[1]),
    .poison_withhold       (poison_withhold[1]),
    .link_reset            (link_reset[1]),
    .status_request        (channel_request[1]),
    .status_pair           (channel_pair[1]),
    .status_timeout        (channel_timeout[1]),
    .status_poisoned       (channel_poisoned[1]),
    .status_overrun        (channel_overrun[1]),
    .status_corrected      (channel_corrected[1]),
    .status_dropped        (channel_dropped[1]),
    .tile_use              (lane_tile_use[1]),
    .hit                   (lane_hit[1]),
    .withheld_event        (withheld_event[1]),
    .lane_link_reset       (status_link_reset[1]),
    .lane_request          (status_request[1]),
    .lane_pair             (status_pair[1]),
    .lane_timeout          (status_timeout[1]),
    .lane_poisoned         (status_poisoned[1]),
    .lane_overrun          (status_overrun[1]),
    .lane_corrected        (status_corrected[1]),
    .lane_dropped          (status_dropped[1])
  );

  pfc_channel u_channel1 (
    .rx_clk          (ch1_rx_clk),
    .rx_rst_n        (ch1_rx_rst_n),
    .rx_lane         (ch1_rx_lane),
    .txc             (ch1_txc),
    .tx_lane         (ch1_tx_lane),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[16 +: 8]),
    .scan_out        (scan_out[16 +: 8]),
    .timeout_cycles  (channel_timeout_cycles[1]),
    .fetch_valid     (fetch_valid[1]),
    .fetch_ready     (fetch_ready[1]),
    .fetch_tile      (fetch_tile[1]),
    .fetch_slot      (fetch_slot[1]),
    .emit_valid      (emit_valid[1]),
    .emit_ready      (emit_ready[1]),
    .emit_slot       (emit_slot[1]),
    .emit_block      (emit_block[1]),
    .emit_empty      (emit_empty[1]),
    .emit_last       (emit_last[1]),
    .read_valid      (read_valid[1]),
    .read_slot       (read_slot[1]),
    .poison_valid    (poison_valid[1]),
    .poison_slot     (poison_slot[1]),
    .poison_withhold (poison_withhold[1]),
    .link_reset      (link_reset[1]),
    .group_valid     (group_valid[1]),
    .group_data      (group_data[1]),
    .group_last      (group_last[1]),
    .group_error     (group_error[1]),
    .group_block     (group_block[1]),
    .group_marker    (group_marker[1]),
    .group_credit    (group_credit[1]),
    .status_request  (channel_request[1]),
    .status_pair     (channel_pair[1]),
    .status_timeout  (channel_timeout[1]),
    .status_poisoned (channel_poisoned[1]),
    .status_overrun  (channel_overrun[1]),
    .status_corrected(channel_corrected[1]),
    .status_dropped  (channel_dropped[1])
  );

  // Lane 2
  pfc_lane_slice #(
    .LANE(2'd2)
  ) u_lane2 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .row_valid             (row_valid),
    .row_first             (row_first),
    .row_last              (row_last),
    .row_tile_valid        (row_tile_valid[2]),
    .row_address           (row_address),
    .row_next_address      (row_next_address),
    .row_next_group        (row_next_group[2]),
    .lane_ready            (lane_ready[2]),
    .timeout_cycles        (timeout_cycles),
    .channel_timeout_cycles(channel_timeout_cycles[2]),
    .fetch_valid           (fetch_valid[2]),
    .fetch_ready           (fetch_ready[2]),
    .fetch_tile            (fetch_tile[2]),
    .fetch_slot            (fetch_slot[2]),
    .emit_valid            (emit_valid[2]),
    .emit_ready            (emit_ready[2]),
    .emit_slot             (emit_slot[2]),
    .emit_block            (emit_block[2]),
    .emit_empty            (emit_empty[2]),
    .emit_last             (emit_last[2]),
    .read_valid            (read_valid[2]),
    .read_slot             (read_slot[2]),
    .poison_valid          (poison_valid[2]),
    .poison_slot           (poison_slot[2]),
    .poison_withhold       (poison_withhold[2]),
    .link_reset            (link_reset[2]),
    .status_request        (channel_request[2]),
    .status_pair           (channel_pair[2]),
    .status_timeout        (channel_timeout[2]),
    .status_poisoned       (channel_poisoned[2]),
    .status_overrun        (channel_overrun[2]),
    .status_corrected      (channel_corrected[2]),
    .status_dropped        (channel_dropped[2]),
    .tile_use              (lane_tile_use[2]),
    .hit                   (lane_hit[2]),
    .withheld_event        (withheld_event[2]),
    .lane_link_reset       (status_link_reset[2]),
    .lane_request          (status_request[2]),
    .lane_pair             (status_pair[2]),
    .lane_timeout          (status_timeout[2]),
    .lane_poisoned         (status_poisoned[2]),
    .lane_overrun          (status_overrun[2]),
    .lane_corrected        (status_corrected[2]),
    .lane_dropped          (status_dropped[2])
  );

  pfc_channel u_channel2 (
    .rx_clk          (ch2_rx_clk),
    .rx_rst_n        (ch2_rx_rst_n),
    .rx_lane         (ch2_rx_lane),
    .txc             (ch2_txc),
    .tx_lane         (ch2_tx_lane),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[24 +: 8]),
    .scan_out        (scan_out[24 +: 8]),
    .timeout_cycles  (channel_timeout_cycles[2]),
    .fetch_valid     (fetch_valid[2]),
    .fetch_ready     (fetch_ready[2]),
    .fetch_tile      (fetch_tile[2]),
    .fetch_slot      (fetch_slot[2]),
    .emit_valid      (emit_valid[2]),
    .emit_ready      (emit_ready[2]),
    .emit_slot       (emit_slot[2]),
    .emit_block      (emit_block[2]),
    .emit_empty      (emit_empty[2]),
    .emit_last       (emit_last[2]),
    .read_valid      (read_valid[2]),
    .read_slot       (read_slot[2]),
    .poison_valid    (poison_valid[2]),
    .poison_slot     (poison_slot[2]),
    .poison_withhold (poison_withhold[2]),
    .link_reset      (link_reset[2]),
    .group_valid     (group_valid[2]),
    .group_data      (group_data[2]),
    .group_last      (group_last[2]),
    .group_error     (group_error[2]),
    .group_block     (group_block[2]),
    .group_marker    (group_marker[2]),
    .group_credit    (group_credit[2]),
    .status_request  (channel_request[2]),
    .status_pair     (channel_pair[2]),
    .status_timeout  (channel_timeout[2]),
    .status_poisoned (channel_poisoned[2]),
    .status_overrun  (channel_overrun[2]),
    .status_corrected(channel_corrected[2]),
    .status_dropped  (channel_dropped[2])
  );

  // Lane 3
  pfc_lane_slice #(
    .LANE(2'd3)
  ) u_lane3 (
    .clk                   (core_clock),
    .rst_n                 (core_reset_n),
    .scan_en               (scan_en),
    .row_valid             (row_valid),
    .row_first             (row_first),
    .row_last              (row_last),
    .row_tile_valid        (row_tile_valid[3]),
    .row_address           (row_address),
    .row_next_address      (row_next_address),
    .row_next_group        (row_next_group[3]),
    .lane_ready            (lane_ready[3]),
    .timeout_cycles        (timeout_cycles),
    .channel_timeout_cycles(channel_timeout_cycles[3]),
    .fetch_valid           (fetch_valid[3]),
    .fetch_ready           (fetch_ready[3]),
    .fetch_tile            (fetch_tile[3]),
    .fetch_slot            (fetch_slot[3]),
    .emit_valid            (emit_valid[3]),
    .emit_ready            (emit_ready[3]),
    .emit_slot             (emit_slot[3]),
    .emit_block            (emit_block[3]),
    .emit_empty            (emit_empty[3]),
    .emit_last             (emit_last[3]),
    .read_valid            (read_valid[3]),
    .read_slot             (read_slot[3]),
    .poison_valid          (poison_valid[3]),
    .poison_slot           (poison_slot[3]),
    .poison_withhold       (poison_withhold[3]),
    .link_reset            (link_reset[3]),
    .status_request        (channel_request[3]),
    .status_pair           (channel_pair[3]),
    .status_timeout        (channel_timeout[3]),
    .status_poisoned       (channel_poisoned[3]),
    .status_overrun        (channel_overrun[3]),
    .status_corrected      (channel_corrected[3]),
    .status_dropped        (channel_dropped[3]),
    .tile_use              (lane_tile_use[3]),
    .hit                   (lane_hit[3]),
    .withheld_event        (withheld_event[3]),
    .lane_link_reset       (status_link_reset[3]),
    .lane_request          (status_request[3]),
    .lane_pair             (status_pair[3]),
    .lane_timeout          (status_timeout[3]),
    .lane_poisoned         (status_poisoned[3]),
    .lane_overrun          (status_overrun[3]),
    .lane_corrected        (status_corrected[3]),
    .lane_dropped          (status_dropped[3])
  );

  pfc_channel u_channel3 (
    .rx_clk          (ch3_rx_clk),
    .rx_rst_n        (ch3_rx_rst_n),
    .rx_lane         (ch3_rx_lane),
    .txc             (ch3_txc),
    .tx_lane         (ch3_tx_lane),
    .core_clk        (core_clock),
    .core_rst_n      (core_rst_n),
    .scan_clk        (scan_clk),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[32 +: 8]),
    .scan_out        (scan_out[32 +: 8]),
    .timeout_cycles  (channel_timeout_cycles[3]),
    .fetch_valid     (fetch_valid[3]),
    .fetch_ready     (fetch_ready[3]),
    .fetch_tile      (fetch_tile[3]),
    .fetch_slot      (fetch_slot[3]),
    .emit_valid      (emit_valid[3]),
    .emit_ready      (emit_ready[3]),
    .emit_slot       (emit_slot[3]),
    .emit_block      (emit_block[3]),
    .emit_empty      (emit_empty[3]),
    .emit_last       (emit_last[3]),
    .read_valid      (read_valid[3]),
    .read_slot       (read_slot[3]),
    .poison_valid    (poison_valid[3]),
    .poison_slot     (poison_slot[3]),
    .poison_withhold (poison_withhold[3]),
    .link_reset      (link_reset[3]),
    .group_valid     (group_valid[3]),
    .group_data      (group_data[3]),
    .group_last      (group_last[3]),
    .group_error     (group_error[3]),
    .group_block     (group_block[3]),
    .group_marker    (group_marker[3]),
    .group_credit    (group_credit[3]),
    .status_request  (channel_request[3]),
    .status_pair     (channel_pair[3]),
    .status_timeout  (channel_timeout[3]),
    .status_poisoned (channel_poisoned[3]),
    .status_overrun  (channel_overrun[3]),
    .status_corrected(channel_corrected[3]),
    .status_dropped  (channel_dropped[3])
  );

  // Output FIFOs, head tracker and MC port
  pfc_merge u_merge (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .group_valid  (group_valid),
    .group_data   (group_data),
    .group_last   (group_last),
    .group_error  (group_error),
    .group_block  (group_block),
    .group_marker (group_marker),
    .group_credit (group_credit),
    .mc_valid     (mc_valid),
    .mc_error     (mc_error),
    .mc_samples   (mc_samples),
    .mc_end       (mc_end),
    .mc_ready     (mc_ready),
    .block_retired(block_retired)
  );

  // Tile use and hit totals for the counters
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      tile_uses <= 3'd0;
      hits <= 3'd0;
    end else begin
      tile_uses <= {2'd0, lane_tile_use[0]} + {2'd0, lane_tile_use[1]} + {2'd0, lane_tile_use[2]} + {2'd0, lane_tile_use[3]};
      hits <= {2'd0, lane_hit[0]} + {2'd0, lane_hit[1]} + {2'd0, lane_hit[2]} + {2'd0, lane_hit[3]};
    end
  end

  // Registers
  pfc_registers u_registers (
    .apb_clk          (apb_clock),
    .apb_rst_n        (apb_reset_n),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .apb_irq          (apb_irq),
    .core_clk         (core_clock),
    .core_rst_n       (core_reset_n),
    .scan_en          (scan_en),
    .mapper_busy      (mapper_busy),
    .enabled          (enabled),
    .picture_width    (picture_width),
    .picture_height   (picture_height),
    .luma_base        (luma_base),
    .chroma_base      (chroma_base),
    .stride           (stride),
    .timeout_cycles   (timeout_cycles),
    .record_accepted  (record_accepted),
    .record_error     (record_error),
    .block_retired    (block_retired),
    .tile_uses        (tile_uses),
    .hits             (hits),
    .withheld_event   (withheld_event),
    .status_request   (status_request),
    .status_pair      (status_pair),
    .status_link_reset(status_link_reset),
    .status_timeout   (status_timeout),
    .status_poisoned  (status_poisoned),
    .status_overrun   (status_overrun),
    .status_corrected (status_corrected),
    .status_dropped   (status_dropped)
  );

  // Scan
  // The top's own chains are stitched by the scan flow, so their outputs are tied here
  assign scan_out[7:0] = 8'd0;

endmodule
