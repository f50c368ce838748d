// -----------------------------------------------------------------------------
// coef_input.sv : coefficient beat decode and token issue
// -----------------------------------------------------------------------------

module coef_input
  import yatton_idct_pkg::*;
(
  input  logic        clk,
  input  logic        scan_en,     // read by the assertions alone
  input  logic        core_reset,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,

  output logic        token_valid,
  output token_kind_t token_kind,
  output block_t      token_block,
  output pair_t       token_pair,
  input  logic        credit_return,

  input  logic        commit_pending,
  output logic        commit_take,
  output logic        commit_copy,
  input  logic        weight_busy,

  input  logic        block_done,
  input  logic        block_done_copy,
  input  logic        abort_done,

  output logic        tile_idle,
  output logic        frame_copy,
  output logic        frame_bypass,
  output logic        error_abort,
  output logic        error_strategy,
  output logic        error_beat,
  output logic [14:0] error_tag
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

  localparam int COUNT_BITS = 4;

  // commit_pending falls a cycle or two after commit_take, so a frame header
  // waits this long after a take before it reads the flag.
  localparam logic [1:0] COMMIT_GUARD = 2'd3;

  // stream order of the channels
  localparam logic [1:0] STREAM_Y = 2'd0;
  localparam logic [1:0] STREAM_X = 2'd1;
  localparam logic [1:0] STREAM_B = 2'd2;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic [63:0] head_data;
  logic [63:0] spare_data;
  logic        head_full;
  logic        spare_full;
  logic        head_full_next;
  logic        spare_full_next;
  logic        accept;
  logic        pop;

  assign accept = coef_valid & coef_ready;

  always_comb begin
    head_full_next  = head_full;
    spare_full_next = spare_full;
    if (pop || !head_full) begin
      head_full_next  = spare_full | accept;
      spare_full_next = spare_full & accept;
    end
    else if (accept) begin
      spare_full_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_full  <= 1'b0;
      spare_full <= 1'b0;
    end
    else begin
      head_full  <= head_full_next;
      spare_full <= spare_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      spare_data <= coef_data;
    end
    if (pop || !head_full) begin
      head_data <= spare_full ? spare_data : coef_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat decode
  // ---------------------------------------------------------------------------

  logic [3:0] beat_type;
  logic [4:0] header_strategy;
  logic [2:0] header_rows_log2;
  logic [2:0] header_cols_log2;
  logic       header_in_scope;

  assign beat_type        = head_data[63:60];
  assign header_strategy  = head_data[59:55];
  assign header_rows_log2 = strategy_rows_log2(header_strategy);
  assign header_cols_log2 = strategy_cols_log2(header_strategy);
  assign header_in_scope  = strategy_in_scope(header_strategy);

  // ---------------------------------------------------------------------------
  // Varblock state
  // ---------------------------------------------------------------------------

  logic                  block_open;
  logic                  discarding;
  logic                  abort_wait;
  logic [1:0]            stream_channel;
  logic [5:0]            row;
  logic [5:0]            col;
  logic [5:0]            row_last;
  logic [5:0]            col_last;
  logic [5:0]            llf_rows;
  logic [5:0]            llf_cols;
  logic                  llf_pair;
  block_t                block_q;
  logic [4:0]            credits;
  logic [COUNT_BITS-1:0] in_flight [2];
  logic                  frame_copy_q;
  logic                  frame_bypass_q;
  logic [1:0]            commit_guard;
  logic                  head_commit;
  logic                  spare_commit;
  logic                  commit_mark;

  logic        credit_ok;
  logic        issue;
  token_kind_t issue_kind;
  logic        advance;
  logic        open_block;
  logic        start_abort;
  logic        start_discard;
  logic        end_discard;
  logic        take_commit;
  logic        set_bypass;
  logic        commit_stall;
  logic        flag_beat;
  logic        flag_strategy;
  logic        last_col;
  logic        last_row;
  logic        close_block;

  assign credit_ok = credits != 5'd0;

  always_comb begin
    pop           = 1'b0;
    issue         = 1'b0;
    issue_kind    = TOKEN_PAIR;
    advance       = 1'b0;
    open_block    = 1'b0;
    start_abort   = 1'b0;
    start_discard = 1'b0;
    end_discard   = 1'b0;
    take_commit   = 1'b0;
    set_bypass    = 1'b0;
    commit_stall  = 1'b0;
    flag_beat     = 1'b0;
    flag_strategy = 1'b0;

    if (head_full && !abort_wait) begin
      case (beat_type)
        BEAT_COEF: begin
          if (block_open) begin
            if (credit_ok) begin
              issue   = 1'b1;
              advance = 1'b1;
              pop     = 1'b1;
            end
          end
          else begin
            pop       = 1'b1;
            flag_beat = !discarding;
          end
        end

        BEAT_VARBLOCK, BEAT_FRAME: begin
          if (block_open) begin
            // early header: abort the open varblock, keep the header
            if (credit_ok) begin
              issue       = 1'b1;
              issue_kind  = TOKEN_ABORT;
              start_abort = 1'b1;
            end
          end
          else if (beat_type == BEAT_VARBLOCK) begin
            if (!header_in_scope) begin
              pop           = 1'b1;
              flag_strategy = 1'b1;
              start_discard = 1'b1;
            end
            else if (credit_ok) begin
              issue       = 1'b1;
              issue_kind  = TOKEN_BLOCK;
              open_block  = 1'b1;
              end_discard = 1'b1;
              pop         = 1'b1;
            end
          end
          else if (commit_guard != 2'd0) begin
            // wait, as commit_pending may still show the commit just taken
          end
          else if (commit_pending && head_commit) begin
            if (in_flight[!frame_copy_q] == '0) begin
              take_commit = 1'b1;
              set_bypass  = 1'b1;
              end_discard = 1'b1;
              pop         = 1'b1;
            end
            else begin
              commit_stall = 1'b1;
            end
          end
          else begin
            set_bypass  = 1'b1;
            end_discard = 1'b1;
            pop         = 1'b1;
          end
        end

        default: begin
          pop       = 1'b1;
          flag_beat = 1'b1;
        end
      endcase
    end
  end

  // position counters
  assign last_col    = col == col_last;
  assign last_row    = row == row_last;
  assign close_block = advance & last_col & last_row & (stream_channel == STREAM_B);

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open     <= 1'b0;
      discarding     <= 1'b0;
      abort_wait     <= 1'b0;
      stream_channel <= STREAM_Y;
      row            <= '0;
      col            <= '0;
    end
    else begin
      if (open_block) begin
        block_open     <= 1'b1;
        stream_channel <= STREAM_Y;
        row            <= '0;
        col            <= '0;
      end
      else if (start_abort || close_block) begin
        block_open <= 1'b0;
      end
      else if (advance) begin
        if (last_col) begin
          col <= '0;
          if (last_row) begin
            row            <= '0;
            stream_channel <= stream_channel + 2'd1;
          end
          else begin
            row <= row + 6'd1;
          end
        end
        else begin
          col <= col + 6'd2;
        end
      end

      if (start_discard) begin
        discarding <= 1'b1;
      end
      else if (end_discard) begin
        discarding <= 1'b0;
      end

      if (start_abort) begin
        abort_wait <= 1'b1;
      end
      else if (abort_done) begin
        abort_wait <= 1'b0;
      end
    end
  end

  // varblock descriptor and its sizes
  always_ff @(posedge clk) begin
    if (open_block) begin
      block_q.strategy <= header_strategy;
      block_q.qmul     <= head_data[54:39];
      block_q.factor_x <= head_data[38:27];
      block_q.factor_b <= head_data[26:15];
      block_q.tag      <= head_data[14:0];
      block_q.bypass   <= frame_bypass_q;
      block_q.copy     <= frame_copy_q;
      row_last         <= 6'((7'd1 << header_rows_log2) - 7'd1);
      col_last         <= 6'((7'd1 << header_cols_log2) - 7'd2);
      llf_rows         <= 6'(7'd1 << (header_rows_log2 - 3'd3));
      llf_cols         <= 6'(7'd1 << (header_cols_log2 - 3'd3));
      llf_pair         <= header_cols_log2 != 3'd3;
    end
  end

  // ---------------------------------------------------------------------------
  // Token issue
  // ---------------------------------------------------------------------------

  logic [1:0] pair_channel;
  logic       llf_row;
  logic       llf_col;

  always_comb begin
    case (stream_channel)
      STREAM_Y: pair_channel = CHANNEL_Y;
      STREAM_X: pair_channel = CHANNEL_X;
      default:  pair_channel = CHANNEL_B;
    endcase
  end

  assign llf_row = row < llf_rows;
  assign llf_col = col < llf_cols;

  always_ff @(posedge clk) begin
    if (reset) begin
      token_valid <= 1'b0;
    end
    else begin
      token_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      token_kind         <= issue_kind;
      token_pair.channel <= pair_channel;
      token_pair.row     <= row;
      token_pair.col     <= col;
      token_pair.llf     <= {llf_row & llf_col & llf_pair, llf_row & llf_col};
      token_pair.data    <= head_data[31:0];
    end
  end

  assign token_block = block_q;

  // credits
  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 5'(CREDITS);
    end
    else begin
      credits <= credits - 5'(issue) + 5'(credit_return);
    end
  end

  // ---------------------------------------------------------------------------
  // Varblocks in flight per configuration copy
  // ---------------------------------------------------------------------------

  logic                  aborted_copy;
  logic [COUNT_BITS-1:0] in_flight_next [2];
  logic                  abort_retire;

  assign aborted_copy = block_q.copy;
  assign abort_retire = abort_wait & abort_done;

  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      in_flight_next[copy] = in_flight[copy]
                           + COUNT_BITS'(open_block && frame_copy_q == 1'(copy))
                           - COUNT_BITS'(block_done && block_done_copy == 1'(copy))
                           - COUNT_BITS'(abort_retire && aborted_copy == 1'(copy));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      in_flight[0] <= '0;
      in_flight[1] <= '0;
    end
    else begin
      in_flight[0] <= in_flight_next[0];
      in_flight[1] <= in_flight_next[1];
    end
  end

  // ---------------------------------------------------------------------------
  // Frame state and commit
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_copy_q   <= 1'b0;
      frame_bypass_q <= 1'b0;
      commit_take    <= 1'b0;
      commit_guard   <= '0;
    end
    else begin
      commit_take <= take_commit;
      if (take_commit) begin
        frame_copy_q <= !frame_copy_q;
        commit_guard <= COMMIT_GUARD;
      end
      else if (commit_guard != 2'd0) begin
        commit_guard <= commit_guard - 2'd1;
      end
      if (set_bypass) begin
        frame_bypass_q <= head_data[0];
      end
    end
  end

  // Each beat carries CONTROL.COMMIT as it stood when the beat crossed the
  // port, for a commit that no frame header has taken yet: commit_pending
  // still shows a taken commit in the cycle of take_commit and in the next
  // (commit_take), and falls at the edge after it. A frame header takes a
  // commit only if its mark is set; a commit taken by an earlier header
  // clears the marks of the beats behind it.
  assign commit_mark = commit_pending && !take_commit && !commit_take;

  always_ff @(posedge clk) begin
    if (accept) begin
      spare_commit <= commit_mark;
    end
    else if (take_commit) begin
      spare_commit <= 1'b0;
    end
    if (pop || !head_full) begin
      head_commit <= spare_full ? spare_commit && !take_commit : commit_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (take_commit) begin
      commit_copy <= !frame_copy_q;
    end
  end

  assign frame_copy   = frame_copy_q;
  assign frame_bypass = frame_bypass_q;

  // ---------------------------------------------------------------------------
  // Ready, idle and errors
  // ---------------------------------------------------------------------------

  logic ready_next;
  logic idle_next;

  assign ready_next = !(head_full_next && spare_full_next)
                    && !weight_busy
                    && !(start_abort || (abort_wait && !abort_done))
                    && !commit_stall;

  assign idle_next = in_flight_next[0] == '0
                  && in_flight_next[1] == '0
                  && !head_full_next
                  && !spare_full_next
                  && !(open_block || (block_open && !start_abort && !close_block));

  always_ff @(posedge clk) begin
    if (reset) begin
      coef_ready     <= 1'b0;
      tile_idle      <= 1'b1;
      error_abort    <= 1'b0;
      error_strategy <= 1'b0;
      error_beat     <= 1'b0;
    end
    else begin
      // cleared by the reset input too, so that it is low at every edge
      // at which the unit's copy of the reset holds the logic behind it
      coef_ready     <= ready_next && !core_reset;
      tile_idle      <= idle_next;
      error_abort    <= start_abort;
      error_strategy <= flag_strategy;
      error_beat     <= flag_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (start_abort || flag_strategy) begin
      error_tag <= start_abort ? block_q.tag : head_data[14:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (scan_en || !(accept && head_full && spare_full && !pop));
      assert (scan_en || (credits <= 5'(CREDITS)));
      assert (scan_en || !(credits == 5'(CREDITS) && credit_return));
      assert (scan_en || !(in_flight[0] == '1 && open_block && !frame_copy_q));
      assert (scan_en || !(in_flight[1] == '1 && open_block && frame_copy_q));
      assert (scan_en || !(block_done && in_flight[block_done_copy] == '0));
    end
  end

endmodule
