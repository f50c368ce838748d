// -----------------------------------------------------------------------------
// engine_pkg.sv : transform engine types and index functions
// -----------------------------------------------------------------------------

package engine_pkg;

  // ---------------------------------------------------------------------------
  // Task group, handed from the scheduler to the butterfly unit
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       slot;          // transpose half of the channel, 0 for DCT64X64
    logic       wide;          // DCT64X64, all four banks
    logic [1:0] channel;
    logic       column;
    logic       final_pass;    // results leave as pixels (Y, X) or B words
    logic [2:0] length_log2;
    logic [2:0] segment_log2;
    logic [1:0] haar_log2;     // 0 for a DCT group, else log2 of the Haar step
    logic [2:0] cols_log2;
    logic [2:0] rows_log2;
    logic [3:0] index;         // row group or strip
    logic       pixel_half;
  } group_t;

  // ---------------------------------------------------------------------------
  // Index helpers
  // ---------------------------------------------------------------------------

  // reverses the low width bits of value
  function automatic logic [5:0] reverse_bits(input logic [5:0] value, input logic [2:0] width);
    logic [5:0] full;
    for (int i = 0; i < 6; i++) begin
      full[i] = value[5 - i];
    end
    return full >> (3'd6 - width);
  endfunction

  // physical index of a logical position, bit reversal inside each segment
  function automatic logic [5:0] physical_index(input logic [5:0] position, input logic [2:0] segment_log2);
    logic [5:0] mask;
    mask = 6'((7'd1 << segment_log2) - 7'd1);
    return (position & ~mask) | reverse_bits(position & mask, segment_log2);
  endfunction

  function automatic logic [5:0] gray_code(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic index_parity(input logic [5:0] value);
    return ^value;
  endfunction

endpackage
