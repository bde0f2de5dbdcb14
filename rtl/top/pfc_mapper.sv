// The mapper cuts each coding-unit record into sub-blocks of at most 16x16 luma samples and
// issues a luma and a chroma block per predicting list, one block a cycle, into a five-stage
// geometry pipeline. The last stage holds the current block and sends its tile rows to every
// lane, one row a cycle, while the next block waits fully computed behind it. The whole pipeline
// advances when the current block sends its last row, so blocks follow each other without a gap.
module pfc_mapper (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             record_valid,
  output logic             record_ready,
  // The fractions of the vectors are not used, because the margins already cover the filter taps
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     record_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [12:0]      picture_width,
  input  logic [12:0]      picture_height,
  input  logic [7:0][31:0] luma_base,
  input  logic [7:0][31:0] chroma_base,
  input  logic [7:0][13:0] stride,
  output logic             row_valid,
  output logic             row_first,
  output logic             row_last,
  output logic [3:0]       row_tile_valid,
  output logic [31:0]      row_address,
  output logic [31:0]      row_next_address,
  output logic [3:0]       row_next_group,
  input  logic [3:0]       lane_ready,
  input  logic             block_retired,
  output logic             record_error,
  output logic             busy
);

  // Record fields, vectors in whole luma samples
  logic [12:0] record_x;
  logic [12:0] record_y;
  logic [2:0]  log2_width;
  logic [2:0]  log2_height;
  logic        use_l0;
  logic        use_l1;
  logic [2:0]  picture_l0;
  logic [2:0]  picture_l1;
  logic [13:0] motion_l0_x;
  logic [13:0] motion_l0_y;
  logic [13:0] motion_l1_x;
  logic [13:0] motion_l1_y;
  logic        record_bad;
  logic        record_skip;

  assign record_x = record_data[12:0];
  assign record_y = record_data[25:13];
  assign log2_width = record_data[28:26];
  assign log2_height = record_data[31:29];
  assign use_l0 = record_data[32];
  assign use_l1 = record_data[33];
  assign picture_l0 = record_data[36:34];
  assign picture_l1 = record_data[39:37];
  assign motion_l0_x = record_data[57:44];
  assign motion_l0_y = record_data[75:62];
  assign motion_l1_x = record_data[93:80];
  assign motion_l1_y = record_data[111:98];
  assign record_bad = log2_width < 3'd2 || log2_height < 3'd2 || record_data[127:112] != 16'd0;
  assign record_skip = record_bad || (!use_l0 && !use_l1);

  // Pipeline control
  logic       current_valid;
  logic [1:0] current_rows_left;
  logic       current_first;
  logic [8:0] blocks_in_flight;
  logic       issue;
  logic       advance;

  assign issue = current_valid && lane_ready == 4'b1111 && !(current_first && blocks_in_flight[8]);
  assign advance = !current_valid || (issue && current_rows_left == 2'd0);

  // Stage registers load only as the pipeline advances, and the current block also as it issues
  logic advance_clk;
  logic current_clk;

  pfc_clock_gate u_advance_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (advance_clk)
  );

  pfc_clock_gate u_current_gate (
    .clk        (clk),
    .enable     (advance || issue),
    .test_enable(scan_en),
    .gated_clk  (current_clk)
  );

  // Block enumeration
  logic [2:0] sub_x;
  logic [2:0] sub_y;
  logic       second_list;
  logic       chroma;
  logic [2:0] last_sub_x;
  logic [2:0] last_sub_y;
  logic       bi_predicted;
  logic       list;
  logic       last_of_sub_block;
  logic       last_of_record;
  logic       block_take;

  assign last_sub_x = {log2_width == 3'd7, log2_width >= 3'd6, log2_width >= 3'd5};
  assign last_sub_y = {log2_height == 3'd7, log2_height >= 3'd6, log2_height >= 3'd5};
  assign bi_predicted = use_l0 && use_l1;
  assign list = !use_l0 || second_list;
  assign last_of_sub_block = chroma && !(bi_predicted && !second_list);
  assign last_of_record = last_of_sub_block && sub_x == last_sub_x && sub_y == last_sub_y;
  assign block_take = record_valid && !record_skip && advance;
  assign record_ready = record_valid && (record_skip || (advance && last_of_record));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sub_x <= 3'd0;
      sub_y <= 3'd0;
      second_list <= 1'b0;
      chroma <= 1'b0;
    end else if (block_take) begin
      chroma <= !chroma;
      if (last_of_record) begin
        sub_x <= 3'd0;
        sub_y <= 3'd0;
        second_list <= 1'b0;
      end else if (last_of_sub_block) begin
        second_list <= 1'b0;
        if (sub_x == last_sub_x) begin
          sub_x <= 3'd0;
          sub_y <= sub_y + 3'd1;
        end else begin
          sub_x <= sub_x + 3'd1;
        end
      end else if (chroma) begin
        second_list <= 1'b1;
      end
    end
  end

  // Stage 1: block position and region edges relative to it, in plane samples
  logic [12:0] sub_block_x;
  logic [12:0] sub_block_y;
  logic [13:0] motion_x;
  logic [13:0] motion_y;
  logic [13:0] plane_motion_x;
  logic [13:0] plane_motion_y;
  logic [2:0]  log2_sub_width;
  logic [2:0]  log2_sub_height;
  logic [14:0] margin;
  logic [4:0]  reach_x;
  logic [4:0]  reach_y;

  assign sub_block_x = record_x + {6'd0, sub_x, 4'd0};
  assign sub_block_y = record_y + {6'd0, sub_y, 4'd0};
  assign motion_x = list ? motion_l1_x : motion_l0_x;
  assign motion_y = list ? motion_l1_y : motion_l0_y;
  assign plane_motion_x = chroma ? {motion_x[13], motion_x[13:1]} : motion_x;
  assign plane_motion_y = chroma ? {motion_y[13], motion_y[13:1]} : motion_y;
  assign log2_sub_width = log2_width > 3'd4 ? 3'd4 : log2_width;
  assign log2_sub_height = log2_height > 3'd4 ? 3'd4 : log2_height;

  // Filter margins: 3 luma samples before and 4 after, 1 chroma pair before and 2 after
  assign margin = chroma ? 15'd1 : 15'd3;
  assign reach_x = chroma ? (5'd1 << (log2_sub_width - 3'd1)) + 5'd1 : (5'd1 << log2_sub_width) + 5'd3;
  assign reach_y = chroma ? (5'd1 << (log2_sub_height - 3'd1)) + 5'd1 : (5'd1 << log2_sub_height) + 5'd3;

  logic        block_valid;
  logic        block_chroma;
  logic [2:0]  block_picture;
  logic [12:0] block_x;
  logic [12:0] block_y;
  logic [14:0] block_near_x;
  logic [14:0] block_far_x;
  logic [14:0] block_near_y;
  logic [14:0] block_far_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
    end else if (advance) begin
      block_valid <= block_take;
    end
  end

  always_ff @(posedge advance_clk) begin
    block_chroma <= chroma;
    block_picture <= list ? picture_l1 : picture_l0;
    block_x <= chroma ? {1'b0, sub_block_x[12:1]} : sub_block_x;
    block_y <= chroma ? {1'b0, sub_block_y[12:1]} : sub_block_y;
    block_near_x <= {plane_motion_x[13], plane_motion_x} - margin;
    block_far_x <= {plane_motion_x[13], plane_motion_x} + {10'd0, reach_x};
    block_near_y <= {plane_motion_y[13], plane_motion_y} - margin;
    block_far_y <= {plane_motion_y[13], plane_motion_y} + {10'd0, reach_y};
  end

  // Stage 2: reference region
  logic        region_valid;
  logic        region_chroma;
  logic [2:0]  region_picture;
  logic [15:0] region_x0;
  logic [15:0] region_x1;
  logic [15:0] region_y0;
  logic [15:0] region_y1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
    end else if (advance) begin
      region_valid <= block_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    region_chroma <= block_chroma;
    region_picture <= block_picture;
    region_x0 <= {3'd0, block_x} + {block_near_x[14], block_near_x};
    region_x1 <= {3'd0, block_x} + {block_far_x[14], block_far_x};
    region_y0 <= {3'd0, block_y} + {block_near_y[14], block_near_y};
    region_y1 <= {3'd0, block_y} + {block_far_y[14], block_far_y};
  end

  // Stage 3: clamp to the plane and convert to tiles
  logic [12:0] limit_x;
  logic [12:0] limit_y;
  logic [9:0]  last_column;
  logic [9:0]  last_row;
  logic [9:0]  tile_x0;
  logic [1:0]  tile_x1;
  logic [9:0]  tile_y0;
  logic [1:0]  tile_y1;

  assign limit_x = region_chroma ? {1'b0, picture_width[12:1]} : picture_width;
  assign limit_y = region_chroma ? {1'b0, picture_height[12:1]} : picture_height;
  assign last_column = 10'((limit_x - 13'd1) >> (region_chroma ? 2 : 3));
  assign last_row = 10'((limit_y - 13'd1) >> 3);

  // A chroma tile column is four sample pairs wide, a luma column eight samples
  always_comb begin
    if (region_x0[15]) begin
      tile_x0 = 10'd0;
    end else if (region_x0[14:0] >= {2'd0, limit_x}) begin
      tile_x0 = last_column;
    end else if (region_chroma) begin
      tile_x0 = region_x0[11:2];
    end else begin
      tile_x0 = region_x0[12:3];
    end

    if (region_x1[15]) begin
      tile_x1 = 2'd0;
    end else if (region_x1[14:0] >= {2'd0, limit_x}) begin
      tile_x1 = last_column[1:0];
    end else if (region_chroma) begin
      tile_x1 = region_x1[3:2];
    end else begin
      tile_x1 = region_x1[4:3];
    end

    if (region_y0[15]) begin
      tile_y0 = 10'd0;
    end else if (region_y0[14:0] >= {2'd0, limit_y}) begin
      tile_y0 = last_row;
    end else begin
      tile_y0 = region_y0[12:3];
    end

    if (region_y1[15]) begin
      tile_y1 = 2'd0;
    end else if (region_y1[14:0] >= {2'd0, limit_y}) begin
      tile_y1 = last_row[1:0];
    end else begin
      tile_y1 = region_y1[4:3];
    end
  end

  logic       tiles_valid;
  logic       tiles_chroma;
  logic [2:0] tiles_picture;
  logic [9:0] tiles_column_start;
  logic [1:0] tiles_column_end;
  logic [9:0] tiles_row_start;
  logic [1:0] tiles_row_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tiles_valid <= 1'b0;
    end else if (advance) begin
      tiles_valid <= region_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    tiles_chroma <= region_chroma;
    tiles_picture <= region_picture;
    tiles_column_start <= tile_x0;
    tiles_column_end <= tile_x1;
    tiles_row_start <= tile_y0;
    tiles_row_end <= tile_y1;
  end

  // Stage 4: lanes, row count, plane base and stride
  logic [1:0] columns_minus_one;
  logic [3:0] lanes;
  logic [3:0] lanes_next_group;

  assign columns_minus_one = tiles_column_end - tiles_column_start[1:0];

  // Lane N has column N of the first group of four, or of the next group when N is left of the start
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lanes[lane] = lane[1:0] - tiles_column_start[1:0] <= columns_minus_one;
      lanes_next_group[lane] = lane[1:0] < tiles_column_start[1:0];
    end
  end

  logic        span_valid;
  logic [9:0]  span_row_start;
  logic [1:0]  span_rows_minus_one;
  logic [7:0]  span_column_group;
  logic [3:0]  span_lanes;
  logic [3:0]  span_next_group;
  logic [31:0] span_base;
  logic [13:0] span_stride;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      span_valid <= 1'b0;
    end else if (advance) begin
      span_valid <= tiles_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    span_row_start <= tiles_row_start;
    span_rows_minus_one <= tiles_row_end - tiles_row_start[1:0];
    span_column_group <= tiles_column_start[9:2];
    span_lanes <= lanes;
    span_next_group <= lanes_next_group;
    span_base <= tiles_chroma ? chroma_base[tiles_picture] : luma_base[tiles_picture];
    span_stride <= stride[tiles_picture];
  end

  // Stage 5: first row address in carry-save form
  // The row times stride product, the plane base and the column group are summed as twelve
  // terms in a tree of 3:2 compressors, and the current block adds the last two rows. This keeps
  // every stage down to one carry-propagate adder at the 938 ps period.
  function automatic logic [1:0][31:0] compress(
    input logic [31:0] a,
    input logic [31:0] b,
    input logic [31:0] c
  );
    compress[0] = a ^ b ^ c;
    compress[1] = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
  endfunction

  logic [11:0][31:0] terms;
  logic [7:0][31:0]  level1;
  logic [5:0][31:0]  level2;
  logic [3:0][31:0]  level3;
  logic [2:0][31:0]  level4;
  logic [1:0][31:0]  level5;

  always_comb begin
    for (int row_bit = 0; row_bit < 10; row_bit++) begin
      terms[row_bit] = span_row_start[row_bit] ? {18'd0, span_stride} << row_bit : 32'd0;
    end
    terms[10] = span_base;
    terms[11] = {24'd0, span_column_group};

    level1[1:0] = compress(terms[0], terms[1], terms[2]);
    level1[3:2] = compress(terms[3], terms[4], terms[5]);
    level1[5:4] = compress(terms[6], terms[7], terms[8]);
    level1[7:6] = compress(terms[9], terms[10], terms[11]);

    level2[1:0] = compress(level1[0], level1[1], level1[2]);
    level2[3:2] = compress(level1[3], level1[4], level1[5]);
    level2[5:4] = level1[7:6];

    level3[1:0] = compress(level2[0], level2[1], level2[2]);
    level3[3:2] = compress(level2[3], level2[4], level2[5]);

    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5 = compress(level4[0], level4[1], level4[2]);
  end

  logic        product_valid;
  logic [31:0] product_sum;
  logic [31:0] product_carries;
  logic [13:0] product_stride;
  logic [1:0]  product_rows_minus_one;
  logic [3:0]  product_lanes;
  logic [3:0]  product_next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= span_valid;
    end
  end

  always_ff @(posedge advance_clk) begin
    product_sum <= level5[0];
    product_carries <= level5[1];
    product_stride <= span_stride;
    product_rows_minus_one <= span_rows_minus_one;
    product_lanes <= span_lanes;
    product_next_group <= span_next_group;
  end

  // Current block, one tile row a cycle
  logic [31:0] current_address;
  logic [13:0] current_stride;
  logic [3:0]  current_lanes;
  logic [3:0]  current_next_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= product_valid;
    end
  end

  always_ff @(posedge current_clk) begin
    if (advance) begin
      current_address <= product_sum + product_carries;
      current_rows_left <= product_rows_minus_one;
      current_first <= 1'b1;
    end else begin
      current_address <= current_address + {18'd0, current_stride};
      current_rows_left <= current_rows_left - 2'd1;
      current_first <= 1'b0;
    end
  end

  always_ff @(posedge advance_clk) begin
    current_stride <= product_stride;
    current_lanes <= product_lanes;
    current_next_group <= product_next_group;
  end

  // In-flight limit
  logic block_start;

  assign block_start = issue && current_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_in_flight <= 9'd0;
    end else begin
      blocks_in_flight <= blocks_in_flight + {8'd0, block_start} - {8'd0, block_retired};
    end
  end

  // A record waits in the intake or a block stands in a stage: the captured configuration must
  // not change under them.
  assign busy = record_valid || block_valid || region_valid || tiles_valid || span_valid || product_valid
             || current_valid;

  // Row outputs
  logic [31:0] next_group_address;

  assign next_group_address = current_address + 32'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      record_error <= 1'b0;
    end else begin
      row_valid <= issue;
      record_error <= record_valid && record_bad;
    end
  end

  // Row fields follow the current block every cycle and only count when row_valid is set
  always_ff @(posedge clk) begin
    row_first <= current_first;
    row_last <= current_rows_left == 2'd0;
    row_tile_valid <= current_lanes;
    row_address <= current_address;
    row_next_address <= next_group_address;
    row_next_group <= current_next_group;
  end

endmodule
