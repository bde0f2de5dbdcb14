// Output FIFOs, head tracker and MC port stage.
// Each lane's front group leaves on the MC port only when it belongs to the head block and the lane
// has not finished that block yet. The head block retires in the beat in which every lane has sent
// its last group or taken the block's marker, so the next block can follow at once.
// The whole stage advances only when mc_ready is high, which keeps every mc_ output still otherwise.
module pfc_merge (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Partition group ports
  input  logic [3:0]         group_valid,
  input  logic [3:0][159:0]  group_data,
  input  logic [3:0]         group_last,
  input  logic [3:0]         group_error,
  // The head tracker reads only the lowest block bit
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][7:0]    group_block,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [3:0]         group_marker,
  output logic [3:0]         group_credit,

  // MC port
  output logic [3:0]         mc_valid,
  output logic [3:0]         mc_error,
  output logic [639:0]       mc_samples,
  output logic               mc_end,
  input  logic               mc_ready,

  output logic               block_retired
);

  // Lane FIFOs
  logic [3:0]        front_valid;
  logic [3:0][159:0] front_data;
  logic [3:0]        front_final;
  logic [3:0]        front_error;
  logic [3:0]        front_odd;
  logic [3:0]        front_marker;
  logic [3:0]        front_pop;

  for (genvar n = 0; n < 4; n++) begin : g_lane
    pfc_group_fifo u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .group_valid (group_valid[n]),
      .group_data  (group_data[n]),
      .group_last  (group_last[n]),
      .group_error (group_error[n]),
      .group_odd   (group_block[n][0]),
      .group_marker(group_marker[n]),
      .group_credit(group_credit[n]),
      .front_valid (front_valid[n]),
      .front_data  (front_data[n]),
      .front_final (front_final[n]),
      .front_error (front_error[n]),
      .front_odd   (front_odd[n]),
      .front_marker(front_marker[n]),
      .front_pop   (front_pop[n])
    );
  end

  // Head tracker
  // A lane sends nothing of the next block before the head retires, so its front group is of the
  // head block or the next one, and the lowest bit of the block number tells them apart. Each lane
  // decides its own pop from the four finished flags, because the FIFOs sit apart along the strip
  // and a retire taken at one place would cross it twice in a cycle. The flow keeps pfc_lane_head
  // as a module of its own, so synthesis does not merge the four copies of the retire.
  logic [3:0] lane_finished;
  logic [3:0] lane_send;
  logic       retire;

  for (genvar n = 0; n < 4; n++) begin : g_head
    pfc_lane_head u_head (
      .clk          (clk),
      .rst_n        (rst_n),
      .mc_ready     (mc_ready),
      .front_valid  (front_valid[n]),
      .front_final  (front_final[n]),
      .front_odd    (front_odd[n]),
      .front_marker (front_marker[n]),
      .front_pop    (front_pop[n]),
      .lane_finished(lane_finished[n]),
      .finished     (lane_finished),
      .lane_send    (lane_send[n])
    );
  end

  assign retire = mc_ready & (lane_finished == 4'b1111);

  // Port stage
  logic [3:0] valid_register;
  logic       end_register;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_register <= 4'd0;
      end_register <= 1'b0;
      mc_error <= 4'd0;
    end else if (mc_ready) begin
      valid_register <= lane_send;
      end_register <= retire;
      mc_error <= lane_send & front_error;
    end
  end

  // Samples hold while their lane is idle, so only a lane that sends clocks its bank. The bank
  // stores the complement, because the mapped flops (DFFHQNx1) have only an inverted output and
  // the port would otherwise need 640 inverters. Each bank sits behind eight gates of 20 flops
  // rather than one. A small gate is clocked near its flops' own arrival, where a gate of 160
  // flops was clocked 219 ps ahead of them, and that time is what mc_ready needs to reach the
  // gates from the north pins.
  localparam int SAMPLE_GATES = 8;
  localparam int GATE_BITS = 160 / SAMPLE_GATES;

  for (genvar n = 0; n < 4; n++) begin : g_samples
    logic sample_enable;

    assign sample_enable = mc_ready & lane_send[n];

    for (genvar g = 0; g < SAMPLE_GATES; g++) begin : g_gate
      logic                 gate_clock;
      logic [GATE_BITS-1:0] samples_inverted;

      pfc_clock_gate u_samples_gate (
        .clk        (clk),
        .enable     (sample_enable),
        .test_enable(scan_en),
        .gated_clk  (gate_clock)
      );

      always_ff @(posedge gate_clock) begin
        samples_inverted <= ~front_data[n][GATE_BITS * g +: GATE_BITS];
      end

      assign mc_samples[160 * n + GATE_BITS * g +: GATE_BITS] = ~samples_inverted;
    end
  end

  assign mc_valid = valid_register & {4{rst_n}};
  assign mc_end = end_register & rst_n;

  // Retire count for the mapper and the registers, once the beat with mc_end is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_retired <= 1'b0;
    end else begin
      block_retired <= end_register & mc_ready;
    end
  end

endmodule
