// The registers hold the configuration on the APB clock and copy it into the core domain on the
// rising edge of the synchronized enable, so an APB reset leaves the core with the configuration
// it runs on. Counters count core events, and a counter read waits while a request level crosses
// to the core, which answers with a snapshot and an acknowledge level. Interrupt events cross with
// a four-phase handshake per bit, and events that arrive while one is in flight are merged.
module pfc_registers (
  input  logic             apb_clk,
  input  logic             apb_rst_n,
  input  logic             apb_psel,
  input  logic             apb_penable,
  input  logic             apb_pwrite,
  input  logic [11:0]      apb_paddr,
  input  logic [31:0]      apb_pwdata,
  output logic [31:0]      apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,
  output logic             apb_irq,
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             mapper_busy,
  output logic             enabled,
  output logic [12:0]      picture_width,
  output logic [12:0]      picture_height,
  output logic [7:0][31:0] luma_base,
  output logic [7:0][31:0] chroma_base,
  output logic [7:0][13:0] stride,
  output logic [15:0]      timeout_cycles,
  input  logic             record_accepted,
  input  logic             record_error,
  input  logic             block_retired,
  input  logic [2:0]       tile_uses,
  input  logic [2:0]       hits,
  input  logic [3:0]       withheld_event,
  input  logic [3:0]       status_request,
  input  logic [3:0]       status_pair,
  input  logic [3:0]       status_link_reset,
  input  logic [3:0]       status_timeout,
  input  logic [3:0]       status_poisoned,
  input  logic [3:0]       status_overrun,
  input  logic [3:0][1:0]  status_corrected,
  input  logic [3:0][1:0]  status_dropped
);

  localparam int IRQ_BITS = 17;

  // Address decode
  logic [5:0] counter_index;
  logic [2:0] table_picture;
  logic       select_control;
  logic       select_status;
  logic       select_picture_size;
  logic       select_slot_timeout;
  logic       select_irq_status;
  logic       select_irq_enable;
  logic       select_table;
  logic       select_luma;
  logic       select_chroma;
  logic       select_stride;
  logic       counter_mapped;
  logic       select_counter;
  logic       select_configuration;
  logic       readable;
  logic       writable;
  logic       protected_register;

  assign counter_index = apb_paddr[7:2];
  assign table_picture = apb_paddr[6:4];
  assign select_control = apb_paddr == 12'h000;
  assign select_status = apb_paddr == 12'h004;
  assign select_picture_size = apb_paddr == 12'h008;
  assign select_slot_timeout = apb_paddr == 12'h00C;
  assign select_irq_status = apb_paddr == 12'h010;
  assign select_irq_enable = apb_paddr == 12'h014;
  assign select_table = apb_paddr[11:7] == 5'b00010 && apb_paddr[1:0] == 2'b00;
  assign select_luma = select_table && apb_paddr[3:2] == 2'd0;
  assign select_chroma = select_table && apb_paddr[3:2] == 2'd1;
  assign select_stride = select_table && apb_paddr[3:2] == 2'd2;
  assign counter_mapped = counter_index < 6'd5 || (counter_index >= 6'd8 && counter_index < 6'd40);
  assign select_counter = apb_paddr[11:8] == 4'h2 && apb_paddr[1:0] == 2'b00 && counter_mapped;
  assign select_configuration = select_luma || select_chroma || select_stride;
  assign protected_register = select_picture_size || select_slot_timeout || select_configuration;
  assign writable = protected_register || select_control || select_irq_status || select_irq_enable;
  assign readable = writable || select_status;

  // Transfer phases
  logic        pready_register;
  logic        transfer_open;
  logic        counter_read;
  logic        write_strobe;
  logic        control_enable;
  logic        write_refused;
  logic [31:0] write_data;

  assign transfer_open = apb_psel && !pready_register;
  assign counter_read = apb_psel && !apb_pwrite && select_counter;
  assign write_refused = !writable || (protected_register && control_enable);

  // Writes take effect at the edge that completes the transfer, so software never sees a
  // register change before its write has ended. The gates stay open in reset, and the cleared
  // write data is then the reset value.
  assign write_strobe = apb_psel && apb_penable && pready_register && apb_pwrite && !write_refused;
  assign write_data = apb_rst_n ? apb_pwdata : 32'd0;

  // Configuration registers
  logic [12:0]      configured_width;
  logic [12:0]      configured_height;
  logic [15:0]      configured_timeout;
  logic [31:0]      configured_luma [8];
  logic [31:0]      configured_chroma [8];
  logic [13:0]      configured_stride [8];

  pfc_gated_register #(
    .WIDTH(26)
  ) u_picture_size (
    .clk        (apb_clk),
    .test_enable(scan_en),
    .load       ((write_strobe && select_picture_size) || !apb_rst_n),
    .data       ({write_data[28:16], write_data[12:0]}),
    .value      ({configured_height, configured_width})
  );

  pfc_gated_register #(
    .WIDTH(16)
  ) u_slot_timeout (
    .clk        (apb_clk),
    .test_enable(scan_en),
    .load       ((write_strobe && select_slot_timeout) || !apb_rst_n),
    .data       (apb_rst_n ? apb_pwdata[15:0] : 16'd4096),
    .value      (configured_timeout)
  );

  genvar picture;

  for (picture = 0; picture < 8; picture++) begin : g_table
    pfc_gated_register #(
      .WIDTH(32)
    ) u_luma (
      .clk        (apb_clk),
      .test_enable(scan_en),
      .load       ((write_strobe && select_luma && table_picture == picture) || !apb_rst_n),
      .data       (write_data),
      .value      (configured_luma[picture])
    );

    pfc_gated_register #(
      .WIDTH(32)
    ) u_chroma (
      .clk        (apb_clk),
      .test_enable(scan_en),
      .load       ((write_strobe && select_chroma && table_picture == picture) || !apb_rst_n),
      .data       (write_data),
      .value      (configured_chroma[picture])
    );

    pfc_gated_register #(
      .WIDTH(14)
    ) u_stride (
      .clk        (apb_clk),
      .test_enable(scan_en),
      .load       ((write_strobe && select_stride && table_picture == picture) || !apb_rst_n),
      .data       (write_data[15:2]),
      .value      (configured_stride[picture])
    );
  end

  // Control and interrupt registers
  logic [IRQ_BITS-1:0] irq_status;
  logic [IRQ_BITS-1:0] irq_enable;
  logic [IRQ_BITS-1:0] irq_request_apb;
  logic [IRQ_BITS-1:0] irq_acknowledge;
  logic [IRQ_BITS-1:0] irq_set;
  logic [IRQ_BITS-1:0] irq_clear;

  assign irq_set = irq_request_apb & ~irq_acknowledge;
  assign irq_clear = write_strobe && select_irq_status ? apb_pwdata[IRQ_BITS-1:0] : '0;

  // A set in the same cycle as a clear wins, so no event is lost
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      control_enable <= 1'b0;
      irq_enable <= '0;
      irq_status <= '0;
      irq_acknowledge <= '0;
      apb_irq <= 1'b0;
    end else begin
      if (write_strobe && select_control) begin
        control_enable <= apb_pwdata[0];
      end
      if (write_strobe && select_irq_enable) begin
        irq_enable <= apb_pwdata[IRQ_BITS-1:0];
      end
      irq_status <= (irq_status & ~irq_clear) | irq_set;
      irq_acknowledge <= irq_request_apb;
      apb_irq <= |(irq_status & irq_enable);
    end
  end

  // Core state seen from the APB side
  logic core_in_reset_apb;
  logic core_enabled_apb;
  logic core_reset_flag;

  pfc_sync #(
    .WIDTH(2)
  ) u_core_state_sync (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .async_in({core_reset_flag, enabled}),
    .sync_out({core_in_reset_apb, core_enabled_apb})
  );

  // Register read data
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    if (select_control) begin
      read_value[0] = control_enable;
    end
    if (select_status) begin
      read_value[1:0] = {core_in_reset_apb, core_enabled_apb};
    end
    if (select_picture_size) begin
      read_value[28:16] = configured_height;
      read_value[12:0] = configured_width;
    end
    if (select_slot_timeout) begin
      read_value[15:0] = configured_timeout;
    end
    if (select_irq_status) begin
      read_value[IRQ_BITS-1:0] = irq_status;
    end
    if (select_irq_enable) begin
      read_value[IRQ_BITS-1:0] = irq_enable;
    end
    if (select_luma) begin
      read_value = configured_luma[table_picture];
    end
    if (select_chroma) begin
      read_value = configured_chroma[table_picture];
    end
    if (select_stride) begin
      read_value[15:2] = configured_stride[table_picture];
    end
  end

  // Counter read handshake
  logic        counter_request;
  logic [5:0]  counter_index_register;
  logic        counter_acknowledge;
  logic        counter_acknowledge_apb;
  logic        counter_acknowledged;
  logic [31:0] counter_snapshot;

  pfc_sync u_counter_acknowledge_sync (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .async_in(counter_acknowledge),
    .sync_out(counter_acknowledge_apb)
  );

  assign counter_acknowledged = counter_request && counter_acknowledge_apb;

  // A new request waits until the acknowledge of the previous one has fallen. After an APB reset
  // the core drops its acknowledge within a few core cycles, inside the two reset edges that the
  // synchronizer guarantees, so a stale acknowledge is never taken for a new request.
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      counter_request <= 1'b0;
    end else if (counter_acknowledged || core_in_reset_apb) begin
      counter_request <= 1'b0;
    end else if (transfer_open && counter_read && !counter_acknowledge_apb) begin
      counter_request <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (transfer_open && counter_read && !counter_request) begin
      counter_index_register <= counter_index;
    end
  end

  // Response, one cycle after setup except for counter reads
  always_ff @(posedge apb_clk) begin
    if (!apb_rst_n) begin
      pready_register <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else if (transfer_open && !counter_read) begin
      pready_register <= 1'b1;
      apb_pslverr <= apb_pwrite ? write_refused : !readable;
      apb_prdata <= apb_pwrite ? 32'd0 : read_value;
    end else if (transfer_open && counter_acknowledged) begin
      pready_register <= 1'b1;
      apb_pslverr <= 1'b0;
      apb_prdata <= counter_snapshot;
    end else if (transfer_open && core_in_reset_apb) begin
      pready_register <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata <= 32'd0;
    end else begin
      pready_register <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  assign apb_pready = pready_register & apb_rst_n;

  // Enable and configuration capture
  logic enable_core;
  logic capture;

  pfc_sync u_enable_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(control_enable),
    .sync_out(enable_core)
  );

  // The copy is taken only once the intake and the mapper hold no record, so every block of a
  // record is mapped with the configuration in force when the record was taken. Until then the
  // core stays disabled and takes no record.
  assign capture = enable_core && !enabled && !mapper_busy;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enabled <= 1'b0;
      core_reset_flag <= 1'b1;
    end else begin
      enabled <= enable_core && (enabled || !mapper_busy);
      core_reset_flag <= 1'b0;
    end
  end

  // The APB copies are stable at capture, because configuration writes are refused while enabled.
  // Only the timeout has a reset value, since the rest is captured again before a record is taken.
  logic capture_clk;

  pfc_clock_gate u_capture_gate (
    .clk        (core_clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  // The mapped flops (DFFHQNx1) have only an inverted output, so the copy is stored as its
  // complement and needs no inverter on either side.
  logic [12:0]      width_inverted;
  logic [12:0]      height_inverted;
  logic [7:0][31:0] luma_inverted;
  logic [7:0][31:0] chroma_inverted;
  logic [7:0][13:0] stride_inverted;

  always_ff @(posedge capture_clk) begin
    width_inverted <= ~configured_width;
    height_inverted <= ~configured_height;
    for (int p = 0; p < 8; p++) begin
      luma_inverted[p] <= ~configured_luma[p];
      chroma_inverted[p] <= ~configured_chroma[p];
      stride_inverted[p] <= ~configured_stride[p];
    end
  end

  assign picture_width = ~width_inverted;
  assign picture_height = ~height_inverted;
  assign luma_base = ~luma_inverted;
  assign chroma_base = ~chroma_inverted;
  assign stride = ~stride_inverted;

  pfc_gated_register #(
    .WIDTH(16)
  ) u_timeout_capture (
    .clk        (core_clk),
    .test_enable(scan_en),
    .load       (capture || !core_rst_n),
    .data       (core_rst_n ? configured_timeout : 16'd4096),
    .value      (timeout_cycles)
  );

  // Event inputs, registered next to the counters
  logic            accepted_event;
  logic            error_event;
  logic            retired_event;
  logic [2:0]      tile_uses_event;
  logic [2:0]      hits_event;
  logic [3:0]      withheld_seen;
  logic [3:0]      request_event;
  logic [3:0]      pair_event;
  logic [3:0]      link_reset_event;
  logic [3:0]      timeout_event;
  logic [3:0]      poisoned_event;
  logic [3:0]      overrun_event;
  logic [3:0][1:0] corrected_event;
  logic [3:0][1:0] dropped_event;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      accepted_event <= 1'b0;
      error_event <= 1'b0;
      retired_event <= 1'b0;
      tile_uses_event <= 3'd0;
      hits_event <= 3'd0;
      withheld_seen <= 4'd0;
      request_event <= 4'd0;
      pair_event <= 4'd0;
      link_reset_event <= 4'd0;
      timeout_event <= 4'd0;
      poisoned_event <= 4'd0;
      overrun_event <= 4'd0;
      corrected_event <= '0;
      dropped_event <= '0;
    end else begin
      accepted_event <= record_accepted;
      error_event <= record_error;
      retired_event <= block_retired;
      tile_uses_event <= tile_uses;
      hits_event <= hits;
      withheld_seen <= withheld_event;
      request_event <= status_request;
      pair_event <= status_pair;
      link_reset_event <= status_link_reset;
      timeout_event <= status_timeout;
      poisoned_event <= status_poisoned;
      overrun_event <= status_overrun;
      corrected_event <= status_corrected;
      dropped_event <= status_dropped;
    end
  end

  // Counters
  // Each counter adds its events into its own low part. A wrap of the low part leaves a carry,
  // which one shared incrementer adds into the counter's upper bits when its turn comes. The turns
  // go round the 37 counters, so a counter waits at most 38 cycles for its turn, and its low part
  // must not wrap twice in that time. We size each low part for its largest step: eight bits for
  // tile uses and hits (four a cycle), seven for corrected and dropped counts (three) and six for
  // the rest (one).
  localparam int COUNTERS = 37;

  function automatic int low_bits(int k);
    if (k == 2 || k == 3) begin
      return 8;
    end
    if (k >= 5 && ((k - 5) % 8 == 4 || (k - 5) % 8 == 5)) begin
      return 7;
    end
    return 6;
  endfunction

  logic [2:0]          counter_step [COUNTERS];
  logic [31:0]         counter_value [COUNTERS];
  logic [2:0]          counter_position [COUNTERS];
  logic [COUNTERS-1:0] counter_wrap;
  logic [COUNTERS-1:0] counter_carry;

  // Counter k of the register map is counter k here for k < 8 and k - 3 above
  always_comb begin
    counter_step[0] = {2'd0, accepted_event};
    counter_step[1] = {2'd0, retired_event};
    counter_step[2] = tile_uses_event;
    counter_step[3] = hits_event;
    counter_step[4] = {2'd0, error_event};
    for (int channel = 0; channel < 4; channel++) begin
      counter_step[5 + 8 * channel] = {2'd0, request_event[channel]};
      counter_step[6 + 8 * channel] = {2'd0, pair_event[channel]};
      counter_step[7 + 8 * channel] = {2'd0, link_reset_event[channel]};
      counter_step[8 + 8 * channel] = {2'd0, timeout_event[channel]};
      counter_step[9 + 8 * channel] = {1'b0, dropped_event[channel]};
      counter_step[10 + 8 * channel] = {1'b0, corrected_event[channel]};
      counter_step[11 + 8 * channel] = {2'd0, poisoned_event[channel]};
      counter_step[12 + 8 * channel] = {2'd0, overrun_event[channel]};
    end
  end

  // Turns
  // The turn is held one-hot, so that no decoder sits in front of the shared incrementer. The
  // incrementer works on bits 31:6, and a carry enters at the bit above its counter's low part.
  logic [5:0]          service_pointer;
  logic [5:0]          service_next;
  logic [COUNTERS-1:0] service_select;
  logic [31:0]         value_selected;
  logic [2:0]          carry_position;
  logic [25:0]         high_sum;
  logic [25:0]         high_data;

  always_comb begin
    value_selected = 32'd0;
    carry_position = 3'd0;
    for (int k = 0; k < COUNTERS; k++) begin
      if (service_select[k]) begin
        value_selected = value_selected | counter_value[k];
      end
      if (service_select[k] && counter_carry[k]) begin
        carry_position = carry_position | counter_position[k];
      end
    end
  end

  assign high_sum = value_selected[31:6] + 26'(carry_position);
  assign high_data = core_rst_n ? high_sum : 26'd0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      counter_carry <= '0;
    end else begin
      counter_carry <= counter_wrap | (counter_carry & ~service_select);
    end
  end

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    localparam int LOW = low_bits(k);

    logic [LOW-1:0] counter_low;
    logic [LOW-1:0] counter_low_next;

    // Low part and carry
    assign {counter_wrap[k], counter_low_next} = (LOW + 1)'(counter_low) + (LOW + 1)'(counter_step[k]);

    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        counter_low <= '0;
      end else begin
        counter_low <= counter_low_next;
      end
    end

    // Upper part
    pfc_gated_register #(
      .WIDTH(32 - LOW)
    ) u_high (
      .clk        (core_clk),
      .test_enable(scan_en),
      .load       ((service_select[k] && counter_carry[k]) || !core_rst_n),
      .data       (high_data[25:LOW-6]),
      .value      (counter_value[k][31:LOW])
    );

    assign counter_value[k][LOW-1:0] = counter_low;
    assign counter_position[k] = 3'd1 << (LOW - 6);
  end

  // Counter snapshot on the rising request level
  // The index is taken once the request is seen, the requested counter gets the next turn, and the
  // snapshot is its value in that turn.
  logic       counter_request_core;
  logic       counter_start;
  logic       index_clk;
  logic       index_taken;
  logic       snapshot_due;
  logic [5:0] requested_index;

  pfc_sync u_counter_request_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(counter_request),
    .sync_out(counter_request_core)
  );

  assign counter_start = counter_request_core && !counter_acknowledge && !index_taken && !snapshot_due;

  pfc_clock_gate u_index_gate (
    .clk        (core_clk),
    .enable     (counter_start),
    .test_enable(scan_en),
    .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk) begin
    requested_index <= counter_index_register[5:3] == 3'd0 ? counter_index_register : counter_index_register - 6'd3;
  end

  assign service_next = index_taken ? requested_index : service_pointer;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      service_pointer <= 6'd0;
      service_select <= '0;
      index_taken <= 1'b0;
      snapshot_due <= 1'b0;
      counter_acknowledge <= 1'b0;
    end else begin
      for (int k = 0; k < COUNTERS; k++) begin
        service_select[k] <= service_next == 6'(k);
      end
      if (!index_taken) begin
        service_pointer <= service_pointer == 6'(COUNTERS - 1) ? 6'd0 : service_pointer + 6'd1;
      end
      index_taken <= counter_start;
      snapshot_due <= index_taken;
      counter_acknowledge <= counter_request_core && (counter_acknowledge || snapshot_due);
    end
  end

  logic snapshot_clk;

  pfc_clock_gate u_snapshot_gate (
    .clk        (core_clk),
    .enable     (counter_request_core && snapshot_due),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    counter_snapshot <= {high_sum, value_selected[5:0]};
  end

  // Interrupt events, four-phase handshake per bit
  logic [IRQ_BITS-1:0] irq_event;
  logic [IRQ_BITS-1:0] irq_request;
  logic [IRQ_BITS-1:0] irq_pending;
  logic [IRQ_BITS-1:0] irq_acknowledge_core;
  logic [IRQ_BITS-1:0] irq_idle;
  logic [3:0]          drop_event;

  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      drop_event[channel] = dropped_event[channel] != 2'd0;
    end
  end

  assign irq_event = {error_event, withheld_seen, drop_event, timeout_event, link_reset_event};
  assign irq_idle = ~irq_request & ~irq_acknowledge_core;

  pfc_sync #(
    .WIDTH(IRQ_BITS)
  ) u_irq_acknowledge_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .async_in(irq_acknowledge),
    .sync_out(irq_acknowledge_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      irq_request <= '0;
      irq_pending <= '0;
    end else begin
      irq_request <= (irq_request & ~irq_acknowledge_core) | (irq_idle & (irq_event | irq_pending));
      irq_pending <= (irq_pending | irq_event) & ~irq_idle;
    end
  end

  pfc_sync #(
    .WIDTH(IRQ_BITS)
  ) u_irq_request_sync (
    .clk     (apb_clk),
    .rst_n   (apb_rst_n),
    .async_in(irq_request),
    .sync_out(irq_request_apb)
  );

endmodule
