// -----------------------------------------------------------------------------
// yatton_idct_pkg.sv : shared constants, types and strategy decode
// -----------------------------------------------------------------------------

package yatton_idct_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------

  localparam int LANES              = 4;
  localparam int SAMPLE_BITS        = 24;
  localparam int PIXEL_BITS         = 16;
  localparam int WEIGHT_BITS        = 19;
  localparam int SRAM_READ_LATENCY  = 3;

  // ---------------------------------------------------------------------------
  // Beat types
  // ---------------------------------------------------------------------------

  localparam logic [3:0] BEAT_COEF     = 4'h0;
  localparam logic [3:0] BEAT_FRAME    = 4'h1;
  localparam logic [3:0] BEAT_VARBLOCK = 4'h2;

  // ---------------------------------------------------------------------------
  // Channels, in the standard's order
  // ---------------------------------------------------------------------------

  localparam logic [1:0] CHANNEL_X = 2'd0;
  localparam logic [1:0] CHANNEL_Y = 2'd1;
  localparam logic [1:0] CHANNEL_B = 2'd2;

  // ---------------------------------------------------------------------------
  // Strategy codes
  // ---------------------------------------------------------------------------

  localparam logic [4:0] DCT8      = 5'd0;
  localparam logic [4:0] DCT2X2    = 5'd2;
  localparam logic [4:0] DCT4X4    = 5'd3;
  localparam logic [4:0] DCT16X16  = 5'd4;
  localparam logic [4:0] DCT32X32  = 5'd5;
  localparam logic [4:0] DCT16X8   = 5'd6;
  localparam logic [4:0] DCT8X16   = 5'd7;
  localparam logic [4:0] DCT32X8   = 5'd8;
  localparam logic [4:0] DCT8X32   = 5'd9;
  localparam logic [4:0] DCT32X16  = 5'd10;
  localparam logic [4:0] DCT16X32  = 5'd11;
  localparam logic [4:0] DCT4X8    = 5'd12;
  localparam logic [4:0] DCT8X4    = 5'd13;
  localparam logic [4:0] DCT64X64  = 5'd18;
  localparam logic [4:0] DCT64X32  = 5'd19;
  localparam logic [4:0] DCT32X64  = 5'd20;

  // ---------------------------------------------------------------------------
  // Varblock descriptor, carried from the header to the converter
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [4:0]  strategy;
    logic [15:0] qmul;
    logic [11:0] factor_x;
    logic [11:0] factor_b;
    logic [14:0] tag;
    logic        bypass;
    logic        copy;
  } block_t;

  // ---------------------------------------------------------------------------
  // Front-end token stream
  // ---------------------------------------------------------------------------

  // A credit comes back about 24 cycles after its pair is issued, so the
  // credits cover most of that loop.
  localparam int CREDITS = 20;

  typedef enum logic [1:0] {
    TOKEN_PAIR  = 2'd0,
    TOKEN_BLOCK = 2'd1,
    TOKEN_ABORT = 2'd2
  } token_kind_t;

  // two coefficients at (row, col) and (row, col + 1)
  typedef struct packed {
    logic [1:0]  channel;
    logic [5:0]  row;
    logic [5:0]  col;
    logic [1:0]  llf;
    logic [31:0] data;
  } pair_t;

  // the same pair after dequantization, 24-bit samples
  typedef struct packed {
    logic [1:0]             channel;
    logic [5:0]             row;
    logic [5:0]             col;
    logic [1:0]             llf;
    logic [SAMPLE_BITS-1:0] sample1;
    logic [SAMPLE_BITS-1:0] sample0;
  } sample_pair_t;

  // ---------------------------------------------------------------------------
  // Converter job and configuration copy
  // ---------------------------------------------------------------------------

  typedef struct packed {
    block_t block;
    logic   pixel_half;
    logic   b_half;
  } converter_job_t;

  typedef struct packed {
    logic [8:0][19:0] matrix;
    logic [2:0][15:0] cbrt_bias;
    logic [2:0][15:0] bias;
  } config_t;

  // ---------------------------------------------------------------------------
  // Strategy decode
  // ---------------------------------------------------------------------------

  function automatic logic strategy_in_scope(input logic [4:0] code);
    case (code)
      DCT8, DCT2X2, DCT4X4, DCT16X16, DCT32X32, DCT16X8, DCT8X16, DCT32X8,
      DCT8X32, DCT32X16, DCT16X32, DCT4X8, DCT8X4, DCT64X64, DCT64X32,
      DCT32X64: return 1'b1;
      default:  return 1'b0;
    endcase
  endfunction

  // log2 of the rows H
  function automatic logic [2:0] strategy_rows_log2(input logic [4:0] code);
    case (code)
      DCT16X16, DCT16X8, DCT16X32:  return 3'd4;
      DCT32X32, DCT32X8, DCT32X16,
      DCT32X64:                     return 3'd5;
      DCT64X64, DCT64X32:           return 3'd6;
      default:                      return 3'd3;
    endcase
  endfunction

  // log2 of the columns W
  function automatic logic [2:0] strategy_cols_log2(input logic [4:0] code);
    case (code)
      DCT16X16, DCT8X16, DCT32X16:  return 3'd4;
      DCT32X32, DCT8X32, DCT16X32,
      DCT64X32:                     return 3'd5;
      DCT64X64, DCT32X64:           return 3'd6;
      default:                      return 3'd3;
    endcase
  endfunction

  // weight table class
  function automatic logic [3:0] strategy_class(input logic [4:0] code);
    case (code)
      DCT2X2:             return 4'd1;
      DCT4X4:             return 4'd2;
      DCT4X8, DCT8X4:     return 4'd3;
      DCT16X8, DCT8X16:   return 4'd4;
      DCT16X16:           return 4'd5;
      DCT32X8, DCT8X32:   return 4'd6;
      DCT32X16, DCT16X32: return 4'd7;
      DCT32X32:           return 4'd8;
      DCT64X32, DCT32X64: return 4'd9;
      DCT64X64:           return 4'd10;
      default:            return 4'd0;
    endcase
  endfunction

  // tall blocks read their weight table transposed
  function automatic logic strategy_transposed(input logic [4:0] code);
    case (code)
      DCT16X8, DCT32X8, DCT32X16, DCT8X4, DCT64X32: return 1'b1;
      default:                                      return 1'b0;
    endcase
  endfunction

endpackage
