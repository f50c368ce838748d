// -----------------------------------------------------------------------------
// xyb_converter.sv : XYB to linear RGB converter and pixel output
// -----------------------------------------------------------------------------

module xyb_converter
  import yatton_idct_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic                   converter_job_valid,
  input  converter_job_t         converter_job,
  output logic                   converter_job_ready,
  input  logic [4:0]             b_strips_stored [2],
  output logic                   converter_block_done,
  output logic                   block_done_copy,

  output logic                   converter_read_request,
  output logic [1:0]             converter_read_macro,
  output logic [7:0]             converter_read_address,
  input  logic                   converter_read_grant,
  input  logic                   converter_bank_free,
  input  logic [95:0]            converter_read_data,

  output logic                   pixel_read_request,
  output logic                   pixel_read_half,
  output logic [7:0]             pixel_read_address,
  input  logic [127:0]           pixel_read_y,
  input  logic [127:0]           pixel_read_x,

  input  config_t                config_active [2],

  output logic                   pix_valid,
  input  logic                   pix_ready,
  output logic [47:0]            pix_data,
  output logic                   pix_last
);

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------

  logic reset;
  logic pipeline_reset;

  reset_copy u_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  reset_copy u_pipeline_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (pipeline_reset)
  );

  // ---------------------------------------------------------------------------
  // Booth products and carry-save reduction
  // ---------------------------------------------------------------------------

  // Every product is formed as radix-4 Booth rows of 44 bits and reduced by
  // rows of 3:2 compressors. These are functions rather than modules, so that
  // synthesis folds the constant bits of every row with the hierarchy kept,
  // and removes the bits above each result's width.
  localparam int ROW_LIMIT   = 36;
  localparam int DIGIT_LIMIT = 10;
  localparam int ROW_WIDTH   = 44;

  typedef logic [ROW_LIMIT-1:0][ROW_WIDTH-1:0] rows_t;

  typedef struct packed {
    logic [DIGIT_LIMIT-1:0] times_one;
    logic [DIGIT_LIMIT-1:0] times_two;
    logic [DIGIT_LIMIT-1:0] negate;
  } digits_t;

  function automatic digits_t booth_digits(input logic [2*DIGIT_LIMIT-1:0] multiplier);
    logic [2*DIGIT_LIMIT:0] window;
    logic [2:0]             code;
    digits_t                digits;
    window = {multiplier, 1'b0};
    for (int digit = 0; digit < DIGIT_LIMIT; digit++) begin
      code                    = window[2*digit +: 3];
      digits.times_one[digit] = code[1] ^ code[0];
      digits.times_two[digit] = (code == 3'b011) || (code == 3'b100);
      digits.negate[digit]    = code[2];
    end
    return digits;
  endfunction

  // Each row keeps its sign bit inverted, which adds 2^bits to it; the tail
  // row removes these offsets and carries the addend. The +1 of a negated
  // digit sits in the free bits below the next row.
  function automatic rows_t product_rows(input logic [23:0] multiplicand, input int bits,
                                         input digits_t digits, input logic [ROW_WIDTH-1:0] addend);
    rows_t                rows;
    logic [24:0]          magnitude;
    logic [24:0]          row;
    logic [ROW_WIDTH-1:0] tail;
    rows = '0;
    tail = addend;
    for (int digit = 0; digit < DIGIT_LIMIT; digit++) begin
      magnitude   = ({25{digits.times_one[digit]}} & {multiplicand[23], multiplicand})
                  | ({25{digits.times_two[digit]}} & {multiplicand, 1'b0});
      row         = (magnitude ^ {25{digits.negate[digit]}}) & ((25'd1 << (bits + 1)) - 25'd1);
      row[bits]   = ~row[bits];
      rows[digit] = ROW_WIDTH'(row) << (2 * digit);
      if (digit > 0) begin
        rows[digit][2*digit-2] = digits.negate[digit-1];
      end
      tail = tail - (ROW_WIDTH'(1) << (bits + 2 * digit));
    end
    rows[DIGIT_LIMIT] = tail + (ROW_WIDTH'(digits.negate[DIGIT_LIMIT-1]) << (2 * DIGIT_LIMIT - 2));
    return rows;
  endfunction

  function automatic rows_t reduce_rows(input rows_t rows, input int count, input int target);
    rows_t work;
    rows_t next;
    int    remaining;
    int    written;
    work      = rows;
    remaining = count;
    while (remaining > target) begin
      next    = '0;
      written = 0;
      for (int group = 0; group + 2 < remaining; group += 3) begin
        next[written]   = work[group] ^ work[group+1] ^ work[group+2];
        next[written+1] = ((work[group] & work[group+1]) | (work[group] & work[group+2])
                         | (work[group+1] & work[group+2])) << 1;
        written += 2;
      end
      for (int row = remaining - remaining % 3; row < remaining; row++) begin
        next[written] = work[row];
        written++;
      end
      work      = next;
      remaining = written;
    end
    return work;
  endfunction

  // ---------------------------------------------------------------------------
  // Job
  // ---------------------------------------------------------------------------

  logic                     job_active;
  logic                     job_accept;
  logic                     job_clk;
  logic                     job_copy;
  logic                     job_bypass;
  logic                     job_pixel_half;
  logic                     job_b_half;
  logic [2:0]               job_rows_log2;
  logic [2:0]               job_cols_log2;
  logic                     job_haar;
  logic                     job_segment4;
  logic                     job_whole;
  logic [5:0]               job_last_row;
  logic [3:0]               job_last_strip;
  logic [15:0]              job_cbrt_bias [3];
  logic [15:0]              job_bias [3];
  digits_t                  job_digits [9];
  logic                     job_finish;
  config_t                  accepted_config;

  assign converter_job_ready = ~job_active;
  assign job_accept          = converter_job_valid & ~job_active;
  assign accepted_config     = config_active[converter_job.block.copy];

  always_ff @(posedge clk) begin
    if (reset) begin
      job_active <= 1'b0;
    end else if (job_accept) begin
      job_active <= 1'b1;
    end else if (job_finish) begin
      job_active <= 1'b0;
    end
  end

  clock_gate u_job_gate (
    .clk_in      (clk),
    .enable      (job_accept | reset),
    .test_enable (scan_en),
    .clk_out     (job_clk)
  );

  // The active copy of a job cannot change before its last pixel has left
  // the pipeline, so it is taken once here.
  always_ff @(posedge job_clk) begin
    job_copy       <= converter_job.block.copy;
    job_bypass     <= converter_job.block.bypass;
    job_pixel_half <= converter_job.pixel_half;
    job_b_half     <= converter_job.b_half;
    job_rows_log2  <= strategy_rows_log2(converter_job.block.strategy);
    job_cols_log2  <= strategy_cols_log2(converter_job.block.strategy);
    job_haar       <= converter_job.block.strategy == DCT2X2;
    job_segment4   <= converter_job.block.strategy == DCT4X4 || converter_job.block.strategy == DCT4X8;
    job_whole      <= converter_job.block.strategy == DCT64X64;
    job_last_row   <= 6'((7'd1 << strategy_rows_log2(converter_job.block.strategy)) - 7'd1);
    job_last_strip <= 4'((5'd1 << (strategy_cols_log2(converter_job.block.strategy) - 3'd2)) - 5'd1);
    for (int channel = 0; channel < 3; channel++) begin
      job_cbrt_bias[channel] <= accepted_config.cbrt_bias[channel];
      job_bias[channel]      <= accepted_config.bias[channel];
    end
    // the matrix is recoded once per job, so stage 9 starts from flops
    for (int entry = 0; entry < 9; entry++) begin
      job_digits[entry] <= booth_digits(accepted_config.matrix[entry]);
    end
  end

  // ---------------------------------------------------------------------------
  // Read sequencer
  // ---------------------------------------------------------------------------

  logic [3:0]     strip;
  logic [5:0]     row;
  logic           reads_left;
  logic           strip_ready;
  logic           strip_current;
  logic [1:0]     reserved;
  logic           freeing;
  logic           read_issue;
  logic           row_part;
  logic [8:0]     pixel_word;
  logic           last_read;
  logic [4:0]     stored_strips;

  function automatic logic [8:0] pixel_word_address(
    input logic [3:0] strip_index,
    input logic [5:0] row_index,
    input logic [2:0] rows_log2,
    input logic       haar,
    input logic       segment4
  );
    logic [2:0] half_bit;
    logic [5:0] low_mask;
    logic [5:0] folded;
    logic [5:0] pair;
    if (haar) begin
      pair = row_index >> 1;
    end else begin
      half_bit = segment4 ? 3'd1 : rows_log2 - 3'd1;
      low_mask = (6'd1 << half_bit) - 6'd1;
      folded   = (row_index ^ (row_index[half_bit] ? low_mask : 6'd0)) & low_mask;
      pair     = ((row_index >> (half_bit + 3'd1)) << half_bit) | folded;
    end
    return (9'(strip_index) << (rows_log2 - 3'd1)) | 9'(pair);
  endfunction

  assign stored_strips = b_strips_stored[job_whole ? 1'b0 : job_b_half];
  assign read_issue    = job_active & reads_left & strip_ready & strip_current & ((reserved != 2'd2) | freeing);

  // The stored-strip count is compared a cycle late, so that the request
  // depends on local flops only. The count only grows during a job, so the
  // late view is safe; it is stale for one cycle after the strip advances.
  always_ff @(posedge clk) begin
    if (reset) begin
      strip_ready   <= 1'b0;
      strip_current <= 1'b0;
    end else begin
      strip_ready   <= stored_strips > {1'b0, strip};
      strip_current <= ~job_accept & ~(pixel_read_request & (row == job_last_row));
    end
  end

  assign row_part   = job_haar ? row[0] : row[job_segment4 ? 3'd1 : job_rows_log2 - 3'd1];
  assign pixel_word = pixel_word_address(strip, row, job_rows_log2, job_haar, job_segment4);
  assign last_read  = (strip == job_last_strip) && (row == job_last_row);

  assign converter_read_request = read_issue;
  assign converter_read_macro   = job_whole ? row[1:0] : {job_b_half, row[0]};
  assign converter_read_address = job_whole ? {row[5:2], strip}
                                            : ({3'b000, row[5:1]} << (job_cols_log2 - 3'd2)) | {4'b0000, strip};

  assign pixel_read_request = read_issue & converter_bank_free;
  assign pixel_read_half    = job_whole ? pixel_word[8] : job_pixel_half;
  assign pixel_read_address = pixel_word[7:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      strip      <= '0;
      row        <= '0;
      reads_left <= 1'b0;
    end else if (job_accept) begin
      strip      <= '0;
      row        <= '0;
      reads_left <= 1'b1;
    end else if (pixel_read_request) begin
      if (last_read) begin
        reads_left <= 1'b0;
      end
      if (row == job_last_row) begin
        row   <= '0;
        strip <= strip + 4'd1;
      end else begin
        row <= row + 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Reads in flight and row buffer
  // ---------------------------------------------------------------------------

  logic [SRAM_READ_LATENCY-1:0] flight_valid;
  logic [SRAM_READ_LATENCY-1:0] flight_part;
  logic [SRAM_READ_LATENCY-1:0] flight_last;
  logic           arrival;
  logic           write_entry;
  logic           read_entry;
  logic           read_entry_next;
  logic [1:0]     entry_valid;
  logic [1:0]     entry_valid_next;
  logic [1:0]     entry_last;
  logic [1:0]     entry_clk;
  logic [63:0]    entry_y [2];
  logic [63:0]    entry_x [2];
  logic [95:0]    entry_b [2];
  logic [1:0]     pixel_index;
  logic           feed;

  assign arrival = flight_valid[SRAM_READ_LATENCY-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[SRAM_READ_LATENCY-2:0], pixel_read_request};
    end
    flight_part <= {flight_part[SRAM_READ_LATENCY-2:0], row_part};
    flight_last <= {flight_last[SRAM_READ_LATENCY-2:0], last_read};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {1'b0, pixel_read_request} - {1'b0, freeing};
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    clock_gate u_entry_gate (
      .clk_in      (clk),
      .enable      ((arrival & (write_entry == 1'(entry))) | reset),
      .test_enable (scan_en),
      .clk_out     (entry_clk[entry])
    );

    logic [63:0] luma_row;
    logic [63:0] chroma_row;
    logic [95:0] blue_row;
    logic        last_row;

    always_ff @(posedge entry_clk[entry]) begin
      luma_row   <= flight_part[SRAM_READ_LATENCY-1] ? pixel_read_y[127:64] : pixel_read_y[63:0];
      chroma_row <= flight_part[SRAM_READ_LATENCY-1] ? pixel_read_x[127:64] : pixel_read_x[63:0];
      blue_row   <= converter_read_data;
      last_row   <= flight_last[SRAM_READ_LATENCY-1];
    end

    assign entry_y[entry]    = luma_row;
    assign entry_x[entry]    = chroma_row;
    assign entry_b[entry]    = blue_row;
    assign entry_last[entry] = last_row;
  end

  // ---------------------------------------------------------------------------
  // Pixel serializer
  // ---------------------------------------------------------------------------

  logic           advance;
  logic [15:0]    feed_y;
  logic [15:0]    feed_x;
  logic [23:0]    feed_b;
  logic           feed_last;

  assign freeing   = feed & advance & (pixel_index == 2'd3);
  assign feed_y    = entry_y[read_entry][16*pixel_index +: 16];
  assign feed_x    = entry_x[read_entry][16*pixel_index +: 16];
  assign feed_b    = entry_b[read_entry][24*pixel_index +: 24];
  assign feed_last = entry_last[read_entry] & (pixel_index == 2'd3);

  always_comb begin
    read_entry_next  = read_entry ^ freeing;
    entry_valid_next = entry_valid;
    for (int entry = 0; entry < 2; entry++) begin
      if (arrival && write_entry == 1'(entry)) begin
        entry_valid_next[entry] = 1'b1;
      end else if (freeing && read_entry == 1'(entry)) begin
        entry_valid_next[entry] = 1'b0;
      end
    end
  end

  // The valid flag of the entry being read is held in a flop of its own, so
  // that the bank request does not start from a select by read_entry.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_entry <= 1'b0;
      read_entry  <= 1'b0;
      pixel_index <= '0;
      feed        <= 1'b0;
    end else begin
      if (arrival) begin
        write_entry <= ~write_entry;
      end
      if (feed & advance) begin
        pixel_index <= pixel_index + 2'd1;
      end
      read_entry  <= read_entry_next;
      entry_valid <= entry_valid_next;
      feed        <= entry_valid_next[read_entry_next];
    end
  end

  // ---------------------------------------------------------------------------
  // Arithmetic pipeline
  // ---------------------------------------------------------------------------

  // Stage 0 holds the serialized pixel, stages 1 to 12 the steps of the
  // conversion. No carry chain in a stage is longer than 23 bits. A bypass
  // job goes from stage 1 straight to stage 10; a job holds the converter
  // alone, so the two kinds never meet in the pipeline.
  localparam int STAGES = 13;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_last;
  logic              pipeline_clk;
  logic              output_push;

  clock_gate u_pipeline_gate (
    .clk_in      (clk),
    .enable      ((advance & (feed | (|stage_valid))) | pipeline_reset),
    .test_enable (scan_en),
    .clk_out     (pipeline_clk)
  );

  always_ff @(posedge pipeline_clk) begin
    if (pipeline_reset) begin
      stage_valid <= '0;
    end else if (advance) begin
      stage_valid[0]    <= feed;
      stage_valid[1]    <= stage_valid[0];
      stage_valid[2]    <= stage_valid[1] & ~job_bypass;
      stage_valid[9:3]  <= stage_valid[8:2];
      stage_valid[10]   <= job_bypass ? stage_valid[1] : stage_valid[9];
      stage_valid[12:11] <= stage_valid[11:10];
    end
  end

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      stage_last[0]     <= feed_last;
      stage_last[9:1]   <= stage_last[8:0];
      stage_last[10]    <= job_bypass ? stage_last[1] : stage_last[9];
      stage_last[12:11] <= stage_last[11:10];
    end
  end

  // stage 0 : serialized samples
  logic signed [PIXEL_BITS-1:0]  luma_0;
  logic signed [PIXEL_BITS-1:0]  chroma_0;
  logic signed [SAMPLE_BITS-1:0] blue_0;

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      luma_0   <= feed_y;
      chroma_0 <= feed_x;
      blue_0   <= feed_b;
    end
  end

  // stage 1 : B16 = sat16(rnd(B, 6)), and 4·Y16 + CBRT_BIAS for L and M
  logic signed [PIXEL_BITS-1:0] luma_1;
  logic signed [PIXEL_BITS-1:0] chroma_1;
  logic signed [PIXEL_BITS-1:0] blue_1;
  logic signed [18:0]           luma_biased_1 [2];
  logic signed [18:0]           blue_rounded;

  assign blue_rounded = 19'((25'(blue_0) + 25'sd32) >>> 6);

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      luma_1   <= luma_0;
      chroma_1 <= chroma_0;
      for (int channel = 0; channel < 2; channel++) begin
        luma_biased_1[channel] <= 19'(luma_0) * 19'sd4 + 19'(job_cbrt_bias[channel]);
      end
      if (blue_rounded > 19'sd32767) begin
        blue_1 <= 16'sh7fff;
      end else if (blue_rounded < -19'sd32768) begin
        blue_1 <= -16'sh8000;
      end else begin
        blue_1 <= blue_rounded[15:0];
      end
    end
  end

  // stage 2 : c = g + CBRT_BIAS
  logic signed [18:0] cube_root_2 [3];

  always_ff @(posedge pipeline_clk) begin
    if (advance) begin
      cube_root_2[0] <= luma_biased_1[0] + 19'(chroma_1);
      cube_root_2[1] <= luma_biased_1[1] - 19'(chroma_1);
      cube_root_2[2] <= 19'(blue_1) * 19'sd4 + 19'(job_cbrt_bias[2]);
    end
  end

  // stages 3 to 5 : q = rnd(c * c, 16)
  logic signed [18:0]          cube_root_3 [3];
  logic signed [18:0]          cube_root_4 [3];
  logic signed [18:0]          cube_root_5 [3];
  logic [3:0][ROW_WIDTH-1:0]   square_rows_3 [3];
  logic [1:0][ROW_WIDTH-17:0]  square_high_4 [3];
  logic [2:0]                  square_carry_4;
  logic [19:0]                 square_5 [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_square
    logic [3:0][ROW_WIDTH-1:0] partial;
    logic [1:0][ROW_WIDTH-1:0] reduced;

    assign partial = (4 * ROW_WIDTH)'(reduce_rows(product_rows(24'(cube_root_2[channel]), 19,
                                                               booth_digits(20'(cube_root_2[channel])),
                                                               ROW_WIDTH'(32768)),
                                                  DIGIT_LIMIT + 1, 4));
    assign reduced = (2 * ROW_WIDTH)'(reduce_rows((ROW_LIMIT * ROW_WIDTH)'(square_rows_3[channel]), 4, 2));

    always_ff @(posedge pipeline_clk) begin
      if (advance) begin
        cube_root_3[channel]      <= cube_root_2[channel];
        square_rows_3[channel]    <= partial;
        cube_root_4[channel]      <= cube_root_3[channel];
        square_high_4[channel][0] <= reduced[0][ROW_WIDTH-1:16];
        square_high_4[channel][1] <= reduced[1][ROW_WIDTH-1:16];
        square_carry_4[channel]   <= 1'(({1'b0, reduced[0][15:0]} + {1'b0, reduced[1][15:0]}) >> 16);
        cube_root_5[channel]      <= cube_root_4[channel];
        square_5[channel]         <= 20'(square_high_4[channel][0] + square_high_4[channel][1]
                                         + (ROW_WIDTH - 16)'(square_carry_4[channel]));
      end
    end
  end

  // stages 6 to 8 : mix = rnd(q * c, 16) - BIAS
  logic [3:0][ROW_WIDTH-1:0]  cube_rows_6 [3];
  logic [1:0][ROW_WIDTH-17:0] cube_high_7 [3];
  logic [2:0]                 cube_carry_7;
  logic [22:0]                mix_8 [3];

  for (genvar channel = 0; channel < 3; channel++) begin : g_cube
    rows_t                     product;
    logic [3:0][ROW_WIDTH-1:0] partial;
    logic [1:0][ROW_WIDTH-1:0] reduced;

    // -BIAS * 2^16 is added as (~BIAS + 1) * 2^16, and the +1 joins the
    // constant row with the rounding term.
    always_comb begin
      product                  = product_rows(24'(square_5[channel]), 21, booth_digits(20'(cube_root_5[channel])),
                                              ROW_WIDTH'(98304));
      product[DIGIT_LIMIT + 1] = {12'hfff, ~job_bias[channel], 16'h0000};
    end

    assign partial = (4 * ROW_WIDTH)'(reduce_rows(product, DIGIT_LIMIT + 2, 4));
    assign reduced = (2 * ROW_WIDTH)'(reduce_rows((ROW_LIMIT * ROW_WIDTH)'(cube_rows_6[channel]), 4, 2));

    always_ff @(posedge pipeline_clk) begin
      if (advance) begin
        cube_rows_6[channel]    <= partial;
        cube_high_7[channel][0] <= reduced[0][ROW_WIDTH-1:16];
        cube_high_7[channel][1] <= reduced[1][ROW_WIDTH-1:16];
        cube_carry_7[channel]   <= 1'(({1'b0, reduced[0][15:0]} + {1'b0, reduced[1][15:0]}) >> 16);
        mix_8[channel]          <= 23'(cube_high_7[channel][0] + cube_high_7[channel][1]
                                       + (ROW_WIDTH - 16)'(cube_carry_7[channel]));
      end
    end
  end

  // stages 9 to 12 : R, G, B = rnd(sum of MATRIX * mix, 14)
  logic [6:0][ROW_WIDTH-1:0]  matrix_rows_9 [3];
  logic [1:0][ROW_WIDTH-1:0]  matrix_rows_10 [3];
  logic [1:0][ROW_WIDTH-23:0] matrix_high_11 [3];
  logic [2:0]                 matrix_carry_11;
  logic [7:0]                 matrix_low_11 [3];
  logic signed [29:0]         color_12 [3];
  logic [15:0]                bypass_sample [3];

  assign bypass_sample[0] = luma_1;
  assign bypass_sample[1] = chroma_1;
  assign bypass_sample[2] = blue_1;

  for (genvar color = 0; color < 3; color++) begin : g_matrix
    rows_t                     product;
    logic [6:0][ROW_WIDTH-1:0] partial;
    logic [1:0][ROW_WIDTH-1:0] reduced;
    logic [8:0]                low_sum;

    // the three products of a row of the matrix, eleven rows each
    assign product = (ROW_LIMIT * ROW_WIDTH)'({
      ((DIGIT_LIMIT + 1) * ROW_WIDTH)'(product_rows(24'(signed'(mix_8[2])), 23, job_digits[3*color+2], '0)),
      ((DIGIT_LIMIT + 1) * ROW_WIDTH)'(product_rows(24'(signed'(mix_8[1])), 23, job_digits[3*color+1], '0)),
      ((DIGIT_LIMIT + 1) * ROW_WIDTH)'(product_rows(24'(signed'(mix_8[0])), 23, job_digits[3*color], ROW_WIDTH'(8192)))
    });

    assign partial = (7 * ROW_WIDTH)'(reduce_rows(product, 3 * (DIGIT_LIMIT + 1), 7));
    assign reduced = (2 * ROW_WIDTH)'(reduce_rows((ROW_LIMIT * ROW_WIDTH)'(matrix_rows_9[color]), 7, 2));
    assign low_sum = 9'(({1'b0, matrix_rows_10[color][0][21:0]} + {1'b0, matrix_rows_10[color][1][21:0]}) >> 14);

    always_ff @(posedge pipeline_clk) begin
      if (advance) begin
        matrix_rows_9[color] <= partial;

        // Bypass samples enter as the first row, at the weight of the
        // result's least significant bit, with a zero second row.
        if (job_bypass) begin
          matrix_rows_10[color][0] <= {14'd0, bypass_sample[color], 14'd0};
          matrix_rows_10[color][1] <= '0;
        end else begin
          matrix_rows_10[color] <= reduced;
        end

        matrix_high_11[color][0] <= matrix_rows_10[color][0][ROW_WIDTH-1:22];
        matrix_high_11[color][1] <= matrix_rows_10[color][1][ROW_WIDTH-1:22];
        matrix_carry_11[color]   <= low_sum[8];
        matrix_low_11[color]     <= low_sum[7:0];

        color_12[color] <= {matrix_high_11[color][0] + matrix_high_11[color][1]
                            + (ROW_WIDTH - 22)'(matrix_carry_11[color]), matrix_low_11[color]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output skid buffer
  // ---------------------------------------------------------------------------

  logic [47:0]    result;
  logic           skid_valid;
  logic [47:0]    skid_data;
  logic           skid_last;
  logic           output_pop;

  for (genvar color = 0; color < 3; color++) begin : g_clamp
    always_comb begin
      if (job_bypass) begin
        result[16*color +: 16] = color_12[color][15:0];
      end else if (color_12[color][29]) begin
        result[16*color +: 16] = 16'h0000;
      end else if (|color_12[color][28:16]) begin
        result[16*color +: 16] = 16'hffff;
      end else begin
        result[16*color +: 16] = color_12[color][15:0];
      end
    end
  end

  assign advance     = ~skid_valid;
  assign output_push = stage_valid[STAGES-1] & advance;
  assign output_pop  = pix_valid & pix_ready;
  assign job_finish  = output_push & stage_last[STAGES-1];

  // pix_last is low whenever pix_valid is low, so it is reset and loaded
  // only with a pushed pixel.
  always_ff @(posedge clk) begin
    if (reset) begin
      pix_valid  <= 1'b0;
      pix_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!pix_valid || output_pop) begin
      pix_valid  <= skid_valid | output_push;
      pix_last   <= skid_valid ? skid_last : output_push & stage_last[STAGES-1];
      skid_valid <= 1'b0;
    end else if (output_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!pix_valid || output_pop) begin
      pix_data <= skid_valid ? skid_data : result;
    end
    if (!skid_valid) begin
      skid_data <= result;
      skid_last <= stage_last[STAGES-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Job completion
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      converter_block_done <= 1'b0;
    end else begin
      converter_block_done <= job_finish;
    end
  end

  assign block_done_copy = job_copy;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (scan_en || !(arrival && entry_valid[write_entry]));
      assert (scan_en || (reserved != 2'd3));
      assert (scan_en || !(job_accept && ((|stage_valid) || (|entry_valid) || (|flight_valid))));
      assert (scan_en || (pixel_read_request == (converter_read_request & converter_read_grant)));
    end
  end

endmodule
