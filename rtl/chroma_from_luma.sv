// -----------------------------------------------------------------------------
// chroma_from_luma.sv : luma store and X and B correction
// -----------------------------------------------------------------------------

module chroma_from_luma
  import yatton_idct_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         dq_valid,
  input  token_kind_t  dq_kind,
  input  block_t       dq_block,
  input  sample_pair_t dq_pair,

  output logic         cfl_valid,
  output token_kind_t  cfl_kind,
  output block_t       cfl_block,
  output sample_pair_t cfl_pair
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

  localparam int LATENCY = 8;
  localparam int MACROS  = 4;

  typedef struct packed {
    logic [1:0] channel;
    logic [5:0] row;
    logic [5:0] col;
    logic [1:0] llf;
  } position_t;

  // ---------------------------------------------------------------------------
  // Pipeline control
  // ---------------------------------------------------------------------------

  // Stage k holds a token k cycles after its arrival. Data registers of
  // stages 1 to 7 end in the letters a to g, and stage 8 is the output.

  logic        stage_valid    [1:LATENCY];
  token_kind_t stage_kind     [1:LATENCY-1];
  position_t   stage_position [1:LATENCY-1];
  logic        stage_block    [1:LATENCY-1];
  logic        pipeline_busy;
  logic        datapath_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= LATENCY; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end
    else begin
      stage_valid[1] <= dq_valid;
      for (int stage = 2; stage <= LATENCY; stage++) begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end
  end

  always_comb begin
    pipeline_busy = dq_valid;
    for (int stage = 1; stage < LATENCY; stage++) begin
      pipeline_busy      = pipeline_busy | stage_valid[stage];
      stage_block[stage] = stage_valid[stage] && stage_kind[stage] == TOKEN_BLOCK;
    end
  end

  clock_gate u_datapath_gate (
    .clk_in      (clk),
    .enable      (pipeline_busy | reset),
    .test_enable (scan_en),
    .clk_out     (datapath_clk)
  );

  always_ff @(posedge datapath_clk) begin
    stage_kind[1]     <= dq_kind;
    stage_position[1] <= position_t'({dq_pair.channel, dq_pair.row, dq_pair.col, dq_pair.llf});
    for (int stage = 2; stage < LATENCY; stage++) begin
      stage_kind[stage]     <= stage_kind[stage - 1];
      stage_position[stage] <= stage_position[stage - 1];
    end
  end

  // ---------------------------------------------------------------------------
  // Block
  // ---------------------------------------------------------------------------

  block_t     current_block;
  logic [2:0] cols_log2;

  // As in the dequantizer, the descriptor is held from the BLOCK token and
  // the factors are copied as the token passes the stage that uses them.

  always_ff @(posedge datapath_clk) begin
    if (dq_valid && dq_kind == TOKEN_BLOCK) begin
      current_block <= dq_block;
      cols_log2     <= strategy_cols_log2(dq_block.strategy);
    end
  end

  assign cfl_block = current_block;

  // ---------------------------------------------------------------------------
  // Luma store
  // ---------------------------------------------------------------------------

  logic        pair_y;
  logic        pair_chroma;
  logic [9:0]  luma_word;
  logic [1:0]  luma_macro;
  logic [7:0]  luma_address;
  logic        luma_write;
  logic        luma_read;
  logic [47:0] first_pair;

  assign pair_y       = dq_valid && dq_kind == TOKEN_PAIR && dq_pair.channel == CHANNEL_Y;
  assign pair_chroma  = dq_valid && dq_kind == TOKEN_PAIR && dq_pair.channel != CHANNEL_Y;
  assign luma_word    = (10'(dq_pair.row) << (cols_log2 - 3'd2)) | 10'(dq_pair.col[5:2]);
  assign luma_macro   = luma_word[9:8];
  assign luma_address = luma_word[7:0];

  // a Y word is written with its second pair, X and B read unless both are LLF
  assign luma_write = pair_y & dq_pair.col[1];
  assign luma_read  = pair_chroma & !(dq_pair.llf[0] & dq_pair.llf[1]);

  always_ff @(posedge datapath_clk) begin
    if (pair_y && !dq_pair.col[1]) begin
      first_pair <= {dq_pair.sample1, dq_pair.sample0};
    end
  end

  logic         port_load    [MACROS];
  logic         chip_enable  [MACROS];
  logic         write_enable [MACROS];
  logic [95:0]  read_word    [MACROS];

  for (genvar i = 0; i < MACROS; i++) begin : g_luma
    logic         port_clk;
    logic         chip_enable_q;
    logic         write_enable_q;
    logic         read_pending_q;
    logic [7:0]   address_q;
    logic [95:0]  write_data_q;
    logic [95:0]  read_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0] read_data;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         port_reset;

    reset_copy u_reset_copy (
      .clk       (clk),
      .reset_in  (core_reset),
      .reset_out (port_reset)
    );

    assign port_load[i] = (luma_write | luma_read) && luma_macro == 2'(i);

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
        write_enable_q <= luma_write && luma_macro == 2'(i);
        read_pending_q <= chip_enable_q && !write_enable_q;
      end
    end

    always_ff @(posedge port_clk) begin
      if (port_load[i]) begin
        address_q    <= luma_address;
        write_data_q <= {dq_pair.sample1, dq_pair.sample0, first_pair};
      end
      read_q <= read_data[95:0];
    end

    // bits 127 to 96 of a luma word are zero and never read back
    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable_q),
      .write_enable (write_enable_q),
      .address      (address_q),
      .write_data   ({32'd0, write_data_q}),
      .read_data    (read_data)
    );

    assign chip_enable[i]  = chip_enable_q;
    assign write_enable[i] = write_enable_q;
    assign read_word[i]    = read_q;
  end

  // ---------------------------------------------------------------------------
  // Correction, D' = sat24(D + rnd(f * DY, 10))
  // ---------------------------------------------------------------------------

  logic signed [23:0]      sample_a           [2];
  logic signed [23:0]      sample_b           [2];
  logic signed [23:0]      sample_c           [2];
  logic signed [23:0]      sample_d           [2];
  logic        [1:0]       macro_a;
  logic        [1:0]       macro_b;
  logic        [1:0]       macro_c;
  logic                    correct_a          [2];
  logic                    correct_b          [2];
  logic                    correct_c          [2];
  logic        [23:0]      luma_d             [2];
  logic        [11:0]      factor_d;
  logic        [36:0]      product_sum        [2];
  logic        [36:0]      product_carry      [2];
  logic        [36:0]      product_sum_e      [2];
  logic        [36:0]      product_carry_e    [2];
  logic        [8:0]       corrected_low_f    [2];
  logic                    corrected_carry_f  [2];
  logic        [1:0][17:0] corrected_rows_f   [2];
  logic signed [26:0]      corrected_g        [2];
  logic signed [11:0]      factor_x_active;
  logic signed [11:0]      factor_b_active;

  always_ff @(posedge datapath_clk) begin
    if (stage_block[3]) begin
      factor_x_active <= current_block.factor_x;
      factor_b_active <= current_block.factor_b;
    end
  end

  always_ff @(posedge datapath_clk) begin
    sample_a[0]  <= dq_pair.sample0;
    sample_a[1]  <= dq_pair.sample1;
    macro_a      <= luma_macro;
    correct_a[0] <= pair_chroma & !dq_pair.llf[0];
    correct_a[1] <= pair_chroma & !dq_pair.llf[1];

    sample_b  <= sample_a;
    sample_c  <= sample_b;
    sample_d  <= sample_c;
    macro_b   <= macro_a;
    macro_c   <= macro_b;
    correct_b <= correct_a;
    correct_c <= correct_b;
  end

  // luma select, zero where no correction applies
  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [47:0] slots;
      slots = stage_position[3].col[1] ? read_word[macro_c][95:48] : read_word[macro_c][47:0];
      luma_d[k] <= correct_c[k] ? slots[24 * k +: 24] : 24'd0;
    end
    factor_d <= stage_position[3].channel == CHANNEL_X ? factor_x_active : factor_b_active;
  end

  // f * DY and the rounding in carry-save form, D added as a third row
  for (genvar k = 0; k < 2; k++) begin : g_coefficient
    carry_save_multiplier #(
      .MULTIPLICAND_BITS (24),
      .MULTIPLIER_BITS   (12),
      .MULTIPLIER_SIGNED (1'b1),
      .PRODUCT_BITS      (37),
      .ADDEND            (37'd512)
    ) u_product (
      .multiplicand (luma_d[k]),
      .multiplier   (factor_d),
      .sum          (product_sum[k]),
      .carry        (product_carry[k])
    );
  end

  always_ff @(posedge datapath_clk) begin
    for (int k = 0; k < 2; k++) begin
      logic [36:0] shifted;

      shifted             = 37'(sample_d[k]) << 10;
      product_sum_e[k]   <= product_sum[k] ^ product_carry[k] ^ shifted;
      product_carry_e[k] <= ((product_sum[k] & product_carry[k]) | (product_sum[k] & shifted)
                             | (product_carry[k] & shifted)) << 1;

      // the carry-propagate add in two stages, low bits first
      {corrected_carry_f[k], corrected_low_f[k]}
                             <= 10'((20'(product_sum_e[k][18:0])
                                     + 20'(product_carry_e[k][18:0])) >> 10);
      corrected_rows_f[k][0] <= product_sum_e[k][36:19];
      corrected_rows_f[k][1] <= product_carry_e[k][36:19];
      corrected_g[k]         <= {corrected_rows_f[k][0] + corrected_rows_f[k][1]
                                 + 18'(corrected_carry_f[k]), corrected_low_f[k]};
    end
  end

  // saturation and output
  always_ff @(posedge datapath_clk) begin
    cfl_kind         <= stage_kind[LATENCY - 1];
    cfl_pair.channel <= stage_position[LATENCY - 1].channel;
    cfl_pair.row     <= stage_position[LATENCY - 1].row;
    cfl_pair.col     <= stage_position[LATENCY - 1].col;
    cfl_pair.llf     <= stage_position[LATENCY - 1].llf;
    cfl_pair.sample0 <= saturate(corrected_g[0]);
    cfl_pair.sample1 <= saturate(corrected_g[1]);
  end

  function automatic logic [23:0] saturate(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -27'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

  assign cfl_valid = stage_valid[LATENCY];

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      // the block descriptor is held, not carried, so blocks must not overlap
      if (dq_valid && dq_kind == TOKEN_BLOCK) begin
        for (int stage = 1; stage < LATENCY; stage++) begin
          assert (scan_en || !stage_block[stage]);
        end
      end
      for (int i = 0; i < MACROS; i++) begin
        assert (scan_en || !chip_enable[i]
                           || (stage_valid[1] && stage_kind[1] == TOKEN_PAIR && macro_a == 2'(i)
                               && (write_enable[i] ? stage_position[1].channel == CHANNEL_Y
                                                     && stage_position[1].col[1]
                                                   : correct_a[0] | correct_a[1])));
      end
    end
  end

endmodule
