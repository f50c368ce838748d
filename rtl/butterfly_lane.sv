// -----------------------------------------------------------------------------
// butterfly_lane.sv : one radix-2 inverse DCT lane
// -----------------------------------------------------------------------------

module butterfly_lane
  import yatton_idct_pkg::*;
  import engine_pkg::*;
(
  input  logic                               clk,
  input  logic                               core_reset,
  input  logic                               scan_en,
  input  logic                               active,

  input  logic [3:0]                         load_valid,
  input  logic [3:0][3:0]                    load_word,
  input  logic [3:0][SAMPLE_BITS-1:0]        load_sample,

  input  logic                               preadd_advance,
  input  logic [5:0]                         preadd_next_target,
  input  logic [5:0]                         preadd_next_source,
  input  logic                               preadd_write,
  input  logic [5:0]                         preadd_write_target,

  input  logic                               copy,

  input  logic                               read_g_bank,
  input  logic [31:0]                        read_address0,
  input  logic [31:0]                        read_address1,
  input  logic [butterfly_constants_pkg::CONSTANT_BITS-1:0] constant,
  input  logic                               write_back,
  input  logic                               write_g_bank,
  input  logic [4:0]                         write_address0,
  input  logic [4:0]                         write_address1,
  input  logic                               pass,

  output logic [SAMPLE_BITS-1:0]             result0,
  output logic [SAMPLE_BITS-1:0]             result1
);

  // ---------------------------------------------------------------------------
  // Reset copies
  // ---------------------------------------------------------------------------

  logic reset;
  logic work_reset;

  reset_copy u_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  reset_copy u_work_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (work_reset)
  );

  // ---------------------------------------------------------------------------
  // Lane clock
  // ---------------------------------------------------------------------------

  logic lane_clk;

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (active | reset),
    .test_enable (scan_en),
    .clk_out     (lane_clk)
  );

  // ---------------------------------------------------------------------------
  // Load buffer and working store, banked by index parity
  // ---------------------------------------------------------------------------

  logic [SAMPLE_BITS-1:0] load_buffer [2][32];
  logic [SAMPLE_BITS-1:0] work_store  [2][32];

  // ---------------------------------------------------------------------------
  // Pre-add
  // ---------------------------------------------------------------------------

  // The lane holds the pre-add indices decoded, one select flop for each
  // load buffer entry, loaded from the next indices as the controller's
  // index registers advance. Each read is then an AND-OR from flops, and
  // no index flop fans out to the read multiplexers of all four lanes.
  logic                   select_clk;
  logic [63:0]            target_select;
  logic [63:0]            source_select;
  logic [SAMPLE_BITS-1:0] target_read;
  logic [SAMPLE_BITS-1:0] source_read;
  logic [SAMPLE_BITS-1:0] preadd_a;
  logic [SAMPLE_BITS-1:0] preadd_b;
  logic [SAMPLE_BITS-1:0] preadd_sum;

  clock_gate u_select_gate (
    .clk_in      (clk),
    .enable      (preadd_advance | reset),
    .test_enable (scan_en),
    .clk_out     (select_clk)
  );

  always_ff @(posedge select_clk) begin
    target_select <= 64'd1 << preadd_next_target;
    source_select <= 64'd1 << preadd_next_source;
  end

  always_comb begin
    target_read = '0;
    source_read = '0;
    for (int i = 0; i < 64; i++) begin
      target_read = target_read | ({SAMPLE_BITS{target_select[i]}} & load_buffer[index_parity(6'(i))][i / 2]);
      source_read = source_read | ({SAMPLE_BITS{source_select[i]}} & load_buffer[index_parity(6'(i))][i / 2]);
    end
  end

  always_ff @(posedge lane_clk) begin
    preadd_a <= target_read;
    preadd_b <= source_read;
  end

  assign preadd_sum = saturate_sample({preadd_a[SAMPLE_BITS-1], preadd_a} + {preadd_b[SAMPLE_BITS-1], preadd_b});

  // ---------------------------------------------------------------------------
  // Load buffer entries, one clock gate each in place of a hold multiplexer
  // ---------------------------------------------------------------------------

  for (genvar i = 0; i < 64; i++) begin : g_buffer
    localparam logic       PARITY   = ^6'(i);
    localparam int         POSITION = i % 4;
    logic                  load_hit;
    logic                  preadd_hit;
    logic                  entry_clk;
    logic [SAMPLE_BITS-1:0] value;

    assign load_hit   = load_valid[POSITION] && load_word[POSITION] == 4'(i / 4);
    assign preadd_hit = preadd_write && preadd_write_target == 6'(i);

    clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (load_hit | preadd_hit | reset),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= load_hit ? load_sample[POSITION] : preadd_sum;
    end

    assign load_buffer[PARITY][i / 2] = value;
  end

  // ---------------------------------------------------------------------------
  // Butterfly read
  // ---------------------------------------------------------------------------

  // The bank addresses arrive one-hot from the controller's step register,
  // so each bank read is an AND-OR of its 32 words under select flops.
  logic [SAMPLE_BITS-1:0] read_data    [2];
  logic [SAMPLE_BITS-1:0] g_read;
  logic [SAMPLE_BITS-1:0] h_read;

  always_comb begin
    read_data[0] = '0;
    read_data[1] = '0;
    for (int word = 0; word < 32; word++) begin
      read_data[0] = read_data[0] | ({SAMPLE_BITS{read_address0[word]}} & work_store[0][word]);
      read_data[1] = read_data[1] | ({SAMPLE_BITS{read_address1[word]}} & work_store[1][word]);
    end
  end

  always_ff @(posedge lane_clk) begin
    g_read <= read_data[read_g_bank];
    h_read <= read_data[~read_g_bank];
  end

  // ---------------------------------------------------------------------------
  // Multiply, two stages
  // ---------------------------------------------------------------------------

  // The first stage reduces the product to two carry-save rows, with the
  // rounding constant 2^12 added in, and the second stage adds the rows.
  localparam int PRODUCT_BITS = SAMPLE_BITS + butterfly_constants_pkg::CONSTANT_BITS;

  logic        [PRODUCT_BITS-1:0] row_sum;
  logic        [PRODUCT_BITS-1:0] row_carry;
  logic        [PRODUCT_BITS-1:0] row_sum_q;
  logic        [PRODUCT_BITS-1:0] row_carry_q;
  logic signed [PRODUCT_BITS-1:0] product_total;
  logic signed [SAMPLE_BITS-1:0]  g_multiply;
  logic signed [28:0]             t_value;
  logic signed [SAMPLE_BITS-1:0]  g_add;

  carry_save_multiplier #(
    .MULTIPLICAND_BITS (SAMPLE_BITS),
    .MULTIPLIER_BITS   (butterfly_constants_pkg::CONSTANT_BITS),
    .MULTIPLIER_SIGNED (1'b0),
    .PRODUCT_BITS      (PRODUCT_BITS),
    .ADDEND            (PRODUCT_BITS'(4096))
  ) u_multiplier (
    .multiplicand (h_read),
    .multiplier   (constant),
    .sum          (row_sum),
    .carry        (row_carry)
  );

  always_ff @(posedge lane_clk) begin
    row_sum_q   <= row_sum;
    row_carry_q <= row_carry;
    g_multiply  <= g_read;
  end

  assign product_total = row_sum_q + row_carry_q;

  always_ff @(posedge lane_clk) begin
    t_value <= 29'(product_total >>> 13);
    g_add   <= g_multiply;
  end

  // ---------------------------------------------------------------------------
  // Add, subtract and write back (one-cycle loop)
  // ---------------------------------------------------------------------------

  logic signed [29:0]            sum_wide;
  logic signed [29:0]            difference_wide;
  logic        [SAMPLE_BITS-1:0] sum;
  logic        [SAMPLE_BITS-1:0] difference;
  logic        [4:0]             write_address [2];
  logic        [SAMPLE_BITS-1:0] write_data    [2];

  assign sum_wide        = 30'(g_add) + 30'(t_value);
  assign difference_wide = 30'(g_add) - 30'(t_value);
  assign sum             = saturate_wide(sum_wide);
  assign difference      = saturate_wide(difference_wide);

  assign write_address[0] = write_address0;
  assign write_address[1] = write_address1;
  assign write_data[0]    = write_g_bank ? difference : sum;
  assign write_data[1]    = write_g_bank ? sum : difference;

  for (genvar i = 0; i < 64; i++) begin : g_work
    localparam logic        PARITY = ^6'(i);
    logic                   write_hit;
    logic                   entry_clk;
    logic [SAMPLE_BITS-1:0] value;

    assign write_hit = write_back && write_address[PARITY] == 5'(i / 2);

    clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (copy | write_hit | work_reset),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    // A copy never meets a write-back (the controller checks this), so the
    // entry's own write hit picks the data, and the copy, formed late from
    // the load counts, drives only the clock gates.
    always_ff @(posedge entry_clk) begin
      value <= write_hit ? write_data[PARITY] : load_buffer[PARITY][i / 2];
    end

    assign work_store[PARITY][i / 2] = value;
  end

  // A pass butterfly runs with the constant 1.0, so t equals h exactly.
  always_ff @(posedge lane_clk) begin
    result0 <= pass ? g_add : sum;
    result1 <= pass ? t_value[SAMPLE_BITS-1:0] : difference;
  end

  // ---------------------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------------------

  function automatic logic [SAMPLE_BITS-1:0] saturate_sample(input logic [SAMPLE_BITS:0] value);
    if (value[SAMPLE_BITS] != value[SAMPLE_BITS-1]) begin
      return {value[SAMPLE_BITS], {(SAMPLE_BITS-1){~value[SAMPLE_BITS]}}};
    end
    return value[SAMPLE_BITS-1:0];
  endfunction

  function automatic logic [SAMPLE_BITS-1:0] saturate_wide(input logic signed [29:0] value);
    if (value > 30'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (value < -30'sd8388608) begin
      return 24'h800000;
    end
    return value[SAMPLE_BITS-1:0];
  endfunction

endmodule
