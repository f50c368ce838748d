// -----------------------------------------------------------------------------
// input_writer.sv : token FIFO and coefficient word writer
// -----------------------------------------------------------------------------

module input_writer
  import yatton_idct_pkg::*;
(
  input  logic                   clk,
  input  logic                   core_reset,
  input  logic                   scan_en,

  input  logic                   cfl_valid,
  input  token_kind_t            cfl_kind,
  input  block_t                 cfl_block,
  input  sample_pair_t           cfl_pair,
  output logic                   credit_return,

  output logic                   write_request,
  output logic [1:0]             write_macro,
  output logic [7:0]             write_address,
  output logic [95:0]            write_data,
  input  logic                   write_grant,

  input  logic [1:0]             half_free,
  input  logic [1:0]             pixel_half_free,
  output logic                   pixel_open,
  output logic                   pixel_open_half,
  output logic                   pixel_open_wide,
  output logic                   channel_open,
  output logic                   channel_open_slot,
  output logic                   channel_open_wide,
  output logic [1:0]             channel_open_channel,
  output block_t                 channel_open_block,
  output logic                   channel_open_pixel_half,
  output logic [6:0]             rows_written [2],
  output logic                   abort_request,
  output logic                   abort_pixel_half
);

  // ===========================================================================
  // Reset copies
  // ===========================================================================

  logic reset;
  logic assembly_reset;

  reset_copy u_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  reset_copy u_assembly_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (assembly_reset)
  );

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  // ===========================================================================
  // Token FIFO
  // ===========================================================================

  // The head token sits in a register of its own, so that the token
  // decisions start from flops and not from the entry multiplexer. A token
  // that finds the FIFO empty goes straight into the head, and the head and
  // the entries together hold CREDITS tokens.
  localparam int DEPTH        = CREDITS - 1;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS   = $clog2(DEPTH + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;

  logic [1:0]            entry_kind    [DEPTH];
  logic [63:0]           entry_payload [DEPTH];
  pointer_t              write_pointer;
  pointer_t              read_pointer;
  logic [COUNT_BITS-1:0] stored;
  logic                  pop;
  logic                  head_valid;
  logic                  head_free;
  logic                  head_bypass;
  logic                  store;
  logic                  unstore;
  logic [63:0]           incoming;

  function automatic pointer_t pointer_step(input pointer_t pointer);
    return pointer == pointer_t'(DEPTH - 1) ? '0 : pointer + pointer_t'(1);
  endfunction

  assign incoming    = cfl_kind == TOKEN_PAIR ? cfl_pair : {2'b00, cfl_block};
  assign head_free   = !head_valid || pop;
  assign head_bypass = head_free && stored == '0;
  assign store       = cfl_valid && !head_bypass;
  assign unstore     = head_free && stored != '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      head_valid    <= 1'b0;
    end
    else begin
      if (store) begin
        write_pointer <= pointer_step(write_pointer);
      end
      if (unstore) begin
        read_pointer <= pointer_step(read_pointer);
      end
      stored <= stored + COUNT_BITS'(store) - COUNT_BITS'(unstore);
      if (head_free) begin
        head_valid <= unstore || cfl_valid;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clk;
    logic [1:0]  kind;
    logic [63:0] payload;

    clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      ((store && write_pointer == pointer_t'(i)) | reset),
      .test_enable (scan_en),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      kind    <= cfl_kind;
      payload <= incoming;
    end

    assign entry_kind[i]    = kind;
    assign entry_payload[i] = payload;
  end

  // head register
  logic        head_clk;
  logic [1:0]  head_kind_bits;
  logic [63:0] head_payload;

  clock_gate u_head_gate (
    .clk_in      (clk),
    .enable      (unstore | (head_bypass & cfl_valid) | reset),
    .test_enable (scan_en),
    .clk_out     (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (stored != '0) begin
      head_kind_bits <= entry_kind[read_pointer];
      head_payload   <= entry_payload[read_pointer];
    end
    else begin
      head_kind_bits <= cfl_kind;
      head_payload   <= incoming;
    end
  end

  // The credit goes back a cycle after the pop, from a flop, so that the
  // front end's credit count does not wait on this unit's token decisions.
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end
    else begin
      credit_return <= pop;
    end
  end

  token_kind_t  head_kind;
  block_t       head_block;
  sample_pair_t head_pair;

  assign head_kind  = token_kind_t'(head_kind_bits);
  assign head_block = head_payload[$bits(block_t)-1:0];
  assign head_pair  = head_payload;

  logic [1:0] unused_llf;
  assign unused_llf = head_pair.llf;

  // ===========================================================================
  // Current block
  // ===========================================================================

  block_t     block;
  logic       pixel_half;
  logic       channel_is_open;
  logic       slot;
  logic [2:0] rows_log2;
  logic [2:0] cols_log2;
  logic       wide;
  logic       quad;
  logic       tall;
  logic       pair_dc;
  logic       haar;
  logic       dc_hold;

  assign rows_log2 = strategy_rows_log2(block.strategy);
  assign cols_log2 = strategy_cols_log2(block.strategy);
  assign wide      = block.strategy == DCT64X64;
  assign quad      = block.strategy == DCT4X4;
  assign tall      = block.strategy == DCT4X8;
  assign pair_dc   = block.strategy == DCT8X4;
  assign haar      = block.strategy == DCT2X2;
  assign dc_hold   = quad || tall;

  // ===========================================================================
  // Pair placement
  // ===========================================================================

  logic [5:0] pair_row;
  logic [5:0] pair_col;
  logic [2:0] position0;
  logic [2:0] position1;
  logic       window_end;
  logic       row_end;
  logic       channel_end;
  logic       first_row;
  logic       second_row;
  logic [5:0] row_a;
  logic [5:0] row_b;
  logic [3:0] index_a;
  logic [3:0] index_b;

  assign pair_row    = head_pair.row;
  assign pair_col    = head_pair.col;
  assign position0   = (quad || pair_dc) ? {1'b0, pair_col[2:1]} : pair_col[2:0];
  assign position1   = (quad || pair_dc) ? {1'b1, pair_col[2:1]} : pair_col[2:0] + 3'd1;
  assign window_end  = pair_col[2:0] == 3'd6;
  assign row_end     = window_end && (pair_col[5:3] == 3'((6'd1 << (cols_log2 - 3'd3)) - 6'd1));
  assign channel_end = row_end && (pair_row == 6'((7'd1 << rows_log2) - 7'd1));
  assign first_row   = pair_row == 6'd0;
  assign second_row  = pair_row == 6'd1;

  // words of a completed window: DCT4X4 splits a row between two rows of
  // one sub-block column, DCT4X8 interleaves the rows of its sub-blocks
  always_comb begin
    row_a   = pair_row;
    row_b   = pair_row;
    index_a = {pair_col[5:3], 1'b0};
    index_b = {pair_col[5:3], 1'b1};
    if (quad) begin
      row_a   = {4'd0, pair_row[2:1]};
      row_b   = {4'd1, pair_row[2:1]};
      index_a = {3'd0, pair_row[0]};
      index_b = {3'd0, pair_row[0]};
    end
    else if (tall) begin
      row_a = {3'd0, pair_row[0], pair_row[2:1]};
      row_b = {3'd0, pair_row[0], pair_row[2:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // DC step operands: s from the first row, t from the second
  // ---------------------------------------------------------------------------

  logic signed [SAMPLE_BITS:0] dc_s_plus;
  logic signed [SAMPLE_BITS:0] dc_s_minus;
  logic signed [SAMPLE_BITS:0] dc_t_plus;
  logic signed [SAMPLE_BITS:0] dc_t_minus;
  logic                        dc_t_ready;
  logic signed [SAMPLE_BITS:0] pair_plus;
  logic signed [SAMPLE_BITS:0] pair_minus;
  logic signed [SAMPLE_BITS:0] pair_second;

  assign pair_second = (quad || pair_dc) ? $signed({head_pair.sample1[SAMPLE_BITS-1], head_pair.sample1})
                                         : '0;
  assign pair_plus   = $signed({head_pair.sample0[SAMPLE_BITS-1], head_pair.sample0}) + pair_second;
  assign pair_minus  = $signed({head_pair.sample0[SAMPLE_BITS-1], head_pair.sample0}) - pair_second;

  function automatic sample_t saturate(input logic signed [SAMPLE_BITS+1:0] value);
    if (value > 26'sd8388607) begin
      return 24'h7FFFFF;
    end
    if (value < -26'sd8388608) begin
      return 24'h800000;
    end
    return value[SAMPLE_BITS-1:0];
  endfunction

  // ---------------------------------------------------------------------------
  // DCT2X2 source of a stored position: the detail regions of the steps at
  // S = 8 and S = 4 are transposed in place, which is its own inverse
  // ---------------------------------------------------------------------------

  function automatic logic [4:0] haar_source(input logic [2:0] row, input logic [2:0] col);
    logic [2:0] row_base;
    logic [2:0] col_base;
    logic [1:0] source_row;
    logic [2:0] source_col;
    source_row = row[1:0];
    source_col = col;
    if (row[2] || col[2]) begin
      row_base   = row & 3'd4;
      col_base   = col & 3'd4;
      source_row = 2'(row_base + (col - col_base));
      source_col = col_base + (row - row_base);
    end
    else if (row[1] || col[1]) begin
      row_base   = row & 3'd2;
      col_base   = col & 3'd2;
      source_row = 2'(row_base + (col - col_base));
      source_col = col_base + (row - row_base);
    end
    return {source_row, source_col};
  endfunction

  // ===========================================================================
  // Collect, held row, DCT2X2 rows and write buffer
  // ===========================================================================

  sample_t    collect      [8];
  sample_t    collect_next [8];
  sample_t    held         [8];
  logic       held_valid;
  sample_t    quarter      [4][8];
  logic       haar_drain;
  logic [1:0] haar_row;
  logic       haar_half;

  sample_t    buffer [8];
  logic       buffer_valid;
  logic       buffer_word;
  logic [5:0] buffer_row_a;
  logic [5:0] buffer_row_b;
  logic [3:0] buffer_index_a;
  logic [3:0] buffer_index_b;
  logic       buffer_slot;
  logic       buffer_wide;
  logic [2:0] buffer_cols_log2;
  logic [2:0] buffer_rows_done;
  logic       buffer_free;
  logic       row_granted;

  // The buffer takes a new row only once both words have been granted, a
  // cycle after the last grant. A row needs four pairs, so this costs
  // nothing while grants follow the requests.
  assign buffer_free = !buffer_valid;

  always_comb begin
    collect_next = collect;
    collect_next[position0] = head_pair.sample0;
    collect_next[position1] = head_pair.sample1;
    if (pair_dc && first_row && pair_col == 6'd0) begin
      collect_next[0] = saturate(26'(pair_plus));
      collect_next[4] = saturate(26'(pair_minus));
    end
  end

  // ---------------------------------------------------------------------------
  // Token decisions
  // ---------------------------------------------------------------------------

  logic take_block;
  logic take_abort;
  logic open_channel;
  logic deposit;
  logic hold_row;
  logic move_row;
  logic release_held;
  logic haar_move;
  logic open_slot;

  assign open_slot    = wide ? 1'b0 : !half_free[0];
  assign release_held = held_valid && dc_t_ready && buffer_free;
  assign haar_move    = haar_drain && buffer_free;

  function automatic logic strategy_wide(input logic [4:0] code);
    return code == DCT64X64;
  endfunction

  always_comb begin
    take_block   = 1'b0;
    take_abort   = 1'b0;
    open_channel = 1'b0;
    deposit      = 1'b0;
    hold_row     = 1'b0;
    move_row     = 1'b0;
    if (head_valid) begin
      case (head_kind)
        TOKEN_BLOCK: begin
          take_block = !haar_drain
                       && ((strategy_wide(head_block.strategy) && pixel_half_free == 2'b11)
                           || (!strategy_wide(head_block.strategy) && pixel_half_free != 2'b00));
        end
        TOKEN_ABORT: begin
          take_abort = !buffer_valid && !haar_drain;
        end
        default: begin
          if (!channel_is_open) begin
            open_channel = !haar_drain && (wide ? half_free == 2'b11 : half_free != 2'b00);
          end
          else if (haar) begin
            deposit = !haar_drain;
          end
          else if (!window_end) begin
            deposit = 1'b1;
          end
          else if (dc_hold && first_row) begin
            deposit  = 1'b1;
            hold_row = 1'b1;
          end
          else if (!held_valid && buffer_free) begin
            deposit  = 1'b1;
            move_row = 1'b1;
          end
        end
      endcase
    end
  end

  assign pop = take_block || take_abort || deposit;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      channel_is_open <= 1'b0;
      held_valid      <= 1'b0;
      dc_t_ready      <= 1'b0;
      haar_drain      <= 1'b0;
      haar_row        <= 2'd0;
      haar_half       <= 1'b0;
      buffer_valid    <= 1'b0;
      buffer_word     <= 1'b0;
      row_granted     <= 1'b0;
      rows_written[0] <= 7'd0;
      rows_written[1] <= 7'd0;
    end
    else begin
      if (take_block || take_abort) begin
        channel_is_open <= 1'b0;
        held_valid      <= 1'b0;
        dc_t_ready      <= 1'b0;
      end
      if (open_channel) begin
        channel_is_open         <= 1'b1;
        rows_written[open_slot] <= 7'd0;
      end
      if (deposit && channel_end) begin
        channel_is_open <= 1'b0;
      end
      if (hold_row) begin
        held_valid <= 1'b1;
      end
      if (release_held) begin
        held_valid <= 1'b0;
      end
      if (deposit && dc_hold && second_row && pair_col == 6'd0) begin
        dc_t_ready <= 1'b1;
      end
      if (move_row && dc_hold) begin
        dc_t_ready <= 1'b0;
      end

      // DCT2X2 writes four rows at a time, once all four have arrived
      if (deposit && haar && window_end && pair_row[1:0] == 2'd3) begin
        haar_drain <= 1'b1;
        haar_row   <= 2'd0;
        haar_half  <= pair_row[2];
      end
      if (haar_move) begin
        haar_row <= haar_row + 2'd1;
        if (haar_row == 2'd3) begin
          haar_drain <= 1'b0;
        end
      end

      // The row count follows the grant of a row's last word by a cycle, so
      // that it does not wait on the bank arbitration. The buffer still
      // holds the row's slot and count in that cycle.
      if (write_grant) begin
        buffer_word <= ~buffer_word;
        if (buffer_word) begin
          buffer_valid <= 1'b0;
        end
      end
      row_granted <= write_grant && buffer_word;
      if (row_granted) begin
        rows_written[buffer_slot] <= rows_written[buffer_slot] + 7'(buffer_rows_done);
      end
      if (release_held || move_row || haar_move) begin
        buffer_valid <= 1'b1;
        buffer_word  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_block) begin
      block      <= head_block;
      pixel_half <= !strategy_wide(head_block.strategy) && !pixel_half_free[0];
    end
    if (open_channel) begin
      slot <= open_slot;
    end
    if (deposit && dc_hold && first_row && pair_col == 6'd0) begin
      dc_s_plus  <= pair_plus;
      dc_s_minus <= pair_minus;
    end
    if (deposit && dc_hold && second_row && pair_col == 6'd0) begin
      dc_t_plus  <= pair_plus;
      dc_t_minus <= pair_minus;
    end

    if (release_held) begin
      buffer_row_a     <= 6'd0;
      buffer_row_b     <= quad ? 6'd4 : 6'd0;
      buffer_index_a   <= 4'd0;
      buffer_index_b   <= quad ? 4'd0 : 4'd1;
      buffer_rows_done <= 3'd1;
    end
    else if (haar_move) begin
      buffer_row_a     <= {3'd0, haar_half, haar_row};
      buffer_row_b     <= {3'd0, haar_half, haar_row};
      buffer_index_a   <= 4'd0;
      buffer_index_b   <= 4'd1;
      buffer_rows_done <= haar_row == 2'd3 ? 3'd4 : 3'd0;
    end
    else if (move_row) begin
      buffer_row_a     <= row_a;
      buffer_row_b     <= row_b;
      buffer_index_a   <= index_a;
      buffer_index_b   <= index_b;
      buffer_rows_done <= {2'd0, row_end};
    end
    if (release_held || move_row || haar_move) begin
      buffer_slot      <= slot;
      buffer_wide      <= wide;
      buffer_cols_log2 <= cols_log2;
    end
  end

  // ---------------------------------------------------------------------------
  // Sample storage, one clock gate per sample position
  // ---------------------------------------------------------------------------

  sample_t buffer_next [8];

  always_comb begin
    logic [4:0] source;
    source      = 5'd0;
    buffer_next = collect_next;
    if (release_held) begin
      buffer_next    = held;
      buffer_next[0] = saturate(26'(dc_s_plus) + 26'(dc_t_plus));
      if (quad) begin
        buffer_next[4] = saturate(26'(dc_s_plus) - 26'(dc_t_plus));
      end
    end
    else if (haar_move) begin
      for (int position = 0; position < 8; position++) begin
        source = haar_source({haar_half, haar_row}, 3'(position));
        buffer_next[position] = quarter[source[4:3]][source[2:0]];
      end
    end
    else if (dc_hold && second_row) begin
      if (quad) begin
        buffer_next[0] = saturate(26'(dc_s_minus) + 26'(dc_t_minus));
        buffer_next[4] = saturate(26'(dc_s_minus) - 26'(dc_t_minus));
      end
      else begin
        buffer_next[0] = saturate(26'(dc_s_plus) - 26'(dc_t_plus));
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_position
    logic    collect_hit;
    logic    collect_clk;
    sample_t value;

    assign collect_hit = deposit && !haar && (position0 == 3'(i) || position1 == 3'(i)
                                              || (pair_dc && (i == 0 || i == 4)));

    clock_gate u_collect_gate (
      .clk_in      (clk),
      .enable      (collect_hit | assembly_reset),
      .test_enable (scan_en),
      .clk_out     (collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      value <= collect_next[i];
    end

    assign collect[i] = value;
  end

  for (genvar i = 0; i < 32; i++) begin : g_quarter
    logic    quarter_hit;
    logic    quarter_clk;
    sample_t value;

    assign quarter_hit = deposit && haar && pair_row[1:0] == 2'(i / 8) && pair_col[2:1] == 2'((i % 8) / 2);

    clock_gate u_quarter_gate (
      .clk_in      (clk),
      .enable      (quarter_hit | assembly_reset),
      .test_enable (scan_en),
      .clk_out     (quarter_clk)
    );

    always_ff @(posedge quarter_clk) begin
      value <= (i % 2 == 0) ? head_pair.sample0 : head_pair.sample1;
    end

    assign quarter[i / 8][i % 8] = value;
  end

  logic held_clk;
  logic buffer_clk;

  clock_gate u_held_gate (
    .clk_in      (clk),
    .enable      (hold_row | assembly_reset),
    .test_enable (scan_en),
    .clk_out     (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held <= collect_next;
  end

  clock_gate u_buffer_gate (
    .clk_in      (clk),
    .enable      (release_held | move_row | haar_move | assembly_reset),
    .test_enable (scan_en),
    .clk_out     (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer <= buffer_next;
  end

  // ===========================================================================
  // Word writes, lowest priority at the banks
  // ===========================================================================

  logic [5:0] word_row;
  logic [3:0] word_index;

  assign word_row      = buffer_word ? buffer_row_b : buffer_row_a;
  assign word_index    = buffer_word ? buffer_index_b : buffer_index_a;
  assign write_request = buffer_valid;
  assign write_macro   = buffer_wide ? word_row[1:0] : {buffer_slot, word_row[0]};
  assign write_address = buffer_wide ? {word_row[5:2], word_index}
                                     : 8'(9'(word_row[5:1]) << (buffer_cols_log2 - 3'd2)) + {4'd0, word_index};

  always_comb begin
    for (int slot_index = 0; slot_index < 4; slot_index++) begin
      write_data[24*slot_index +: 24] = buffer[{buffer_word, 2'(slot_index)}];
    end
  end

  // ===========================================================================
  // Scheduler notifications
  // ===========================================================================

  assign pixel_open              = take_block;
  assign pixel_open_half         = !pixel_half_free[0];
  assign pixel_open_wide         = strategy_wide(head_block.strategy);
  assign channel_open            = open_channel;
  assign channel_open_slot       = open_slot;
  assign channel_open_wide       = wide;
  assign channel_open_channel    = head_pair.channel;
  assign channel_open_block      = block;
  assign channel_open_pixel_half = pixel_half;
  assign abort_request           = take_abort;
  assign abort_pixel_half        = pixel_half;

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (scan_en || !(store && stored == COUNT_BITS'(DEPTH)));
    end
  end

endmodule
