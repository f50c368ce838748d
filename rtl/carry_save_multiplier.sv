// -----------------------------------------------------------------------------
// carry_save_multiplier.sv : multiplier reduced to two carry-save rows
// -----------------------------------------------------------------------------

// sum + carry = multiplicand * multiplier + ADDEND, modulo 2^PRODUCT_BITS.
// The multiplicand is signed. A signed multiplier needs an even ADDEND,
// because the +1 of its negated top row takes bit 0 of the constant row.

module carry_save_multiplier #(
  parameter int                      MULTIPLICAND_BITS = 24,
  parameter int                      MULTIPLIER_BITS   = 10,
  parameter bit                      MULTIPLIER_SIGNED = 1'b0,
  parameter int                      PRODUCT_BITS      = 34,
  parameter logic [PRODUCT_BITS-1:0] ADDEND            = '0
) (
  input  logic [MULTIPLICAND_BITS-1:0] multiplicand,
  input  logic [MULTIPLIER_BITS-1:0]   multiplier,
  output logic [PRODUCT_BITS-1:0]      sum,
  output logic [PRODUCT_BITS-1:0]      carry
);

  localparam int A     = MULTIPLICAND_BITS;
  localparam int B     = MULTIPLIER_BITS;
  localparam int P     = PRODUCT_BITS;
  localparam int PLAIN = MULTIPLIER_SIGNED ? B - 1 : B;
  localparam int ROWS  = B + 1;

  // Each plain row holds its sign bit inverted, which adds 2^(A-1+j);
  // the constant row takes those amounts back.
  localparam logic [P-1:0] SIGN_CORRECTION = P'(((P+1)'(1) << PLAIN) - (P+1)'(1)) << (A - 1);
  localparam logic [P-1:0] CONSTANT        = ADDEND - SIGN_CORRECTION;

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0][P-1:0] partial;

  for (genvar j = 0; j < PLAIN; j++) begin : g_plain
    logic [A-1:0] row;
    assign row        = {~(multiplier[j] & multiplicand[A-1]),
                         {(A-1){multiplier[j]}} & multiplicand[A-2:0]};
    assign partial[j] = P'(row) << j;
  end

  if (MULTIPLIER_SIGNED) begin : g_negated
    assign partial[B-1] = multiplier[B-1] ? ~(P'($signed(multiplicand)) << (B - 1)) : '0;
    assign partial[B]   = {CONSTANT[P-1:1], multiplier[B-1]};
  end
  else begin : g_unsigned
    assign partial[B] = CONSTANT;
  end

  // ---------------------------------------------------------------------------
  // Wallace tree of 3:2 compressors
  // ---------------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_after(ROWS, level);
    logic [IN_ROWS-1:0][P-1:0] rows;

    if (level == 0) begin : g_input
      assign rows = partial;
    end
    else begin : g_reduce
      localparam int PREVIOUS = rows_after(ROWS, level - 1);
      localparam int GROUPS   = PREVIOUS / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [P-1:0] x;
        logic [P-1:0] y;
        logic [P-1:0] z;
        assign x                   = g_level[level - 1].rows[3 * group];
        assign y                   = g_level[level - 1].rows[3 * group + 1];
        assign z                   = g_level[level - 1].rows[3 * group + 2];
        assign rows[2 * group]     = x ^ y ^ z;
        assign rows[2 * group + 1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
      end
    end
  end

  assign sum   = g_level[LEVELS].rows[0];
  assign carry = g_level[LEVELS].rows[1];

endmodule
