// -----------------------------------------------------------------------------
// block_scheduler.sv : phases, task groups and half allocation
// -----------------------------------------------------------------------------

module block_scheduler
  import yatton_idct_pkg::*;
  import engine_pkg::*;
(
  input  logic           clk,
  input  logic           scan_en,     // read by the assertions alone
  input  logic           core_reset,

  output logic [1:0]     half_free,
  output logic [1:0]     pixel_half_free,
  input  logic           pixel_open,
  input  logic           pixel_open_half,
  input  logic           pixel_open_wide,
  input  logic           channel_open,
  input  logic           channel_open_slot,
  input  logic           channel_open_wide,
  input  logic [1:0]     channel_open_channel,
  input  block_t         channel_open_block,
  input  logic           channel_open_pixel_half,
  input  logic [6:0]     rows_written [2],
  input  logic           abort_request,
  input  logic           abort_pixel_half,

  output logic           group_valid,
  output group_t         group,
  input  logic           group_ready,
  input  logic [1:0]     slot_hold,
  input  logic           row_group_done,
  input  logic           row_group_done_slot,
  input  logic           column_group_done,
  input  logic           column_group_done_slot,
  input  logic           unit_idle,

  output logic           converter_job_valid,
  output converter_job_t converter_job,
  input  logic           converter_job_ready,
  output logic [4:0]     b_strips_stored [2],
  input  logic           converter_block_done,
  output logic           abort_done,
  output logic           engine_idle
);

  // ===========================================================================
  // Unit reset
  // ===========================================================================

  logic reset;

  reset_copy u_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  // ===========================================================================
  // Channel slots, one per transpose half
  // ===========================================================================

  logic       busy      [2];
  logic       reserved  [2];
  logic       wide      [2];
  logic [1:0] channel   [2];
  block_t     block     [2];
  logic       pixel_half [2];
  logic [2:0] phase     [2];
  logic [4:0] issued    [2];
  logic [4:0] done      [2];
  logic       computing [2];
  logic       aborted   [2];
  logic [4:0] strips    [2];
  logic       older_slot;

  // ---------------------------------------------------------------------------
  // Phase decode
  // ---------------------------------------------------------------------------

  logic       haar         [2];
  logic       last_phase   [2];
  logic       final_b      [2];
  logic [4:0] groups       [2];
  logic       groups_left  [2];
  logic [6:0] rows_needed  [2];
  logic       ready        [2];
  group_t     candidate    [2];

  function automatic logic [4:0] phase_groups(input logic [4:0] strategy, input logic [2:0] phase_index);
    logic [1:0] step_log2;
    step_log2 = 2'(phase_index[2:1]) + 2'd1;
    if (strategy == DCT2X2) begin
      return step_log2 == 2'd3 ? 5'd2 : 5'd1;
    end
    if (phase_index[0]) begin
      return 5'(6'd1 << (strategy_cols_log2(strategy) - 3'd2));
    end
    return 5'(6'd1 << (strategy_rows_log2(strategy) - 3'd2));
  endfunction

  // Rows that group issued_count of a phase needs in the half. A Haar column
  // group at S = 2 or 4 rewrites all eight rows of its strip, so every
  // column group waits for the whole channel. DCT4X4 takes each stored row
  // from two delivered rows.
  function automatic logic [6:0] phase_rows(input logic [4:0] strategy, input logic column,
                                            input logic [4:0] issued_count);
    if (column) begin
      return 7'(8'd1 << strategy_rows_log2(strategy));
    end
    if (strategy == DCT4X4) begin
      return 7'd8;
    end
    if (strategy == DCT4X8) begin
      return 7'd7 + 7'(issued_count);
    end
    return 7'({issued_count, 2'b00}) + 7'd4;
  endfunction

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0] rows_log2;
      logic [2:0] cols_log2;
      logic       column;
      logic [1:0] step_log2;
      rows_log2  = strategy_rows_log2(block[s].strategy);
      cols_log2  = strategy_cols_log2(block[s].strategy);
      haar[s]    = block[s].strategy == DCT2X2;
      column     = phase[s][0];
      step_log2  = 2'(phase[s][2:1]) + 2'd1;
      last_phase[s] = haar[s] ? phase[s] == 3'd5 : phase[s] == 3'd1;
      final_b[s]    = channel[s] == CHANNEL_B && last_phase[s];
      groups[s]     = phase_groups(block[s].strategy, phase[s]);

      ready[s] = busy[s] && computing[s] && !aborted[s] && groups_left[s]
                 && rows_written[s] >= rows_needed[s] && !slot_hold[s];

      candidate[s].slot         = 1'(s);
      candidate[s].wide         = wide[s];
      candidate[s].channel      = channel[s];
      candidate[s].column       = column;
      candidate[s].final_pass   = last_phase[s];
      candidate[s].cols_log2    = cols_log2;
      candidate[s].rows_log2    = rows_log2;
      candidate[s].index        = issued[s][3:0];
      candidate[s].pixel_half   = pixel_half[s];
      if (haar[s]) begin
        candidate[s].length_log2  = 3'd3;
        candidate[s].segment_log2 = 3'd1;
        candidate[s].haar_log2    = step_log2;
      end
      else begin
        candidate[s].haar_log2 = 2'd0;
        if (column) begin
          candidate[s].length_log2  = rows_log2;
          candidate[s].segment_log2 = (block[s].strategy == DCT4X4 || block[s].strategy == DCT4X8)
                                      ? 3'd2 : rows_log2;
        end
        else begin
          candidate[s].length_log2  = cols_log2;
          candidate[s].segment_log2 = (block[s].strategy == DCT4X4 || block[s].strategy == DCT8X4)
                                      ? 3'd2 : cols_log2;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Group choice, older channel first
  // ---------------------------------------------------------------------------

  logic pick;
  logic take;

  assign pick        = !(ready[0] && (!ready[1] || older_slot == 1'b0));
  assign group_valid = ready[0] || ready[1];
  assign group       = candidate[pick];
  assign take        = group_valid && group_ready;

  // ===========================================================================
  // Converter jobs
  // ===========================================================================

  converter_job_t job       [2];
  logic           job_wide  [2];
  logic           job_head;
  logic [1:0]     job_count;
  logic [1:0]     job_handed;
  logic           job_push;
  logic           job_pop;
  logic           job_hand;
  logic           job_tail;

  // A half that the converter has read out can be opened again before the
  // job completes. The opening releases the job's halves at once, and the
  // job's completion then frees only the pixel half.
  logic [1:0] job_live;
  logic [1:0] job_released;
  logic [1:0] job_reuse;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      job_live[entry]  = job_count == 2'd2 || (job_count == 2'd1 && job_head == 1'(entry));
      job_reuse[entry] = channel_open && job_live[entry] && !job_released[entry]
                         && (job_wide[entry] || channel_open_wide || job[entry].b_half == channel_open_slot);
    end
  end

  assign job_push            = take && final_b[pick] && issued[pick] == 5'd0;
  assign job_pop             = converter_block_done;
  assign converter_job_valid = job_handed != job_count;
  assign converter_job       = job[job_head ^ job_handed[0]];
  assign job_hand            = converter_job_valid && converter_job_ready;
  assign job_tail            = job_head ^ job_count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      job_head   <= 1'b0;
      job_count  <= 2'd0;
      job_handed <= 2'd0;
    end
    else begin
      job_head   <= job_head ^ job_pop;
      job_count  <= job_count + 2'(job_push) - 2'(job_pop);
      job_handed <= job_handed + 2'(job_hand) - 2'(job_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (job_reuse[entry]) begin
        job_released[entry] <= 1'b1;
      end
    end
    if (job_push) begin
      job_released[job_tail]   <= 1'b0;
      job[job_tail].block      <= block[pick];
      job[job_tail].pixel_half <= pixel_half[pick];
      job[job_tail].b_half     <= pick;
      job_wide[job_tail]       <= wide[pick];
    end
  end

  // ===========================================================================
  // Pixel halves
  // ===========================================================================

  logic pixel_busy [2];
  logic pixel_wide [2];

  assign pixel_half_free = {!pixel_busy[1], !pixel_busy[0]};

  // ===========================================================================
  // Abort
  // ===========================================================================

  logic       abort_pending;
  logic       abort_half;
  logic       abort_clear;
  logic       abort_drained;
  logic [2:0] abort_wait;

  always_comb begin
    abort_drained = abort_pending;
    for (int s = 0; s < 2; s++) begin
      if (busy[s] && aborted[s] && issued[s] != done[s]) begin
        abort_drained = 1'b0;
      end
    end
  end

  // A group reports completion up to three cycles before its last store, so
  // the halves of an aborted varblock are freed seven cycles after the last
  // completion.
  assign abort_clear = abort_drained && abort_wait == 3'd7;

  always_ff @(posedge clk) begin
    if (reset || !abort_drained) begin
      abort_wait <= 3'd0;
    end
    else if (abort_wait != 3'd7) begin
      abort_wait <= abort_wait + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      abort_pending <= 1'b0;
      abort_done    <= 1'b0;
    end
    else begin
      abort_done <= abort_clear;
      if (abort_request) begin
        abort_pending <= 1'b1;
      end
      else if (abort_clear) begin
        abort_pending <= 1'b0;
      end
    end
    if (abort_request) begin
      abort_half <= abort_pixel_half;
    end
  end

  // ===========================================================================
  // Slot state
  // ===========================================================================

  logic done_count    [2][2];
  logic phase_advance [2];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      done_count[s][0] = row_group_done && row_group_done_slot == 1'(s);
      done_count[s][1] = column_group_done && column_group_done_slot == 1'(s);
      phase_advance[s] = busy[s] && computing[s] && !aborted[s] && issued[s] == groups[s]
                         && done[s] + 5'(done_count[s][0]) + 5'(done_count[s][1]) == groups[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      older_slot <= 1'b0;
      for (int s = 0; s < 2; s++) begin
        busy[s]       <= 1'b0;
        reserved[s]   <= 1'b0;
        computing[s]  <= 1'b0;
        aborted[s]    <= 1'b0;
        pixel_busy[s] <= 1'b0;
        phase[s]      <= 3'd0;
        strips[s]     <= 5'd0;
        issued[s]     <= 5'd0;
        done[s]       <= 5'd0;
      end
    end
    else begin
      for (int s = 0; s < 2; s++) begin
        logic [4:0] issued_next;
        logic [4:0] done_next;
        issued_next = issued[s] + 5'(take && pick == 1'(s));
        done_next   = done[s] + 5'(done_count[s][0]) + 5'(done_count[s][1]);
        if (final_b[s]) begin
          strips[s] <= strips[s] + 5'(done_count[s][0]) + 5'(done_count[s][1]);
        end

        // phase advance once every group of the phase has stored
        if (phase_advance[s]) begin
          issued_next = 5'd0;
          done_next   = 5'd0;
          if (last_phase[s]) begin
            computing[s] <= 1'b0;
            if (channel[s] != CHANNEL_B) begin
              busy[s] <= 1'b0;
              if (wide[s]) begin
                reserved[1] <= 1'b0;
              end
            end
          end
          else begin
            phase[s] <= phase[s] + 3'd1;
          end
        end
        issued[s] <= issued_next;
        done[s]   <= done_next;

        if (abort_request && busy[s] && pixel_half[s] == abort_pixel_half) begin
          aborted[s] <= 1'b1;
        end
        if (abort_clear && busy[s] && aborted[s]) begin
          busy[s]    <= 1'b0;
          aborted[s] <= 1'b0;
          if (wide[s]) begin
            reserved[1] <= 1'b0;
          end
        end

        if (pixel_open && (pixel_open_half == 1'(s) || pixel_open_wide)) begin
          pixel_busy[s] <= 1'b1;
          pixel_wide[s] <= pixel_open_wide;
        end
        if (abort_clear && (abort_half == 1'(s) || pixel_wide[abort_half])) begin
          pixel_busy[s] <= 1'b0;
        end
        if (job_pop && (job[job_head].pixel_half == 1'(s) || job_wide[job_head])) begin
          pixel_busy[s] <= 1'b0;
        end
        if (job_pop && !job_released[job_head] && job[job_head].b_half == 1'(s)) begin
          busy[s] <= 1'b0;
          if (job_wide[job_head]) begin
            reserved[1] <= 1'b0;
          end
        end
        for (int entry = 0; entry < 2; entry++) begin
          if (job_reuse[entry] && job[entry].b_half == 1'(s)) begin
            busy[s] <= 1'b0;
            if (job_wide[entry]) begin
              reserved[1] <= 1'b0;
            end
          end
        end
      end

      if (channel_open) begin
        busy[channel_open_slot]      <= 1'b1;
        computing[channel_open_slot] <= 1'b1;
        aborted[channel_open_slot]   <= 1'b0;
        issued[channel_open_slot]    <= 5'd0;
        done[channel_open_slot]      <= 5'd0;
        phase[channel_open_slot]     <= 3'd0;
        strips[channel_open_slot]    <= 5'd0;
        if (channel_open_wide) begin
          reserved[1] <= 1'b1;
        end
        older_slot <= busy[~channel_open_slot] ? ~channel_open_slot : channel_open_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (channel_open) begin
      wide[channel_open_slot]       <= channel_open_wide;
      channel[channel_open_slot]    <= channel_open_channel;
      block[channel_open_slot]      <= channel_open_block;
      pixel_half[channel_open_slot] <= channel_open_pixel_half;
    end
  end

  // ---------------------------------------------------------------------------
  // Ready terms
  // ---------------------------------------------------------------------------

  // Whether a phase has groups left, and the rows that its next group needs,
  // are held in flops and loaded whenever issued, phase or the strategy
  // changes, so that ready does not wait on the strategy decode. A take
  // only selects between values formed from flops.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (reset) begin
        groups_left[s] <= 1'b0;
      end
      else if ((channel_open && channel_open_slot == 1'(s)) || phase_advance[s]) begin
        groups_left[s] <= 1'b1;
      end
      else if (take && pick == 1'(s)) begin
        groups_left[s] <= issued[s] + 5'd1 != groups[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (channel_open && channel_open_slot == 1'(s)) begin
        rows_needed[s] <= phase_rows(channel_open_block.strategy, 1'b0, 5'd0);
      end
      else if (phase_advance[s]) begin
        rows_needed[s] <= phase_rows(block[s].strategy, !phase[s][0], 5'd0);
      end
      else if (take && pick == 1'(s)) begin
        rows_needed[s] <= phase_rows(block[s].strategy, phase[s][0], issued[s] + 5'd1);
      end
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  assign half_free = {!busy[1] && !reserved[1], !busy[0] && !reserved[0]};

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      b_strips_stored[s] = (busy[s] && channel[s] == CHANNEL_B) ? strips[s] : 5'd0;
    end
  end

  assign engine_idle = !busy[0] && !busy[1] && !reserved[1] && !pixel_busy[0] && !pixel_busy[1]
                       && job_count == 2'd0 && unit_idle;

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (scan_en || !(job_push && job_count == 2'd2));
      assert (scan_en || !(job_pop && job_handed == 2'd0));
      assert (scan_en || !(channel_open && !half_free[channel_open_slot] && job_reuse == 2'b00));
      assert (scan_en || !(channel_open && channel_open_wide && !half_free[1] && job_reuse == 2'b00));
    end
  end

endmodule
