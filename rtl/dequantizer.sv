// -----------------------------------------------------------------------------
// dequantizer.sv : weight store, bias adjustment and scaling
// -----------------------------------------------------------------------------

module dequantizer
  import yatton_idct_pkg::*;
  import weight_map_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         token_valid,
  input  token_kind_t  token_kind,
  input  block_t       token_block,
  input  pair_t        token_pair,

  output logic         dq_valid,
  output token_kind_t  dq_kind,
  output block_t       dq_block,
  output sample_pair_t dq_pair,

  input  logic         weight_request,
  input  logic         weight_write,
  input  logic [2:0]   weight_macro,
  input  logic [10:0]  weight_word,
  input  logic [38:0]  weight_write_data,
  output logic         weight_done,
  output logic [38:0]  weight_read_data,

  output logic         error_parity,
  output logic [14:0]  parity_tag
);

  // ---------------------------------------------------------------------------
  // Unit reset
  // ---------------------------------------------------------------------------

  logic reset;

  reset_copy u_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  localparam int LATENCY          = 12;
  localparam int MACROS           = 7;
  localparam int TAG_STAGE        = 5;
  localparam int MULTIPLIER_STAGE = 7;

  // LLF values take the same arithmetic with adj = q * 256, w = 64 and
  // qmul = 4096, which gives exactly q * 256
  localparam logic [18:0] LLF_WEIGHT     = 19'd64;
  localparam logic [15:0] LLF_MULTIPLIER = 16'd4096;

  localparam logic [23:0] BIAS_ONE_X = 24'd242;
  localparam logic [23:0] BIAS_ONE_Y = 24'd238;
  localparam logic [23:0] BIAS_ONE_B = 24'd243;

  typedef struct packed {
    logic [1:0] channel;
    logic [5:0] row;
    logic [5:0] col;
    logic [1:0] llf;
  } position_t;

  // floor((74 + m) / (2 m)) for 2 <= m <= 74, else 0
  function automatic logic [127:0][4:0] bias_terms();
    logic [127:0][4:0] table_out;
    for (int m = 0; m < 128; m++) begin
      table_out[m] = (m >= 2 && m <= 74) ? 5'((74 + m) / (2 * m)) : 5'd0;
    end
    return table_out;
  endfunction

  localparam logic [127:0][4:0] BIAS_TERM = bias_terms();

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  // Stage k holds a token k cycles after its arrival. Data registers of
  // stages 1 to 11 end in the letters a to k, and stage 12 is the output.

  logic        stage_valid    [1:LATENCY];
  token_kind_t stage_kind     [1:LATENCY-1];
  position_t   stage_position [1:LATENCY-1];
  logic        stage_pair     [1:LATENCY-1];
  logic        stage_block    [1:LATENCY-1];
  logic        pipeline_busy;
  logic        weight_active;
  logic        datapath_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= LATENCY; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end
    else begin
      stage_valid[1] <= token_valid;
      for (int stage = 2; stage <= LATENCY; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_comb begin
    pipeline_busy = token_valid;
    for (int stage = 1; stage < LATENCY; stage++) begin
      pipeline_busy = pipeline_busy | stage_valid[stage];
    end
    for (int stage = 1; stage < LATENCY; stage++) begin
      stage_pair[stage]  = stage_valid[stage] && stage_kind[stage] == TOKEN_PAIR;
      stage_block[stage] = stage_valid[stage] && stage_kind[stage] == TOKEN_BLOCK;
    end
  end

  clock_gate u_datapath_gate (
    .clk_in      (clk),
    .enable      (pipeline_busy | weight_active | reset),
    .test_enable (scan_en),
    .clk_out     (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    stage_kind[1]     <= token_kind;
    stage_position[1] <= position_t'({token_pair.channel, token_pair.row,
                                      token_pair.col, token_pair.llf});
    for (int stage = 2; stage < LATENCY; stage++) begin
      stage_kind[stage]     <= stage_kind[stage - 1];
      stage_position[stage] <= stage_position[stage - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Block tables
  // ---------------------------------------------------------------------------

  block_t      current_block;
  logic [2:0]  even_macro [3];
  logic [10:0] even_base  [3];
  logic [2:0]  odd_macro  [3];
  logic [10:0] odd_base   [3];
  logic [2:0]  word_shift;
  logic        transposed;
  logic [14:0] tag_active;
  logic [15:0] qmul_active;

  logic [2:0]  incoming_rows_log2;
  logic [2:0]  incoming_cols_log2;
  logic [5:0]  incoming_table;

  assign incoming_rows_log2 = strategy_rows_log2(token_block.strategy);
  assign incoming_cols_log2 = strategy_cols_log2(token_block.strategy);
  assign incoming_table     = 6'(strategy_class(token_block.strategy)) * 6'd3;

  // A block's descriptor is held from its BLOCK token, not carried. The tag
  // and the multiplier are copied as the token passes the stage that uses
  // them, so the last pairs of a block keep their own values. BLOCK tokens
  // are always further apart than the pipeline is long (asserted below).
  always_ff @(posedge datapath_clk) begin
    if (token_valid && token_kind == TOKEN_BLOCK) begin
      current_block <= token_block;
      for (int channel = 0; channel < 3; channel++) begin
        even_macro[channel] <= EVEN_MACRO[incoming_table + 6'(channel)];
        even_base[channel]  <= EVEN_BASE[incoming_table + 6'(channel)];
        odd_macro[channel]  <= ODD_MACRO[incoming_table + 6'(channel)];
        odd_base[channel]   <= ODD_BASE[incoming_table + 6'(channel)];
      end
      // a table row holds b / 2 words, b being the longer side
      word_shift <= (incoming_rows_log2 > incoming_cols_log2 ? incoming_rows_log2
                                                              : incoming_cols_log2) - 3'd1;
      transposed <= strategy_transposed(token_block.strategy);
    end
    if (stage_block[TAG_STAGE]) begin
      tag_active <= current_block.tag;
    end
    if (stage_block[MULTIPLIER_STAGE]) begin
      qmul_active <= current_block.qmul;
    end
  end

  assign dq_block = current_block;

  // ---------------------------------------------------------------------------
  // Weight address
  // ---------------------------------------------------------------------------

  logic [1:0]  channel;
  logic [5:0]  table_row;
  logic [4:0]  table_pair;
  logic [9:0]  word_offset;
  logic        odd_row;
  logic [10:0] base [2];
  logic [2:0]  source [2];
  logic        need [2];

  assign channel    = token_pair.channel;
  assign table_row  = transposed ? token_pair.col : token_pair.row;
  assign table_pair = transposed ? token_pair.row[5:1] : token_pair.col[5:1];
  assign odd_row    = table_row[0];

  // the pair index never reaches the row field, so OR places it
  assign word_offset = (10'(table_row[5:1]) << word_shift) | 10'(table_pair);

  always_comb begin
    if (transposed || !odd_row) begin
      base[0]   = even_base[channel];
      source[0] = even_macro[channel];
    end
    else begin
      base[0]   = odd_base[channel];
      source[0] = odd_macro[channel];
    end
    if (transposed || odd_row) begin
      base[1]   = odd_base[channel];
      source[1] = odd_macro[channel];
    end
    else begin
      base[1]   = even_base[channel];
      source[1] = even_macro[channel];
    end
    need[0] = token_valid && token_kind == TOKEN_PAIR && !token_pair.llf[0];
    need[1] = token_valid && token_kind == TOKEN_PAIR && !token_pair.llf[1];
  end

  logic [10:0] address_a [2];
  logic [2:0]  source_a  [2];
  logic        need_a    [2];
  logic        high_a    [2];

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      address_a[k] <= base[k] + 11'(word_offset);
      source_a[k]  <= source[k];
    end
    high_a[0] <= transposed & token_pair.row[0];
    high_a[1] <= !transposed | token_pair.row[0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      need_a[0] <= 1'b0;
      need_a[1] <= 1'b0;
    end
    else begin
      need_a[0] <= need[0];
      need_a[1] <= need[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Weight store
  // ---------------------------------------------------------------------------

  logic        weight_request_q;
  logic        weight_start;
  logic [2:0]  weight_macro_q;
  logic [4:1]  weight_pending;

  logic        port_load    [MACROS];
  logic        port_read    [MACROS];
  logic [10:0] port_address [MACROS];
  logic        chip_enable  [MACROS];
  logic        write_enable [MACROS];
  logic [38:0] read_word    [MACROS];
  logic [6:0]  read_parity;

  assign weight_start  = weight_request & !weight_request_q;
  assign weight_active = weight_start | (|weight_pending);

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_request_q <= 1'b0;
      weight_pending   <= '0;
    end
    else begin
      weight_request_q <= weight_request;
      weight_pending   <= {weight_pending[3:1], weight_start};
    end
  end

  // Each port's load is taken from flops of its own, placed at the port, so
  // that the enable of the port's clock gates starts at a flop beside them.
  // read_load_q equals the read select of need_a and source_a, taken one
  // stage earlier: need holds only with token_valid, which clocks source_a
  // in the same cycle. A configuration port access loads its port one
  // cycle after weight_start (weight_load_q), and weight_pending is one
  // stage longer for it.
  always_comb begin
    for (int i = 0; i < MACROS; i++) begin
      port_address[i] = (need_a[0] && source_a[0] == 3'(i)) ? address_a[0] : address_a[1];
    end
  end

  for (genvar i = 0; i < MACROS; i++) begin : g_weight
    logic        port_clk;
    logic        chip_enable_q;
    logic        write_enable_q;
    logic        read_pending_q;
    logic [10:0] address_q;
    logic [38:0] write_data_q;
    logic [38:0] read_data;
    logic [38:0] read_q;
    logic        port_reset;

    reset_copy u_reset_copy (
      .clk       (clk),
      .reset_in  (core_reset),
      .reset_out (port_reset)
    );

    logic        read_load_q;
    logic        weight_load_q;

    always_ff @(posedge clk) begin
      if (port_reset) begin
        read_load_q   <= 1'b0;
        weight_load_q <= 1'b0;
      end
      else begin
        read_load_q   <= (need[0] && source[0] == 3'(i)) || (need[1] && source[1] == 3'(i));
        weight_load_q <= weight_start && weight_macro == 3'(i);
      end
    end

    assign port_read[i] = read_load_q;
    assign port_load[i] = read_load_q || weight_load_q;

    clock_gate u_port_gate (
      .clk_in      (clk),
      .enable      (port_load[i] | read_pending_q | port_reset),
      .test_enable (scan_en),
      .clk_out     (port_clk)
    );

    always_ff @(posedge clk) begin
      if (port_reset) begin
        chip_enable_q  <= 1'b0;
        write_enable_q <= 1'b0;
        read_pending_q <= 1'b0;
      end
      else begin
        chip_enable_q  <= port_load[i];
        write_enable_q <= weight_load_q && weight_write;
        read_pending_q <= chip_enable_q && !write_enable_q;
      end
    end

    always_ff @(posedge port_clk) begin
      if (port_load[i]) begin
        address_q    <= weight_load_q ? weight_word : port_address[i];
        write_data_q <= weight_write_data;
      end
      read_q <= read_data;
    end

    sram_2048x39 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable_q),
      .write_enable (write_enable_q),
      .address      (address_q),
      .write_data   (write_data_q),
      .read_data    (read_data)
    );

    assign chip_enable[i]  = chip_enable_q;
    assign write_enable[i] = write_enable_q;
    assign read_word[i]    = read_q;
    assign read_parity[i]  = ^read_q;
  end

  // Select stages, carried until the read data is registered. The last
  // stage holds the macro select one-hot, so that the weight and parity
  // selects after the read registers are AND-OR gates under flops.
  logic [2:0]        source_b [2];
  logic [2:0]        source_c [2];
  logic [MACROS-1:0] source_d [2];
  logic              high_b   [2];
  logic              high_c   [2];
  logic              high_d   [2];

  always_ff @(posedge datapath_clk) begin
    source_b <= source_a;
    source_c <= source_b;
    for (int k = 0; k < 2; k++) begin
      source_d[k] <= MACROS'(1) << source_c[k];
    end
    high_b   <= high_a;
    high_c   <= high_b;
    high_d   <= high_c;
  end

  // configuration port reads
  always_ff @(posedge datapath_clk) begin
    if (weight_start) begin
      weight_macro_q <= weight_macro;
    end
    if (weight_pending[4]) begin
      weight_read_data <= read_word[weight_macro_q];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      weight_done <= 1'b0;
    end
    else begin
      weight_done <= weight_pending[4];
    end
  end

  // ---------------------------------------------------------------------------
  // Bias adjustment
  // ---------------------------------------------------------------------------

  logic signed [15:0] coefficient_a [2];
  logic signed [15:0] coefficient_b [2];
  logic        [4:0]  term_b        [2];
  logic               zero_b        [2];
  logic               one_b         [2];
  logic signed [23:0] adjusted_c    [2];
  logic signed [23:0] adjusted_d    [2];

  always_ff @(posedge datapath_clk) begin
    coefficient_a[0] <= token_pair.data[15:0];
    coefficient_a[1] <= token_pair.data[31:16];
  end

  // magnitude and term
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [15:0] magnitude;
      logic        llf;
      magnitude        = coefficient_a[k][15] ? 16'(-coefficient_a[k]) : coefficient_a[k];
      llf              = stage_position[1].llf[k];
      coefficient_b[k] <= coefficient_a[k];
      zero_b[k]        <= !llf && magnitude == 16'd0;
      one_b[k]         <= !llf && magnitude == 16'd1;
      term_b[k]        <= (!llf && magnitude[15:7] == '0) ? BIAS_TERM[magnitude[6:0]] : 5'd0;
    end
  end

  // adj(q), 8 fraction bits
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      logic        [23:0] bias_one;
      logic signed [23:0] scaled;
      case (stage_position[2].channel)
        CHANNEL_X: bias_one = BIAS_ONE_X;
        CHANNEL_Y: bias_one = BIAS_ONE_Y;
        default:   bias_one = BIAS_ONE_B;
      endcase
      scaled = {coefficient_b[k], 8'd0};
      if (zero_b[k]) begin
        adjusted_c[k] <= '0;
      end
      else if (one_b[k]) begin
        adjusted_c[k] <= coefficient_b[k][15] ? -$signed(bias_one) : $signed(bias_one);
      end
      else if (coefficient_b[k][15]) begin
        adjusted_c[k] <= scaled + $signed(24'(term_b[k]));
      end
      else begin
        adjusted_c[k] <= scaled - $signed(24'(term_b[k]));
      end
    end
    adjusted_d <= adjusted_c;
  end

  // ---------------------------------------------------------------------------
  // Weight select and parity
  // ---------------------------------------------------------------------------

  // The parity of each read word is formed beside its read register and
  // registered at stage 5, with the macro select, before one bit is
  // selected. The check is therefore made at stage 5, a cycle after the
  // weight select, and the tag is copied at stage 5 to match.
  logic signed [23:0] adjusted_e  [2];
  logic        [18:0] weight_e    [2];
  logic        [37:0] selected    [2];
  logic [MACROS-1:0]  source_e    [2];
  logic [MACROS-1:0]  parity_e;
  logic               parity_fail;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      selected[k] = '0;
      for (int i = 0; i < MACROS; i++) begin
        selected[k] = selected[k] | ({38{source_d[k][i]}} & read_word[i][37:0]);
      end
    end
  end

  always_comb begin
    parity_fail = 1'b0;
    for (int k = 0; k < 2; k++) begin
      if (stage_pair[5] && !stage_position[5].llf[k]) begin
        parity_fail = parity_fail | (|(source_e[k] & parity_e));
      end
    end
  end

  always_ff @(posedge datapath_clk) begin
    parity_e <= read_parity;
    source_e <= source_d;
    for (int k = 0; k < 2; k++) begin
      adjusted_e[k] <= adjusted_d[k];
      if (stage_position[4].llf[k]) begin
        weight_e[k] <= LLF_WEIGHT;
      end
      else if (high_d[k]) begin
        weight_e[k] <= selected[k][37:19];
      end
      else begin
        weight_e[k] <= selected[k][18:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      error_parity <= 1'b0;
    end
    else begin
      error_parity <= parity_fail;
    end
  end

  always_ff @(posedge datapath_clk) begin
    if (parity_fail) begin
      parity_tag <= tag_active;
    end
  end

  // ---------------------------------------------------------------------------
  // Scaling, p1 = rnd(adj * w, 6) and D = sat24(rnd(p1 * qmul, 12))
  // ---------------------------------------------------------------------------

  // Each product is split into two carry-save trees at the middle bit of
  // the multiplier, and their four rows are compressed to two. The
  // carry-propagate add then takes two stages, low bits first, because a
  // 43 or 53-bit adder does not fit one cycle at the slow corner.
  logic        [42:0]      weight_low_sum      [2];
  logic        [42:0]      weight_low_carry    [2];
  logic        [32:0]      weight_high_sum     [2];
  logic        [32:0]      weight_high_carry   [2];
  logic        [42:0]      weight_low_sum_f    [2];
  logic        [42:0]      weight_low_carry_f  [2];
  logic        [32:0]      weight_high_sum_f   [2];
  logic        [32:0]      weight_high_carry_f [2];
  logic        [15:0]      scaled_low_g        [2];
  logic                    scaled_carry_g      [2];
  logic        [1:0][20:0] scaled_rows_g       [2];
  logic        [36:0]      scaled_h            [2];
  logic        [15:0]      multiplier_h        [2];
  logic        [52:0]      scale_low_sum       [2];
  logic        [52:0]      scale_low_carry     [2];
  logic        [44:0]      scale_high_sum      [2];
  logic        [44:0]      scale_high_carry    [2];
  logic        [1:0][52:0] scale_rows_i        [2];
  logic        [14:0]      product_low_j       [2];
  logic                    product_carry_j     [2];
  logic        [1:0][25:0] product_rows_j      [2];
  logic signed [40:0]      product_k           [2];

  for (genvar k = 0; k < 2; k++) begin : g_coefficient
    carry_save_multiplier #(
      .MULTIPLICAND_BITS (24),
      .MULTIPLIER_BITS   (10),
      .PRODUCT_BITS      (43),
      .ADDEND            (43'd32)
    ) u_weight_low (
      .multiplicand (adjusted_e[k]),
      .multiplier   (weight_e[k][9:0]),
      .sum          (weight_low_sum[k]),
      .carry        (weight_low_carry[k])
    );

    carry_save_multiplier #(
      .MULTIPLICAND_BITS (24),
      .MULTIPLIER_BITS   (9),
      .PRODUCT_BITS      (33)
    ) u_weight_high (
      .multiplicand (adjusted_e[k]),
      .multiplier   (weight_e[k][18:10]),
      .sum          (weight_high_sum[k]),
      .carry        (weight_high_carry[k])
    );

    carry_save_multiplier #(
      .MULTIPLICAND_BITS (37),
      .MULTIPLIER_BITS   (8),
      .PRODUCT_BITS      (53),
      .ADDEND            (53'd2048)
    ) u_scale_low (
      .multiplicand (scaled_h[k]),
      .multiplier   (multiplier_h[k][7:0]),
      .sum          (scale_low_sum[k]),
      .carry        (scale_low_carry[k])
    );

    carry_save_multiplier #(
      .MULTIPLICAND_BITS (37),
      .MULTIPLIER_BITS   (8),
      .PRODUCT_BITS      (45)
    ) u_scale_high (
      .multiplicand (scaled_h[k]),
      .multiplier   (multiplier_h[k][15:8]),
      .sum          (scale_high_sum[k]),
      .carry        (scale_high_carry[k])
    );
  end

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [1:0][52:0] weight_rows;

      // p1, bits 42 to 6 of the product
      weight_low_sum_f[k]    <= weight_low_sum[k];
      weight_low_carry_f[k]  <= weight_low_carry[k];
      weight_high_sum_f[k]   <= weight_high_sum[k];
      weight_high_carry_f[k] <= weight_high_carry[k];
      weight_rows             = compress_four(53'(weight_low_sum_f[k]),
                                              53'(weight_low_carry_f[k]),
                                              53'(weight_high_sum_f[k]) << 10,
                                              53'(weight_high_carry_f[k]) << 10);
      {scaled_carry_g[k], scaled_low_g[k]}
                          <= 17'((23'(weight_rows[0][21:0]) + 23'(weight_rows[1][21:0])) >> 6);
      scaled_rows_g[k][0] <= weight_rows[0][42:22];
      scaled_rows_g[k][1] <= weight_rows[1][42:22];
      scaled_h[k]         <= {scaled_rows_g[k][0] + scaled_rows_g[k][1] + 21'(scaled_carry_g[k]),
                              scaled_low_g[k]};
      multiplier_h[k]     <= stage_position[MULTIPLIER_STAGE].llf[k] ? LLF_MULTIPLIER
                                                                     : qmul_active;

      // D before saturation, bits 52 to 12 of the product
      scale_rows_i[k]      <= compress_four(scale_low_sum[k], scale_low_carry[k],
                                            53'(scale_high_sum[k]) << 8,
                                            53'(scale_high_carry[k]) << 8);
      {product_carry_j[k], product_low_j[k]}
                           <= 16'((28'(scale_rows_i[k][0][26:0])
                                   + 28'(scale_rows_i[k][1][26:0])) >> 12);
      product_rows_j[k][0] <= scale_rows_i[k][0][52:27];
      product_rows_j[k][1] <= scale_rows_i[k][1][52:27];
      product_k[k]         <= {product_rows_j[k][0] + product_rows_j[k][1]
                               + 26'(product_carry_j[k]), product_low_j[k]};
    end
  end

  // Two 3:2 levels, written out so that synthesis keeps a single
  // two-operand adder behind them.
  function automatic logic [1:0][52:0] compress_four(input logic [52:0] a, input logic [52:0] b,
                                                     input logic [52:0] c, input logic [52:0] d);
    logic [52:0]      sum_first;
    logic [52:0]      carry_first;
    logic [1:0][52:0] result;
    sum_first   = a ^ b ^ c;
    carry_first = ((a & b) | (a & c) | (b & c)) << 1;
    result[0]   = sum_first ^ carry_first ^ d;
    result[1]   = ((sum_first & carry_first) | (sum_first & d) | (carry_first & d)) << 1;
    return result;
  endfunction

  // saturation and output
  always_ff @(posedge datapath_clk) begin
    dq_kind          <= stage_kind[LATENCY - 1];
    dq_pair.channel  <= stage_position[LATENCY - 1].channel;
    dq_pair.row      <= stage_position[LATENCY - 1].row;
    dq_pair.col      <= stage_position[LATENCY - 1].col;
    dq_pair.llf      <= stage_position[LATENCY - 1].llf;
    dq_pair.sample0  <= saturate(product_k[0]);
    dq_pair.sample1  <= saturate(product_k[1]);
  end

  function automatic logic [23:0] saturate(input logic signed [40:0] value);
    if (value > 41'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -41'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  assign dq_valid = stage_valid[LATENCY];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      // the block descriptor is held, not carried, so blocks must not overlap
      if (token_valid && token_kind == TOKEN_BLOCK) begin
        for (int stage = 1; stage < LATENCY; stage++) begin
          assert (scan_en || !stage_block[stage]);
        end
      end
      assert (scan_en || !(weight_start && (need_a[0] || need_a[1] || pipeline_busy)));
      assert (scan_en || !(weight_pending[1] && (need_a[0] || need_a[1])));
      assert (scan_en || !(need_a[0] && need_a[1] && source_a[0] == source_a[1]
                           && address_a[0] != address_a[1]));
      for (int i = 0; i < MACROS; i++) begin
        assert (scan_en || !chip_enable[i] || write_enable[i] || weight_pending[2]
                           || (stage_pair[2] && ((!stage_position[2].llf[0] && source_b[0] == 3'(i))
                                              || (!stage_position[2].llf[1] && source_b[1] == 3'(i)))));
      end
    end
  end

endmodule
