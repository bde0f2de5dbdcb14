`timescale 1ns / 1ps

module giglio_pfc_tb;
  import pfc_bench_pkg::*;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] PICTURE_SIZE = 12'h008;
  localparam logic [11:0] SLOT_TIMEOUT = 12'h00C;
  localparam logic [11:0] IRQ_STATUS = 12'h010;
  localparam logic [11:0] IRQ_ENABLE = 12'h014;
  localparam logic [11:0] PICTURE_TABLE = 12'h100;
  localparam logic [11:0] COUNTERS = 12'h200;
  localparam logic [31:0] IRQ_ALL = 32'h0001_FFFF;
  localparam int IDLE_LIMIT = 20000;
  localparam int CYCLE_LIMIT = 2000000;
  localparam int IN_FLIGHT_LIMIT = 256;
  localparam int LINK_RESET_CYCLES = 30;
  localparam int PARAM_WORDS = 26;
  localparam int HELD_RECORD_CYCLES = 200;
  localparam int MAX_STEPS = 3;
  localparam int STEP_STATUS_POLLS = 2000;

  // Clocks, resets and ports
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_clk = 1'b0;
  logic         apb_rst_n = 1'b1;
  logic         scan_clk = 1'b0;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '1;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [39:0]  scan_in = '0;
  logic [39:0]  scan_out;

  logic         cu_valid = 1'b0;
  logic [127:0] cu_data = '0;
  logic         cu_ready;
  logic [3:0]   mc_valid;
  logic [3:0]   mc_error;
  logic [639:0] mc_samples;
  logic         mc_end;
  logic         mc_ready = 1'b1;

  logic [153:0] rx_lane [4];
  logic [3:0]   txc;
  logic [48:0]  tx_lane [4];

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;

  giglio_pfc dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .cu_valid     (cu_valid),
    .cu_data      (cu_data),
    .cu_ready     (cu_ready),
    .mc_valid     (mc_valid),
    .mc_error     (mc_error),
    .mc_samples   (mc_samples),
    .mc_end       (mc_end),
    .mc_ready     (mc_ready),
    .ch0_rx_clk   (rx_clk[0]),
    .ch0_rx_rst_n (rx_rst_n[0]),
    .ch0_rx_lane  (rx_lane[0]),
    .ch0_txc      (txc[0]),
    .ch0_tx_lane  (tx_lane[0]),
    .ch1_rx_clk   (rx_clk[1]),
    .ch1_rx_rst_n (rx_rst_n[1]),
    .ch1_rx_lane  (rx_lane[1]),
    .ch1_txc      (txc[1]),
    .ch1_tx_lane  (tx_lane[1]),
    .ch2_rx_clk   (rx_clk[2]),
    .ch2_rx_rst_n (rx_rst_n[2]),
    .ch2_rx_lane  (rx_lane[2]),
    .ch2_txc      (txc[2]),
    .ch2_tx_lane  (tx_lane[2]),
    .ch3_rx_clk   (rx_clk[3]),
    .ch3_rx_rst_n (rx_rst_n[3]),
    .ch3_rx_lane  (rx_lane[3]),
    .ch3_txc      (txc[3]),
    .ch3_tx_lane  (tx_lane[3]),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar n = 0; n < 4; n++) begin : link
    pfc_memory_model #(.CHANNEL(n)) u_memory (
      .core_clk   (core_clk),
      .core_rst_n (core_rst_n),
      .rx_rst_n   (rx_rst_n[n]),
      .txc        (txc[n]),
      .tx_lane    (tx_lane[n]),
      .rx_clk     (rx_clk[n]),
      .rx_lane    (rx_lane[n])
    );
  end

  pfc_apb_driver u_apb (
    .apb_clk   (apb_clk),
    .apb_rst_n (apb_rst_n),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr)
  );

  pfc_mc_checker u_checker (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .mc_valid   (mc_valid),
    .mc_error   (mc_error),
    .mc_samples (mc_samples),
    .mc_end     (mc_end),
    .mc_ready   (mc_ready)
  );

  // Run description
  string test_name = "";
  string case_directory = "";
  logic [31:0] params [0:31];
  logic [127:0] records [0:MAX_RECORDS - 1];
  logic [43:0] config_words [0:MAX_CONFIG - 1];
  logic [49:0] inject_words [0:MAX_INJECTIONS - 1];
  logic [33:0] pair_words [0:MAX_PAIRS - 1];
  logic [31:0] isolated_words [0:MAX_RECORDS - 1];
  int record_count = 0;
  int config_count = 0;
  int ready_percent = 100;
  int rx_period_ps = 938;
  int total_groups = 0;
  int pair_count = 0;
  int outage_record = 0;
  int isolated_count = 0;
  bit isolated [int];
  int directed_records = 0;
  int directed_blocks = 0;
  logic [31:0] flags = '0;

  // Configuration steps, and the part of config.hex that each configuration takes
  int step_count = 0;
  int step_record [MAX_STEPS];
  int step_stall_record [MAX_STEPS];
  int step_delay [MAX_STEPS];
  bit step_apb_reset [MAX_STEPS];
  bit step_retire [MAX_STEPS];
  bit apb_reset_step = 0;
  int section_start [MAX_STEPS + 1];
  int section_end [MAX_STEPS + 1];

  // Progress of the run
  bit reset_checks_armed = 0;
  bit enable_written = 0;
  realtime disable_grace_until = 0;
  bit feeder_done = 0;
  bit scenario_done = 0;
  bit stall_active = 0;
  bit passed = 0;
  int core_reset_phase = 0;
  bit apb_reset_asserted = 0;
  bit link_resets_done = 0;
  bit directed_done = 0;
  int steps_done = 0;
  bit queue_reset_done [int];
  bit queue_resets = 0;
  int held_record_cycles = 0;
  int held_record_worst = 0;
  int accepted_total = 0;
  int accepted = 0;
  int accepted_blocks = 0;
  int record_errors = 0;
  int record_errors_total = 0;
  int recent_blocks [$];
  int in_flight_worst = 0;
  bit in_flight_reported = 0;
  realtime first_accept_time = 0;
  longint core_cycles = 0;
  bit end_held_over = 0;

  // Throughput window
  realtime window_start_time = 0;
  realtime window_end_time = 0;
  int window_start_beats = 0;
  int window_end_beats = 0;
  bit window_started = 0;
  bit window_ended = 0;

  function automatic int beats_sent();
    int total;
    total = 0;
    for (int n = 0; n < 4; n++)
      total += link_stats[n].beats_sent;
    return total;
  endfunction

  function automatic int tiles_requested();
    int total;
    total = 0;
    for (int n = 0; n < 4; n++)
      total += link_stats[n].tiles;
    return total;
  endfunction

  task automatic abort(input string message);
    fail("bench", message);
    $finish;
    wait (0);
  endtask

  // Case files
  function automatic bit file_exists(input string name);
    int descriptor;
    descriptor = $fopen(name, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic require_file(input string name);
    if (!file_exists({case_directory, name}))
      abort({"missing case file ", case_directory, name});
  endtask

  task automatic load_case();
    string path;
    bit ok;
    int sections;

    if (!$value$plusargs("test=%s", test_name))
      abort("no +test=NAME given");
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.938;
    case_directory = {"tests/cases/", test_name, "/"};

    // params
    foreach (params[i])
      params[i] = '1;
    require_file("params.hex");
    $readmemh({case_directory, "params.hex"}, params);
    for (int i = 0; i < PARAM_WORDS; i++)
      if (params[i] === '1)
        abort($sformatf("params.hex has no word %0d", i));
    latency_cycles = int'(params[0]);
    ready_percent = int'(params[1]);
    rx_period_ps = int'(params[2]);
    flags = params[3];
    record_count = int'(params[5]);
    config_count = int'(params[11]);
    shuffle_beats = flags[6];
    inject_errors = flags[3];
    latency_check = flags[5];
    pairs_exact = params[14][3:0];
    pair_count = int'(params[15]);
    outage_record = int'(params[16]);
    isolated_count = int'(params[17]);
    directed_records = int'(params[18]);
    if (ready_percent < 1 || ready_percent > 100)
      abort($sformatf("mc_ready percentage %0d out of range", ready_percent));
    if (rx_period_ps < 100)
      abort($sformatf("rx period %0d ps out of range", rx_period_ps));
    if (record_count > MAX_RECORDS - 1 || config_count > MAX_CONFIG - 1 || int'(params[12]) > MAX_INJECTIONS - 1 ||
        pair_count > MAX_PAIRS - 1 || isolated_count > record_count)
      abort("case larger than the bench's tables");
    if (outage_record >= record_count)
      abort("outage record beyond the last record");
    if (outage_record > 0 && !flags[1])
      abort("an outage needs the run's rx reset flag");
    if (flags[0] && int'(params[4]) >= record_count)
      abort("core reset point beyond the last record");
    if (directed_records >= record_count || (directed_records > 0 && flags[0]))
      abort("directed records beyond the last record, or with a core reset");

    // configuration steps
    step_count = int'(params[19]);
    if (step_count > MAX_STEPS)
      abort($sformatf("%0d configuration steps, at most %0d", step_count, MAX_STEPS));
    if (step_count > 0 && (flags[0] || flags[2] || directed_records > 0))
      abort("configuration steps together with a core reset, an APB reset or directed records");
    for (int k = 0; k < step_count; k++) begin
      step_record[k] = int'(params[20 + 2 * k][15:0]);
      step_stall_record[k] = params[20 + 2 * k][31:16] == 16'hFFFF ? -1 : int'(params[20 + 2 * k][31:16]);
      step_delay[k] = int'(params[21 + 2 * k][15:0]);
      step_apb_reset[k] = params[21 + 2 * k][16];
      step_retire[k] = params[21 + 2 * k][17];
      if (step_apb_reset[k])
        apb_reset_step = 1;
      if (step_record[k] < 1 || step_record[k] >= record_count || (k > 0 && step_record[k] < step_record[k - 1]) ||
          step_stall_record[k] > step_record[k] || (k > 0 && step_stall_record[k] >= 0 && step_stall_record[k] < step_record[k - 1]))
        abort($sformatf("configuration step %0d has record %0d and MC stall record %0d", k + 1, step_record[k],
                        step_stall_record[k]));
    end

    // records
    for (int i = 0; i <= record_count; i++)
      records[i] = '1;
    require_file("records.hex");
    if (record_count > 0) begin
      $readmemh({case_directory, "records.hex"}, records);
      if (records[record_count - 1] === '1 || records[record_count] !== '1)
        abort($sformatf("records.hex does not hold exactly %0d records", record_count));
    end

    // configuration
    for (int i = 0; i <= config_count; i++)
      config_words[i] = '1;
    require_file("config.hex");
    if (config_count > 0) begin
      $readmemh({case_directory, "config.hex"}, config_words);
      if (config_words[config_count - 1] === '1 || config_words[config_count] !== '1)
        abort($sformatf("config.hex does not hold exactly %0d writes", config_count));
    end

    // the first configuration, then one for each step, opened by a write of 0 to CTRL
    section_start[0] = 0;
    sections = 1;
    for (int i = 0; i < config_count; i++) begin
      if (config_words[i][43:32] == CTRL) begin
        if (config_words[i][31:0] != 32'h0 || sections > step_count)
          abort($sformatf("config.hex write %0d to CTRL does not open one of the %0d steps", i, step_count));
        section_end[sections - 1] = i;
        section_start[sections] = i + 1;
        sections++;
      end
    end
    section_end[sections - 1] = config_count;
    if (sections != step_count + 1)
      abort($sformatf("config.hex holds %0d configurations for %0d steps", sections, step_count));

    // injections
    injections.delete();
    for (int i = 0; i <= int'(params[12]); i++)
      inject_words[i] = '1;
    require_file("inject.hex");
    if (int'(params[12]) > 0) begin
      $readmemh({case_directory, "inject.hex"}, inject_words);
      if (inject_words[params[12] - 1] === '1 || inject_words[params[12]] !== '1)
        abort($sformatf("inject.hex does not hold exactly %0d injections", params[12]));
    end
    for (int i = 0; i < int'(params[12]); i++) begin
      injection_t injection;
      injection.kind = int'(inject_words[i][49:46]);
      injection.channel = int'(inject_words[i][45:44]);
      injection.tile = inject_words[i][43:10];
      injection.beat = int'(inject_words[i][9:8]);
      injection.position = int'(inject_words[i][7:0]);
      if (injection.kind < 1 || injection.kind > KIND_LAST)
        abort($sformatf("inject.hex entry %0d has kind %0d", i, injection.kind));
      if ((injection.kind == KIND_HOLD_RESET || injection.kind == KIND_SPLIT_RESET ||
           injection.kind == KIND_QUEUE_RESET || injection.kind == KIND_SLOW) && injection.position == 0)
        abort($sformatf("inject.hex entry %0d needs a nonzero length", i));
      if (injection.tile[1:0] != 2'(injection.channel))
        abort($sformatf("inject.hex entry %0d names a tile of another channel", i));
      if ((injection.kind == 1 && injection.position > 153) ||
          (injection.kind == 2 && (injection.position < 16 || injection.position > 78)))
        abort($sformatf("inject.hex entry %0d has position %0d", i, injection.position));
      injections.push_back(injection);
      if (injection.kind == KIND_QUEUE_RESET)
        queue_resets = 1;
    end
    if (int'(params[12]) > 0 && !inject_errors)
      abort("inject.hex holds injections but the run's injection flag is clear");

    // predicted pairs
    expected_pairs.delete();
    for (int i = 0; i <= pair_count; i++)
      pair_words[i] = '1;
    require_file("pairs.hex");
    if (pair_count > 0) begin
      $readmemh({case_directory, "pairs.hex"}, pair_words);
      if (pair_words[pair_count - 1] === '1 || pair_words[pair_count] !== '1)
        abort($sformatf("pairs.hex does not hold exactly %0d pairs", pair_count));
    end
    for (int i = 0; i < pair_count; i++)
      expected_pairs[pair_words[i]] = 1;
    if (pair_count > 0 && pairs_exact != 4'hF)
      abort("pairs.hex holds pairs but the run's pairing is not predicted");

    // records offered only once every earlier block has retired
    isolated.delete();
    for (int i = 0; i <= isolated_count; i++)
      isolated_words[i] = '1;
    require_file("isolated.hex");
    if (isolated_count > 0) begin
      $readmemh({case_directory, "isolated.hex"}, isolated_words);
      if (isolated_words[isolated_count - 1] === '1 || isolated_words[isolated_count] !== '1)
        abort($sformatf("isolated.hex does not hold exactly %0d records", isolated_count));
    end
    for (int i = 0; i < isolated_count; i++) begin
      if (int'(isolated_words[i]) >= record_count)
        abort($sformatf("isolated.hex names record %0d beyond the last", isolated_words[i]));
      isolated[int'(isolated_words[i])] = 1;
    end

    // expected streams
    for (int lane = 0; lane < 4; lane++) begin
      path = $sformatf("%sexpect_lane%0d.hex", case_directory, lane);
      require_file($sformatf("expect_lane%0d.hex", lane));
      if (int'(params[6 + lane]) >= MAX_GROUPS)
        abort("expected stream larger than the bench's tables");
      ok = u_checker.load_lane(lane, path, int'(params[6 + lane]));
      if (!ok)
        abort($sformatf("expect_lane%0d.hex does not hold exactly %0d groups", lane, params[6 + lane]));
      total_groups += int'(params[6 + lane]);
    end
    u_checker.expected_blocks = int'(params[10]);
    u_checker.error_lane_mask = params[13][3:0];
    directed_blocks = 0;
    for (int i = 0; i < directed_records; i++)
      directed_blocks += record_blocks(records[i]);
    u_checker.exact_blocks = directed_blocks;

    $display("run %s: %0d records, %0d groups, %0d blocks, latency %0d, mc_ready %0d%%, flags 0x%02h",
             test_name, record_count, total_groups, params[10], latency_cycles, ready_percent, flags);
  endtask

  // Clocks
  task automatic run_rx_clock(input int channel);
    real high;
    real low;
    real phase;
    high = real'(rx_period_ps / 2) / 1000.0;
    low = real'(rx_period_ps - rx_period_ps / 2) / 1000.0;
    phase = real'(rx_period_ps) * (0.13 + 0.24 * real'(channel)) / 1000.0;
    #(phase);
    forever begin
      rx_clk[channel] = 1'b1;
      #(high);
      rx_clk[channel] = 1'b0;
      #(low);
    end
  endtask

  task automatic start_clocks();
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #5.0 apb_clk = ~apb_clk;
    join_none
    for (int n = 0; n < 4; n++) begin
      automatic int channel = n;
      fork
        run_rx_clock(channel);
      join_none
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Registers
  task automatic write_section(input int section);
    for (int i = section_start[section]; i < section_end[section]; i++) begin
      u_apb.write_ok(config_words[i][43:32], config_words[i][31:0]);
      note_config_write(config_words[i][43:32], config_words[i][31:0]);
    end
    u_apb.write_ok(IRQ_ENABLE, IRQ_ALL);
  endtask

  task automatic write_configuration();
    write_section(0);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input string what, input int polls = 200);
    logic [31:0] data;
    for (int i = 0; i < polls; i++) begin
      u_apb.read_ok(STATUS, data);
      if (data[bit_index] == value)
        return;
    end
    fail("bench", {"STATUS never showed ", what});
  endtask

  task automatic enable_core();
    u_apb.write_ok(CTRL, 32'h1);
    enable_written = 1;
    wait_status(0, 1'b1, "CORE_ENABLED");
  endtask

  task automatic expect_refused(input logic [11:0] address, input logic [31:0] data, input string name);
    logic slave_error;
    u_apb.write(address, data, slave_error);
    if (!slave_error)
      fail("apb", $sformatf("write to %s at 0x%03h was not refused", name, address));
  endtask

  task automatic expect_unmapped(input logic [11:0] address);
    logic [31:0] data;
    logic slave_error;
    u_apb.read(address, data, slave_error);
    if (!slave_error || data != 32'h0)
      fail("apb", $sformatf("read of unmapped 0x%03h gave 0x%08h, pslverr %0d", address, data, slave_error));
    u_apb.write(address, 32'hFFFF_FFFF, slave_error);
    if (!slave_error)
      fail("apb", $sformatf("write to unmapped 0x%03h was not refused", address));
  endtask

  task automatic check_reset_values();
    u_apb.read_expect(CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
    u_apb.read_expect(PICTURE_SIZE, 32'hFFFF_FFFF, 32'h0, "PICTURE_SIZE");
    u_apb.read_expect(SLOT_TIMEOUT, 32'hFFFF_FFFF, 32'd4096, "SLOT_TIMEOUT");
    u_apb.read_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS");
    u_apb.read_expect(IRQ_ENABLE, 32'hFFFF_FFFF, 32'h0, "IRQ_ENABLE");
    for (int p = 0; p < 8; p++) begin
      u_apb.read_expect(PICTURE_TABLE + 12'(16 * p), 32'hFFFF_FFFF, 32'h0, "LUMA_BASE");
      u_apb.read_expect(PICTURE_TABLE + 12'(16 * p + 4), 32'hFFFF_FFFF, 32'h0, "CHROMA_BASE");
      u_apb.read_expect(PICTURE_TABLE + 12'(16 * p + 8), 32'hFFFF_FFFF, 32'h0, "STRIDE");
    end
  endtask

  // Register map while the core is disabled
  task automatic register_map_checks();
    logic [31:0] patterns [2];
    patterns[0] = 32'hA5A5_5A5A;
    patterns[1] = 32'h5A5A_A5A5;
    check_reset_values();
    u_apb.read_expect(STATUS, 32'h3, 32'h0, "STATUS");
    for (int k = 0; k < 40; k++)
      if (k < 5 || k >= 8)
        u_apb.read_expect(COUNTERS + 12'(4 * k), 32'hFFFF_FFFF, 32'h0, $sformatf("COUNTER[%0d]", k));

    foreach (patterns[i]) begin
      u_apb.write_ok(PICTURE_SIZE, patterns[i]);
      u_apb.write_ok(SLOT_TIMEOUT, patterns[i]);
      u_apb.write_ok(IRQ_ENABLE, patterns[i]);
      for (int p = 0; p < 8; p++) begin
        u_apb.write_ok(PICTURE_TABLE + 12'(16 * p), patterns[i] ^ 32'(p));
        u_apb.write_ok(PICTURE_TABLE + 12'(16 * p + 4), ~patterns[i] ^ 32'(p));
        u_apb.write_ok(PICTURE_TABLE + 12'(16 * p + 8), patterns[i] ^ 32'(p << 4));
      end
      u_apb.read_expect(PICTURE_SIZE, 32'hFFFF_FFFF, patterns[i] & 32'h1FFF_1FFF, "PICTURE_SIZE");
      u_apb.read_expect(SLOT_TIMEOUT, 32'hFFFF_FFFF, patterns[i] & 32'h0000_FFFF, "SLOT_TIMEOUT");
      u_apb.read_expect(IRQ_ENABLE, 32'hFFFF_FFFF, patterns[i] & IRQ_ALL, "IRQ_ENABLE");
      for (int p = 0; p < 8; p++) begin
        u_apb.read_expect(PICTURE_TABLE + 12'(16 * p), 32'hFFFF_FFFF, patterns[i] ^ 32'(p), "LUMA_BASE");
        u_apb.read_expect(PICTURE_TABLE + 12'(16 * p + 4), 32'hFFFF_FFFF, ~patterns[i] ^ 32'(p), "CHROMA_BASE");
        u_apb.read_expect(PICTURE_TABLE + 12'(16 * p + 8), 32'hFFFF_FFFF,
                          (patterns[i] ^ 32'(p << 4)) & 32'h0000_FFFC, "STRIDE");
      end
    end

    // back to reset values, so that the case's own writes alone define the picture
    u_apb.write_ok(PICTURE_SIZE, 32'h0);
    u_apb.write_ok(SLOT_TIMEOUT, 32'd4096);
    u_apb.write_ok(IRQ_ENABLE, 32'h0);
    for (int p = 0; p < 12'h80; p += 4)
      if (p % 16 != 12)
        u_apb.write_ok(PICTURE_TABLE + 12'(p), 32'h0);

    // holes in the map
    expect_unmapped(12'h018);
    expect_unmapped(12'h0FC);
    expect_unmapped(12'h10C);
    expect_unmapped(12'h180);
    expect_unmapped(12'h214);
    expect_unmapped(12'h2A0);
    expect_unmapped(12'hFFC);
  endtask

  // Register behaviour while enabled
  task automatic enabled_register_checks();
    logic [31:0] kept;
    logic [31:0] later;
    logic [31:0] value;
    u_apb.read_ok(PICTURE_SIZE, kept);
    expect_refused(PICTURE_SIZE, ~kept, "PICTURE_SIZE");
    u_apb.read_expect(PICTURE_SIZE, 32'hFFFF_FFFF, kept, "PICTURE_SIZE after a refused write");
    u_apb.read_ok(SLOT_TIMEOUT, kept);
    expect_refused(SLOT_TIMEOUT, kept + 32'd1, "SLOT_TIMEOUT");
    u_apb.read_expect(SLOT_TIMEOUT, 32'hFFFF_FFFF, kept, "SLOT_TIMEOUT after a refused write");
    u_apb.read_ok(PICTURE_TABLE, kept);
    expect_refused(PICTURE_TABLE, ~kept, "LUMA_BASE[0]");
    u_apb.read_expect(PICTURE_TABLE, 32'hFFFF_FFFF, kept, "LUMA_BASE[0] after a refused write");
    u_apb.read_ok(PICTURE_TABLE + 12'h074, kept);
    expect_refused(PICTURE_TABLE + 12'h074, ~kept, "CHROMA_BASE[7]");
    u_apb.read_ok(PICTURE_TABLE + 12'h038, kept);
    expect_refused(PICTURE_TABLE + 12'h038, kept ^ 32'h10, "STRIDE[3]");
    u_apb.read_expect(PICTURE_TABLE + 12'h038, 32'hFFFF_FFFF, kept, "STRIDE[3] after a refused write");
    u_apb.write_ok(CTRL, 32'h1);
    u_apb.write_ok(IRQ_ENABLE, IRQ_ALL);
    expect_unmapped(12'h01C);

    // a counter read lands between the counts at its start and at its end
    kept = accepted;
    u_apb.read_ok(COUNTERS, value);
    later = accepted;
    if (value < kept || value > later)
      fail("apb", $sformatf("RECORDS read %0d while %0d to %0d records were accepted", value, kept, later));
  endtask

  // Records
  task automatic note_accepted(input logic [127:0] record);
    int blocks;
    blocks = record_blocks(record);
    accepted_total++;
    accepted++;
    accepted_blocks += blocks;
    if (record_error(record)) begin
      record_errors++;
      record_errors_total++;
    end
    recent_blocks.push_back(blocks);
    if (recent_blocks.size() > 4)
      void'(recent_blocks.pop_front());
    map_record(record);
    if (accepted_total == 1)
      first_accept_time = $realtime;
    progress++;
  endtask

  task automatic feed_records();
    int index;
    index = 0;
    while (index < record_count) begin
      if (steps_done < step_count && step_record[steps_done] == index) begin
        @(negedge core_clk);
        cu_valid = 1'b0;
        while (steps_done < step_count && step_record[steps_done] <= index)
          @(posedge core_clk);
      end
      if ((latency_check || isolated.exists(index)) && index > 0) begin
        @(negedge core_clk);
        cu_valid = 1'b0;
        wait (u_checker.end_count >= accepted_blocks);
      end
      if (directed_records > 0 && index == directed_records) begin
        @(negedge core_clk);
        cu_valid = 1'b0;
        wait (directed_done);
      end
      queue_reset(index);
      if (outage_record > 0 && index == outage_record) begin
        @(negedge core_clk);
        cu_valid = 1'b0;
        wait (link_resets_done);
        outage = 4'hF;
        $display("[%0.3f ns] every link stops answering from record %0d", $realtime, index);
      end

      if (flags[0] && index == int'(params[4]) && core_reset_phase == 0) begin
        @(negedge core_clk);
        cu_valid = 1'b0;
        wait (core_reset_phase == 1);
        wait_core_cycles(4);
      end else if (flags[2] && index == record_count / 2 && !apb_reset_asserted) begin
        @(negedge core_clk);
        cu_valid = 1'b0;
        wait (apb_reset_asserted);
      end else if (ready_percent < 100 && $urandom_range(7) == 0) begin
        @(negedge core_clk);
        cu_valid = 1'b0;
        repeat ($urandom_range(1, 6)) @(negedge core_clk);
      end
      for (int k = steps_done; k < step_count; k++)
        if (step_stall_record[k] == index)
          stall_active = 1;

      @(negedge core_clk);
      cu_valid = 1'b1;
      cu_data = records[index];
      forever begin
        @(posedge core_clk);
        if (cu_ready && core_rst_n)
          break;
      end
      note_accepted(records[index]);
      index++;
    end
    @(negedge core_clk);
    cu_valid = 1'b0;
    cu_data = '0;
    feeder_done = 1;
  endtask

  // A link held in reset from the first record that uses a queue-reset tile, once every earlier
  // block has retired, so that the record's fetches wait in the request queue.
  task automatic queue_reset(input int index);
    if (!queue_resets)
      return;
    if (!enable_written) begin
      @(negedge core_clk);
      cu_valid = 1'b0;
      wait (enable_written);
    end
    list_record_tiles(records[index]);
    foreach (injections[k]) begin
      bit used;
      used = 0;
      foreach (record_tile_list[i])
        if (record_tile_list[i] == injections[k].tile)
          used = 1;
      if (injections[k].kind == KIND_QUEUE_RESET && !queue_reset_done.exists(k) && used) begin
        queue_reset_done[k] = 1;
        @(negedge core_clk);
        cu_valid = 1'b0;
        wait (u_checker.end_count >= accepted_blocks);
        reset_request[injections[k].channel] = 4 * injections[k].position;
        wait (!rx_rst_n[injections[k].channel]);
      end
    end
  endtask

  // mc_ready: random at the run's percentage, and low for one to three cycles under every
  // third new mc_end, so that retire cycles meet backpressure for sure
  always @(posedge core_clk)
    end_held_over <= mc_end && !mc_ready;

  initial begin
    int ends;
    int low_left;
    ends = 0;
    low_left = 0;
    forever begin
      @(negedge core_clk);
      if (ready_percent < 100 && mc_end && !end_held_over) begin
        ends++;
        if (ends % 3 == 0)
          low_left = $urandom_range(1, 3);
      end
      if (stall_active || low_left > 0)
        mc_ready <= 1'b0;
      else
        mc_ready <= ready_percent >= 100 || $urandom_range(99) < ready_percent;
      if (low_left > 0)
        low_left--;
    end
  end

  // Port monitors
  always @(posedge core_clk or negedge core_clk) begin
    if (reset_checks_armed && !core_rst_n) begin
      if (cu_ready)
        fail("cu", "cu_ready asserted during core reset");
      for (int n = 0; n < 4; n++)
        if (tx_lane[n][48])
          fail($sformatf("link %0d", n), "request valid during core reset");
    end
  end

  always @(negedge core_rst_n) begin
    if (reset_checks_armed) begin
      #0.05;
      if (cu_ready)
        fail("cu", "cu_ready still asserted just after core reset asserted");
    end
  end

  always @(posedge core_clk) begin
    int in_flight;
    int slack;
    core_cycles++;
    if (reset_checks_armed && cu_valid && cu_ready && core_rst_n && !enable_written && $realtime > disable_grace_until)
      fail("cu", "record accepted while the core is disabled");

    // blocks in flight, with the records that the intake may hold
    in_flight = accepted_blocks - u_checker.end_count;
    slack = 0;
    foreach (recent_blocks[i])
      slack += recent_blocks[i];
    if (in_flight > in_flight_worst)
      in_flight_worst = in_flight;
    if (u_checker.armed && in_flight > IN_FLIGHT_LIMIT + slack && !in_flight_reported) begin
      fail("cu", $sformatf("%0d blocks in flight, more than %0d and the intake's records", in_flight, IN_FLIGHT_LIMIT));
      in_flight_reported = 1;
    end

    // longest wait of an offered record once the core is enabled
    if (cu_valid && !cu_ready && core_rst_n && enable_written)
      held_record_cycles++;
    else
      held_record_cycles = 0;
    if (held_record_cycles > held_record_worst)
      held_record_worst = held_record_cycles;

    // steady window of the throughput figure
    if (flags[4]) begin
      if (!window_started && beats_sent() >= total_groups / 10) begin
        window_started = 1;
        window_start_time = $realtime;
        window_start_beats = beats_sent();
      end
      if (!window_ended && beats_sent() >= total_groups - total_groups / 10) begin
        window_ended = 1;
        window_end_time = $realtime;
        window_end_beats = beats_sent();
      end
    end
  end

  // Watchdog
  initial begin
    int last_progress;
    int idle;
    last_progress = -1;
    idle = 0;
    wait (reset_checks_armed);
    forever begin
      @(posedge core_clk);
      if (progress != last_progress) begin
        last_progress = progress;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle >= IDLE_LIMIT || core_cycles >= longint'(CYCLE_LIMIT)) begin
        fail("watchdog", $sformatf("%0d core cycles without progress, %0d in all: records %0d of %0d, groups %0d of %0d, blocks %0d of %0d, scenario done %0d",
                                   idle, core_cycles, accepted_total, record_count, u_checker.groups, total_groups,
                                   u_checker.end_count, params[10], scenario_done));
        $finish;
      end
    end
  end

  initial begin
    #(real'(CYCLE_LIMIT) * 2.0 * core_period_ns + 100000.0);
    abort("simulation time limit");
  end

  // Scenarios
  task automatic core_reset_scenario();
    logic [31:0] data;
    logic slave_error;
    wait (accepted >= int'(params[4]));

    // reset in mid-cycle while a group is presented, with the memory side reset alongside
    for (int i = 0; i < 4000; i++) begin
      @(negedge core_clk);
      if (mc_valid != 4'h0)
        break;
    end
    if (mc_valid == 4'h0)
      fail("bench", "no group was presented before the core reset");
    #(core_period_ns * 0.2);
    core_rst_n = 1'b0;
    accepted = 0;
    accepted_blocks = 0;
    record_errors = 0;
    recent_blocks.delete();
    clear_blocks();
    u_checker.clear_port_state();
    core_reset_phase = 1;
    $display("[%0.3f ns] core reset asserted after %0d records", $realtime, accepted_total);

    // status and counters while the core is in reset
    #100.0;
    u_apb.read_ok(STATUS, data);
    if (!data[1])
      fail("apb", "STATUS.CORE_IN_RESET clear during core reset");
    u_apb.read(COUNTERS, data, slave_error);
    if (!slave_error || data != 32'h0)
      fail("apb", $sformatf("counter read during core reset gave 0x%08h, pslverr %0d", data, slave_error));
    #200.0;

    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    u_checker.clear_port_state();
    u_checker.armed = 1;
    core_reset_phase = 2;
    $display("[%0.3f ns] core reset released", $realtime);
    wait_status(0, 1'b1, "CORE_ENABLED after core reset");
    u_apb.read_expect(STATUS, 32'h2, 32'h0, "STATUS.CORE_IN_RESET after release");
  endtask

  task automatic link_reset(input int channel);
    #(real'($urandom_range(0, rx_period_ps - 1)) / 1000.0);
    rx_rst_n[channel] = 1'b0;
    $display("[%0.3f ns] link %0d reset asserted", $realtime, channel);
    repeat (LINK_RESET_CYCLES) @(posedge rx_clk[channel]);
    #(real'(rx_period_ps) * 0.0003);
    rx_rst_n[channel] = 1'b1;
    $display("[%0.3f ns] link %0d reset released", $realtime, channel);
  endtask

  // Resets asked for by a memory model or the feeder, from just after an rx edge for a whole
  // number of rx cycles
  task automatic directed_link_reset(input int channel);
    @(posedge rx_clk[channel]);
    #(real'(rx_period_ps) * 0.0003);
    directed_reset[channel] = 1;
    rx_rst_n[channel] = 1'b0;
    $display("[%0.3f ns] link %0d reset asserted for %0d rx cycles", $realtime, channel, reset_request[channel]);
    repeat (reset_request[channel]) @(posedge rx_clk[channel]);
    #(real'(rx_period_ps) * 0.0003);
    rx_rst_n[channel] = 1'b1;
    reset_request[channel] = 0;
    $display("[%0.3f ns] link %0d reset released", $realtime, channel);
  endtask

  for (genvar n = 0; n < 4; n++) begin : directed_resets
    initial begin
      forever begin
        wait (reset_request[n] > 0);
        directed_link_reset(n);
      end
    end
  end

  // The directed records come first and are checked exactly on every lane. Once they have
  // retired and a late timeout has had its time, no link may have timed out a slot.
  task automatic directed_phase();
    wait (accepted_total >= directed_records && u_checker.end_count >= directed_blocks);
    while (core_cycles < last_request_cycle + longint'(slot_timeout_cycles + slot_timeout_cycles / 4 + 64))
      @(posedge core_clk);
    for (int n = 0; n < 4; n++)
      check_counter(11 + 8 * n, 0, 0, $sformatf("TIMEOUTS[%0d] after the directed records", n));
    $display("[%0.3f ns] directed records done: %0d blocks", $realtime, directed_blocks);
    directed_done = 1;
  endtask

  // Channel whose injections alone time out eight slots, else -1
  function automatic int withheld_channel();
    bit lost [logic [33:0]];
    int count [4];
    foreach (count[n])
      count[n] = 0;
    foreach (injections[i]) begin
      if (injections[i].kind inside {KIND_DOUBLE_A, KIND_DROP, KIND_PARITY, KIND_TIMED_DROP} &&
          !lost.exists(injections[i].tile)) begin
        lost[injections[i].tile] = 1;
        count[injections[i].channel]++;
      end
    end
    foreach (count[n])
      if (count[n] >= 8)
        return n;
    return -1;
  endfunction

  task automatic rx_reset_scenario();
    logic [31:0] status;
    int polls;
    int victim;
    int resets;
    int base;

    // each other link alone, in mid-traffic
    victim = withheld_channel();
    if (victim < 0)
      abort("rx_reset needs injections that time out eight slots on one link");
    resets = 0;
    wait (directed_done);
    base = u_checker.groups;
    for (int n = 0; n < 4; n++) begin
      if (n != victim) begin
        resets++;
        wait (u_checker.groups >= base + (total_groups - base) * resets / 8);
        link_reset(n);
      end
    end

    // the injected link raises WITHHELD, then it is reset as software would
    status = '0;
    polls = 0;
    while (!status[12 + victim] && polls < 600) begin
      u_apb.read_ok(IRQ_STATUS, status);
      polls++;
      repeat (8) @(posedge apb_clk);
    end
    if (!status[12 + victim]) begin
      fail("apb", $sformatf("IRQ_STATUS.WITHHELD[%0d] never set after eight timeouts", victim));
    end else begin
      withheld_seen[victim] = 1;
      $display("[%0.3f ns] IRQ_STATUS.WITHHELD[%0d] set", $realtime, victim);
    end
    if (!apb_irq)
      fail("apb", "apb_irq low while IRQ_STATUS.WITHHELD is set and enabled");
    link_reset(victim);
    link_resets_done = 1;
    if (outage_record > 0)
      outage_scenario();
  endtask

  // Every link stops answering. Once no request has left for longer than a timeout, every
  // slot sent meanwhile has timed out, and each link is reset as software would.
  task automatic outage_scenario();
    longint quiet;
    longint needed;
    wait (outage == 4'hF);
    needed = longint'(slot_timeout_cycles + slot_timeout_cycles / 4 + 64);
    do begin
      @(posedge core_clk);
      quiet = core_cycles - last_request_cycle;
    end while (quiet < needed);
    $display("[%0.3f ns] no request for %0d cycles, resetting every link", $realtime, quiet);
    for (int n = 0; n < 4; n++)
      link_reset(n);
  endtask

  task automatic apb_reset_scenario();
    logic [31:0] data;
    logic slave_error;
    int taken;
    wait (accepted_total >= record_count / 2);

    // reset alone, released just after an edge so the next cycle is the first one after it
    @(posedge apb_clk);
    #3.0;
    apb_rst_n = 1'b0;
    apb_reset_asserted = 1;
    enable_written = 0;
    disable_grace_until = $realtime + 40.0 * core_period_ns;
    $display("[%0.3f ns] APB reset asserted after %0d records", $realtime, accepted_total);
    repeat (4) @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    u_apb.read_at_once(CTRL, data, slave_error);
    if (slave_error || data != 32'h0)
      fail("apb", $sformatf("first read after APB reset gave 0x%08h, pslverr %0d", data, slave_error));
    check_reset_values();

    // the core drops its enable, and the blocks it has taken complete
    wait_status(0, 1'b0, "the core disabled after APB reset");
    for (int i = 0; i < IDLE_LIMIT && u_checker.end_count < accepted_blocks; i++)
      @(posedge core_clk);
    if (u_checker.end_count < accepted_blocks)
      fail("mc", $sformatf("only %0d of %0d accepted blocks completed after APB reset", u_checker.end_count, accepted_blocks));
    $display("[%0.3f ns] %0d blocks completed while disabled; reprogramming", $realtime, accepted_blocks);

    // the records still waiting are taken only after the new enable
    taken = accepted_total;
    write_configuration();
    if (accepted_total != taken)
      fail("cu", "records taken between the APB reset and the new enable");
    enable_core();
    enabled_register_checks();
  endtask

  task automatic stall_scenario(input int cycles, input bit from_start);
    int accepted_before;
    if (!from_start)
      wait (mc_valid != 4'h0);
    stall_active = 1;
    $display("[%0.3f ns] MC stalled", $realtime);
    wait_core_cycles(cycles - 500);
    accepted_before = accepted_total;
    wait_core_cycles(500);
    if (from_start && accepted_total != accepted_before && accepted_total < record_count)
      fail("cu", $sformatf("records still accepted late in a %0d-cycle MC stall", cycles));
    stall_active = 0;
    $display("[%0.3f ns] MC stall of %0d cycles ended, %0d blocks in flight at most", $realtime, cycles, in_flight_worst);
  endtask

  // Configuration steps between records
  task automatic configuration_steps();
    for (int k = 0; k < step_count; k++) begin
      if (step_stall_record[k] >= 0)
        wait (stall_active);
      if (step_retire[k])
        wait (accepted_total >= step_record[k] && u_checker.end_count >= accepted_blocks);
      wait_core_cycles(step_delay[k]);
      if (accepted_total != step_record[k])
        abort($sformatf("case not reached: %0d of the %0d records before configuration step %0d were taken",
                        accepted_total, step_record[k], k + 1));
      $display("[%0.3f ns] configuration step %0d after %0d records, %0d of %0d blocks retired, %0d tiles requested",
               $realtime, k + 1, accepted_total, u_checker.end_count, accepted_blocks, tiles_requested());

      if (step_apb_reset[k]) begin
        @(posedge apb_clk);
        #3.0;
        apb_rst_n = 1'b0;
        enable_written = 0;
        repeat (4) @(posedge apb_clk);
        #1.0;
        apb_rst_n = 1'b1;
      end else begin
        u_apb.write_ok(CTRL, 32'h0);
        enable_written = 0;
      end
      wait_status(0, 1'b0, "the core disabled for a configuration step");
      write_section(k + 1);

      // the next records are offered at once and may only be taken under the new configuration
      u_apb.write_ok(CTRL, 32'h1);
      enable_written = 1;
      if (step_stall_record[k] >= 0)
        stall_active = 0;
      steps_done++;
      $display("[%0.3f ns] CTRL.ENABLE set, MC ready, %0d of %0d blocks retired", $realtime, u_checker.end_count,
               accepted_blocks);
      wait_status(0, 1'b1, "CORE_ENABLED after a configuration step", STEP_STATUS_POLLS);
      $display("[%0.3f ns] core enabled, %0d of %0d blocks retired, %0d records taken", $realtime, u_checker.end_count,
               accepted_blocks, accepted_total);
    end
  endtask

  task automatic run_scenario();
    if (directed_records > 0)
      fork
        directed_phase();
      join_none
    else
      directed_done = 1;
    if (flags[0])
      core_reset_scenario();
    if (flags[1])
      rx_reset_scenario();
    if (flags[2])
      apb_reset_scenario();
    if (test_name == "ctu_8x8")
      stall_scenario(3000, 1);
    if (test_name == "backpressure")
      stall_scenario(1500, 0);
    if (step_count > 0)
      configuration_steps();
    scenario_done = 1;
  endtask

  // End of run
  task automatic check_counter(input int index, input int low, input int high, input string name);
    logic [31:0] value;
    u_apb.read_ok(COUNTERS + 12'(4 * index), value);
    if (int'(value) < low || int'(value) > high) begin
      if (low == high)
        fail("apb", $sformatf("%s counter is %0d, expected %0d", name, value, low));
      else
        fail("apb", $sformatf("%s counter is %0d, expected %0d to %0d", name, value, low, high));
    end
  endtask

  task automatic end_checks();
    logic [31:0] status;
    logic [31:0] must;
    logic [31:0] may;
    int uses;
    link[0].u_memory.finish_run();
    link[1].u_memory.finish_run();
    link[2].u_memory.finish_run();
    link[3].u_memory.finish_run();

    u_apb.read_expect(STATUS, 32'h3, 32'h1, "STATUS at the end");

    // interrupt status against the events of the run
    must = '0;
    may = '0;
    for (int n = 0; n < 4; n++) begin
      if (link_stats[n].link_resets > 0)
        must[n] = 1'b1;
      if (link_stats[n].timeouts_min > 0)
        must[4 + n] = 1'b1;
      else if (link_stats[n].timeouts_max > 0)
        may[4 + n] = 1'b1;
      if (link_stats[n].dropped > 0)
        must[8 + n] = 1'b1;
      if (link_stats[n].withheld_min >= 8)
        must[12 + n] = 1'b1;
      else if (link_stats[n].withheld_max >= 8)
        may[12 + n] = 1'b1;
    end
    if (record_errors_total > 0)
      must[16] = 1'b1;
    if (flags[2]) begin
      may[16] = must[16];
      must[16] = 1'b0;
    end
    if (apb_reset_step) begin
      may |= must;
      must = '0;
    end
    u_apb.read_ok(IRQ_STATUS, status);
    if ((status & ~may) != must)
      fail("apb", $sformatf("IRQ_STATUS is 0x%05h, expected 0x%05h (free bits 0x%05h)", status, must, may));
    if (apb_irq != (status != 0))
      fail("apb", $sformatf("apb_irq is %0d with IRQ_STATUS 0x%05h enabled", apb_irq, status));

    // counters
    uses = u_checker.groups / 4;
    check_counter(0, accepted, accepted, "RECORDS");
    check_counter(1, u_checker.end_count, u_checker.end_count, "BLOCKS");
    check_counter(2, uses, uses, "TILE_USES");
    check_counter(3, uses - tiles_requested(), uses - tiles_requested(), "HITS");
    check_counter(4, record_errors, record_errors, "RECORD_ERRORS");
    for (int n = 0; n < 4; n++) begin
      link_stats_t s;
      s = link_stats[n];
      check_counter(8 + 8 * n, s.requests, s.requests, $sformatf("REQUESTS[%0d]", n));
      check_counter(9 + 8 * n, s.pairs, s.pairs, $sformatf("PAIRS[%0d]", n));
      check_counter(10 + 8 * n, s.link_resets, s.link_resets, $sformatf("LINK_RESETS[%0d]", n));
      check_counter(11 + 8 * n, s.timeouts_min, s.timeouts_max, $sformatf("TIMEOUTS[%0d]", n));
      check_counter(12 + 8 * n, s.dropped, s.dropped, $sformatf("DROPPED[%0d]", n));
      check_counter(13 + 8 * n, s.corrected_min, s.corrected_max, $sformatf("CORRECTED[%0d]", n));
      check_counter(14 + 8 * n, s.poisoned, s.poisoned, $sformatf("POISONED[%0d]", n));
      check_counter(15 + 8 * n, s.overrun_tiles > 0 ? 1 : 0, s.overrun_tiles > 0 ? 32'h7FFF_FFFF : 0,
                    $sformatf("OVERRUNS[%0d]", n));
    end

    // clear the interrupts
    u_apb.write_ok(IRQ_STATUS, status);
    u_apb.read_expect(IRQ_STATUS, 32'hFFFF_FFFF, 32'h0, "IRQ_STATUS after clearing");
    repeat (3) @(posedge apb_clk);
    if (apb_irq)
      fail("apb", "apb_irq still high after IRQ_STATUS was cleared");

    if (ready_percent < 100 && u_checker.ends_held == 0)
      fail("bench", "no mc_end was held by a low mc_ready");
    if (flags[1] && link_stats[0].stale_tiles + link_stats[1].stale_tiles + link_stats[2].stale_tiles +
                    link_stats[3].stale_tiles == 0)
      fail("bench", "no old-epoch tile was aimed at a slot whose new fetch was outstanding");
    foreach (timed_request_time[tile])
      fail("mc", $sformatf("case not reached: %0d groups of tile 0x%09h, which had to time out, left the port",
                           timed_groups[tile], tile));
    if (flags[7] && held_record_worst < HELD_RECORD_CYCLES)
      fail("cu", $sformatf("cu_ready held a record for %0d cycles at most, so the slot pool never ran down to its reserve",
                           held_record_worst));
  endtask

  task automatic print_figures();
    real cycles;
    real group_cycles;
    real window_ns;
    int uses;
    cycles = (u_checker.last_end_time - first_accept_time) / core_period_ns;
    $display("FIGURE cycles %0d", longint'(cycles));
    if (flags[4]) begin
      window_ns = window_end_time - window_start_time;
      if (!window_ended || window_ns <= 0.0)
        fail("bench", "throughput window never closed");
      else begin
        $display("FIGURE return_gbytes_per_s %0.2f", real'(window_end_beats - window_start_beats) * 16.0 / window_ns);
        $display("FIGURE window_start_ns %0.1f", window_start_time);
        $display("FIGURE window_end_ns %0.1f", window_end_time);
      end
    end
    uses = u_checker.groups / 4;
    group_cycles = (u_checker.last_group_time - u_checker.first_group_time) / core_period_ns + 1.0;
    if (uses > 0) begin
      $display("FIGURE port_groups_per_cycle %0.3f", real'(u_checker.groups) / group_cycles);
      $display("FIGURE hit_rate %0.3f", 1.0 - real'(tiles_requested()) / real'(uses));
      $display("FIGURE link_gbytes_per_s %0.2f",
               real'(beats_sent()) * 16.0 / (u_checker.last_end_time - first_accept_time));
    end
    if (latency_check) begin
      $display("FIGURE latency_cycles %0.1f", u_checker.worst_latency);
      $display("latency: %0d blocks timed, %0d left out (every tile a hit, or the block waited on the head)",
               u_checker.latency_checked, u_checker.latency_skipped);
      if (u_checker.latency_checked == 0)
        fail("bench", "no isolated block was measured");
    end
    for (int n = 0; n < 4; n++)
      $display("link %0d: %0d requests (%0d paired), %0d beats, corrected %0d..%0d, dropped %0d, poisoned %0d, timeouts %0d..%0d, resets %0d",
               n, link_stats[n].requests, link_stats[n].pairs, link_stats[n].beats_sent, link_stats[n].corrected_min,
               link_stats[n].corrected_max, link_stats[n].dropped, link_stats[n].poisoned, link_stats[n].timeouts_min,
               link_stats[n].timeouts_max, link_stats[n].link_resets);
    $display("longest wait of an offered record: %0d cycles", held_record_worst);
    $display("groups %0d (%0d with mc_error), blocks %0d (%0d ended with no group), stale beats %0d (%0d whole tiles), held mc_end %0d",
             u_checker.groups, u_checker.error_groups, u_checker.end_count, u_checker.ends_without_group,
             link_stats[0].stale_sent + link_stats[1].stale_sent + link_stats[2].stale_sent + link_stats[3].stale_sent,
             link_stats[0].stale_tiles + link_stats[1].stale_tiles + link_stats[2].stale_tiles + link_stats[3].stale_tiles,
             u_checker.ends_held);
  endtask

  // Main sequence
  initial begin
    build_codes();
    for (int n = 0; n < 4; n++)
      withheld_seen[n] = 0;
    load_case();
    link[0].u_memory.load_injections();
    link[1].u_memory.load_injections();
    link[2].u_memory.load_injections();
    link[3].u_memory.load_injections();
    start_clocks();

    // power-on reset of every domain
    #0.1;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #0.1;
    rx_rst_n = '0;
    wait_core_cycles(8);
    reset_checks_armed = 1;
    u_apb.checks_armed = 1;
    u_checker.checks_armed = 1;
    link[0].u_memory.checks_armed = 1;
    link[1].u_memory.checks_armed = 1;
    link[2].u_memory.checks_armed = 1;
    link[3].u_memory.checks_armed = 1;
    #100.0;
    @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
    rx_rst_n = '1;
    @(posedge core_clk);
    #(core_period_ns * 0.3);
    core_rst_n = 1'b1;
    u_checker.clear_port_state();
    u_checker.armed = !flags[0];

    // records are offered from here on and must wait for the enable
    fork
      feed_records();
    join_none
    if (flags[2])
      register_map_checks();
    if (test_name == "ctu_8x8")
      stall_active = 1;
    write_configuration();
    enable_core();
    fork
      run_scenario();
    join_none

    forever begin
      @(posedge core_clk);
      if (feeder_done && scenario_done && u_checker.complete())
        break;
    end

    // A timeout can still come up to 1.25 T after the last request, so the counters are
    // read only once that has passed.
    wait_core_cycles(300);
    while (core_cycles < last_request_cycle + longint'(slot_timeout_cycles + slot_timeout_cycles / 4 + 64))
      @(posedge core_clk);
    end_checks();
    print_figures();
    test_mode_clock_checks();
    if (errors == 0)
      passed = 1;
    $finish;
  end

  // Forwarded clocks
  // Each chN_txc is the core clock passed through in phase, so it must be high just after every
  // rising edge of core_clk and low just after every falling edge.
  always @(posedge core_clk) begin
    #0.05;
    if (!test_mode && txc !== 4'b1111)
      fail("txc", $sformatf("txc is %b just after a rising edge of core_clk", txc));
  end

  always @(negedge core_clk) begin
    #0.05;
    if (!test_mode && txc !== 4'b0000)
      fail("txc", $sformatf("txc is %b just after a falling edge of core_clk", txc));
  end

  // Request lanes against txc
  // The constraints time each request lane against the txc edge that the same core_clk edge
  // forwards (a multicycle of 0 for setup and -1 for hold). That holds only if a lane never
  // changes except at a rising edge of its own txc, which this checks in every run.
  for (genvar n = 0; n < 4; n++) begin : lane_timing
    realtime rise_time = -1.0;

    always @(posedge txc[n])
      rise_time = $realtime;

    always @(tx_lane[n]) begin
      if (!test_mode && core_rst_n === 1'b1 && $realtime > 0.0 && $realtime != rise_time)
        fail($sformatf("link %0d", n), "a request lane changed away from a rising edge of txc");
    end
  end

  // In test mode every clock root takes scan_clk, and so does each forwarded clock. The run has
  // ended by then, so the links and the MC port are no longer checked.
  task automatic test_mode_clock_checks();
    link[0].u_memory.checks_armed = 0;
    link[1].u_memory.checks_armed = 0;
    link[2].u_memory.checks_armed = 0;
    link[3].u_memory.checks_armed = 0;
    u_checker.armed = 0;
    u_checker.checks_armed = 0;
    reset_checks_armed = 0;
    test_mode = 1'b1;
    repeat (4) begin
      #4.95;
      scan_clk = 1'b1;
      #0.05;
      if (txc !== 4'b1111)
        fail("txc", $sformatf("txc is %b just after a rising edge of scan_clk in test mode", txc));
      #4.95;
      scan_clk = 1'b0;
      #0.05;
      if (txc !== 4'b0000)
        fail("txc", $sformatf("txc is %b just after a falling edge of scan_clk in test mode", txc));
    end
  endtask

  final begin
    if (passed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
  end

endmodule
