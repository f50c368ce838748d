// -----------------------------------------------------------------------------
// butterfly_unit.sv : lane controller, lanes and output collectors
// -----------------------------------------------------------------------------

module butterfly_unit
  import yatton_idct_pkg::*;
  import engine_pkg::*;
(
  input  logic                          clk,
  input  logic                          core_reset,
  input  logic                          scan_en,

  input  logic                          group_valid,
  input  group_t                        group,
  output logic                          group_ready,
  output logic [1:0]                    slot_hold,
  output logic                          row_group_done,
  output logic                          row_group_done_slot,
  output logic                          column_group_done,
  output logic                          column_group_done_slot,

  output logic [3:0]                    lane_load_request,
  output logic [3:0][7:0]               lane_load_address,
  input  logic [3:0]                    lane_load_grant,
  input  logic [3:0][95:0]              lane_load_data,
  output logic [3:0]                    lane_store_valid,
  output logic [3:0][7:0]               lane_store_address,
  output logic [3:0][95:0]              lane_store_data,

  output logic                          pixel_write_valid,
  output logic [1:0]                    pixel_write_macro,
  output logic [7:0]                    pixel_write_address,
  output logic [127:0]                  pixel_write_data,

  output logic                          unit_idle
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

  localparam int CB = butterfly_constants_pkg::CONSTANT_BITS;

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  // results of one butterfly on their way to the collectors
  typedef struct packed {
    logic       valid;
    logic       write_back;
    logic       last_level;
    logic       group_last;
    logic       phase_end;
    logic [5:0] g_index;
    logic [5:0] h_index;
    logic [3:0] lane_pass;
    logic       write_g_bank;
    logic [4:0] write_address0;
    logic [4:0] write_address1;
    logic       out0_word;
    logic [1:0] out0_slot;
    logic       out1_word;
    logic [1:0] out1_slot;
    logic       batch_end;
    logic [3:0] word_a;
    logic [3:0] word_b;
    logic [5:0] row_a;
    logic [5:0] row_b;
    logic [4:0] pixel_offset;
    group_t     group;
  } butterfly_tag_t;

  // ===========================================================================
  // Load stage
  // ===========================================================================

  logic   load_group_valid;
  group_t load_group;
  logic   boundary;
  logic   take_group;

  assign group_ready = ~load_group_valid | boundary;
  assign take_group  = group_valid & group_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_group_valid <= 1'b0;
    end
    else if (take_group) begin
      load_group_valid <= 1'b1;
    end
    else if (boundary) begin
      load_group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_group) begin
      load_group <= group;
    end
  end

  // ---------------------------------------------------------------------------
  // Load requests, one sequence per bank
  // ---------------------------------------------------------------------------

  logic [5:0] request_count [4];
  logic [5:0] request_total [4];
  logic [5:0] return_count  [4];
  localparam int LATENCY = SRAM_READ_LATENCY;

  logic [LATENCY-1:0] return_valid [4];
  logic [5:0]         return_index [4][LATENCY];
  logic       load_complete;

  // Helpers take the whole group and read only some of its fields.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [5:0] bank_requests(input group_t g, input int bank);
    if (!g.wide && (bank / 2) != int'(g.slot)) begin
      return 6'd0;
    end
    return g.wide ? 6'(7'd1 << (g.length_log2 - 3'd2)) : 6'(7'd1 << (g.length_log2 - 3'd1));
  endfunction

  // The word within a row or the strip index fills the low bits that the
  // shift leaves free, so the address needs no adder.
  function automatic logic [7:0] request_address(input group_t g, input logic [5:0] count);
    logic [5:0] quarter_mask;
    logic [5:0] half_mask;
    logic [5:0] word;
    logic [5:0] pair;
    quarter_mask = 6'((7'd1 << (g.length_log2 - 3'd2)) - 7'd1);
    half_mask    = 6'((7'd1 << (g.length_log2 - 3'd1)) - 7'd1);
    if (!g.column && !g.wide) begin
      word = ~(count >> 1) & quarter_mask;
      return 8'({4'd0, g.index, count[0]} << (g.cols_log2 - 3'd2)) | 8'(word);
    end
    if (!g.column) begin
      return {g.index, 4'(6'd15 - count)};
    end
    if (!g.wide) begin
      pair = ~count & half_mask;
      return 8'(9'(pair) << (g.cols_log2 - 3'd2)) | 8'(g.index);
    end
    return {4'(6'd15 - count), g.index};
  endfunction

  // bank that feeds a lane's sample position
  function automatic logic [1:0] load_bank(input group_t g, input int lane, input int position);
    if (!g.column) begin
      return g.wide ? 2'(lane) : {g.slot, 1'(lane % 2)};
    end
    return g.wide ? 2'(position) : {g.slot, 1'(position % 2)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The request totals are held in flops. A bank's first address is formed
  // from the load group's flops and every later one is held in a flop,
  // loaded as the request before it is granted, so that the scheduler's
  // descriptor does not reach the transpose store's port registers.
  logic [7:0] next_address [4];

  always_comb begin
    load_complete = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      lane_load_request[bank] = load_group_valid && (request_count[bank] != request_total[bank]);
      lane_load_address[bank] = request_count[bank] == 6'd0 ? request_address(load_group, 6'd0)
                                                            : next_address[bank];
      if (return_count[bank] != request_total[bank]) begin
        load_complete = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (take_group) begin
        request_total[bank] <= bank_requests(group, bank);
      end
      if (lane_load_request[bank] && lane_load_grant[bank]) begin
        next_address[bank] <= request_address(load_group, request_count[bank] + 6'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset || take_group) begin
        request_count[bank] <= 6'd0;
        return_count[bank]  <= 6'd0;
        return_valid[bank]  <= '0;
      end
      else begin
        if (lane_load_request[bank] && lane_load_grant[bank]) begin
          request_count[bank] <= request_count[bank] + 6'd1;
        end
        if (return_valid[bank][LATENCY-1]) begin
          return_count[bank] <= return_count[bank] + 6'd1;
        end
        return_valid[bank] <= {return_valid[bank][LATENCY-2:0], lane_load_request[bank] & lane_load_grant[bank]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      return_index[bank][0] <= request_count[bank];
      for (int stage = 1; stage < LATENCY; stage++) begin
        return_index[bank][stage] <= return_index[bank][stage-1];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Load routing into the lanes
  // ---------------------------------------------------------------------------

  // Each lane's entry selects are decoded a cycle before the read data is
  // usable, from the second-last stage of the return pipeline, and held in
  // flops. No read is in flight when a group is taken.
  logic [3:0]                    lane_load_valid  [LANES];
  logic [3:0][3:0]               lane_load_word   [LANES];
  logic [3:0][SAMPLE_BITS-1:0]   lane_load_sample [LANES];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 4; position++) begin
        logic [5:0] count;
        logic       arriving;
        logic [4:0] pair;
        logic [5:0] quarter;
        logic [5:0] half;
        quarter  = 6'(7'd1 << (load_group.length_log2 - 3'd2));
        half     = 6'(7'd1 << (load_group.length_log2 - 3'd1));
        count    = return_index[load_bank(load_group, lane, position)][LATENCY-2];
        arriving = return_valid[load_bank(load_group, lane, position)][LATENCY-2];
        pair     = 5'(half - 6'd1 - count);
        if (reset) begin
          lane_load_valid[lane][position] <= 1'b0;
        end
        else if (load_group.wide) begin
          lane_load_valid[lane][position] <= arriving;
        end
        else if (!load_group.column) begin
          lane_load_valid[lane][position] <= arriving && (count[0] == 1'(lane / 2));
        end
        else begin
          lane_load_valid[lane][position] <= arriving && (pair[0] == 1'(position / 2));
        end
        if (load_group.wide) begin
          lane_load_word[lane][position] <= 4'(6'd15 - count);
        end
        else if (!load_group.column) begin
          lane_load_word[lane][position] <= 4'(quarter - 6'd1 - (count >> 1));
        end
        else begin
          lane_load_word[lane][position] <= pair[4:1];
        end
      end
    end
  end

  // A sample comes from one of four words: the row word at its position in
  // the low or the high bank of the lane's parity, or the column word at
  // its lane in the low or the high bank of the position's parity. The
  // choice is held one-hot in flops for each half of the lanes (rows) and
  // of the positions (columns), formed from the scheduler's group as it is
  // taken, so that the load group's flops do not reach the lanes' load
  // multiplexers. The load group is taken with the same enable.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [3:0] load_route(input group_t g, input int half);
    logic high;
    high = g.wide ? 1'(half) : g.slot;
    return {g.column && high, g.column && !high, !g.column && high, !g.column && !high};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [3:0] sample_route [2];

  always_ff @(posedge clk) begin
    for (int half = 0; half < 2; half++) begin
      if (take_group) begin
        sample_route[half] <= load_route(group, half);
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 4; position++) begin
        lane_load_sample[lane][position] = ({SAMPLE_BITS{sample_route[lane / 2][0]}} & lane_load_data[lane % 2][24*position +: 24])
                                           | ({SAMPLE_BITS{sample_route[lane / 2][1]}} & lane_load_data[2 + lane % 2][24*position +: 24])
                                           | ({SAMPLE_BITS{sample_route[position / 2][2]}} & lane_load_data[position % 2][24*lane +: 24])
                                           | ({SAMPLE_BITS{sample_route[position / 2][3]}} & lane_load_data[2 + position % 2][24*lane +: 24]);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Entries loaded
  // ---------------------------------------------------------------------------

  // Every lane holds its entries from the top down to N - loaded_top. The
  // arrival counters lead the return counters by a cycle, so loaded_top is
  // formed from flops and is exact in the cycle it is used.
  logic [5:0] arrived [4];
  logic [6:0] loaded_top;
  logic [5:0] index_mask;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (reset || take_group) begin
        arrived[bank] <= 6'd0;
      end
      else begin
        arrived[bank] <= arrived[bank] + 6'(return_valid[bank][LATENCY-2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    logic [5:0] least;
    least = 6'd63;
    for (int bank = 0; bank < 4; bank++) begin
      if (request_total[bank] != 6'd0 && arrived[bank] < least) begin
        least = arrived[bank];
      end
    end
    if (take_group) begin
      loaded_top <= 7'd0;
    end
    else if (!load_group.column && !load_group.wide) begin
      loaded_top <= {least[5:1], 2'b00};
    end
    else if (!load_group.wide) begin
      loaded_top <= {least, 1'b0};
    end
    else begin
      loaded_top <= 7'({least, 2'b00});
    end
  end

  // The index mask is formed from the scheduler's group as it is taken,
  // with the load group's enable, so that the pre-add issue check, which
  // enables the lanes' select gates, starts from flops.
  always_ff @(posedge clk) begin
    if (take_group) begin
      index_mask <= 6'((7'd1 << group.length_log2) - 7'd1);
    end
  end

  // ---------------------------------------------------------------------------
  // Pre-add sequence
  // ---------------------------------------------------------------------------

  logic       preadd_active;
  logic [1:0] preadd_fill;
  logic       preadd_advance;
  logic [5:0] preadd_target;
  logic [5:0] preadd_source;
  logic       preadd_issue;
  logic       preadd_write;
  logic [5:0] preadd_write_target;

  function automatic logic [11:0] preadd_indices(input logic [2:0] level, input logic [5:0] base,
                                                 input logic [4:0] j, input logic [2:0] segment_log2);
    logic [5:0] odd;
    logic [5:0] target;
    logic [5:0] source;
    odd    = base + 6'(7'd1 << (level - 3'd1));
    target = physical_index(odd + reverse_bits({1'b0, j}, level - 3'd1), segment_log2);
    source = physical_index(odd + reverse_bits({1'b0, j - 5'd1}, level - 3'd1), segment_log2);
    return {target, source};
  endfunction

  // successor of a pre-add position, and whether there is one
  function automatic logic [14:0] preadd_successor(input logic [2:0] level, input logic [5:0] base,
                                                   input logic [4:0] j, input logic [2:0] length_log2);
    logic [6:0] span;
    logic       active;
    span   = 7'(8'd1 << level);
    active = 1'b1;
    if (j != 5'd1) begin
      j = j - 5'd1;
    end
    else if (7'(base) + span < 7'(7'd1 << length_log2)) begin
      base = 6'(7'(base) + span);
      j    = 5'((6'd1 << (level - 3'd1)) - 6'd1);
    end
    else if (level > 3'd2) begin
      level = level - 3'd1;
      base  = 6'd0;
      j     = 5'((6'd1 << (level - 3'd1)) - 6'd1);
    end
    else begin
      active = 1'b0;
    end
    return {active, level, base, j};
  endfunction

  // The indices run through two stages: a position two pre-adds ahead, and
  // the indices of the next pre-add. An advance forms either a successor or
  // the indices of one position, not both in series. Two advances after a
  // take fill the stages, well before the first loads arrive.
  logic        preadd_first_active;
  logic        preadd_next_valid;
  logic [5:0]  preadd_next_target;
  logic [5:0]  preadd_next_source;
  logic        position_valid;
  logic [2:0]  position_level;
  logic [5:0]  position_base;
  logic [4:0]  position_j;
  logic [14:0] position_successor;

  assign preadd_first_active = (group.haar_log2 == 2'd0) && (group.segment_log2 >= 3'd2);
  assign preadd_issue        = preadd_active && {1'b0, ~preadd_target & index_mask} < loaded_top
                               && {1'b0, ~preadd_source & index_mask} < loaded_top;
  assign preadd_advance      = preadd_issue || preadd_fill != 2'd0;
  assign position_successor  = preadd_successor(position_level, position_base, position_j,
                                                load_group.length_log2);

  always_ff @(posedge clk) begin
    if (reset) begin
      preadd_active     <= 1'b0;
      preadd_fill       <= 2'd0;
      preadd_next_valid <= 1'b0;
      position_valid    <= 1'b0;
      preadd_write      <= 1'b0;
    end
    else begin
      if (take_group) begin
        preadd_active     <= 1'b0;
        preadd_fill       <= preadd_first_active ? 2'd2 : 2'd0;
        preadd_next_valid <= 1'b0;
        position_valid    <= preadd_first_active;
      end
      else if (preadd_advance) begin
        preadd_active     <= preadd_next_valid;
        preadd_fill       <= preadd_fill - 2'(preadd_fill != 2'd0);
        preadd_next_valid <= position_valid;
        position_valid    <= position_valid && position_successor[14];
      end
      preadd_write <= preadd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (take_group) begin
      position_level <= group.segment_log2;
      position_base  <= 6'd0;
      position_j     <= 5'((6'd1 << (group.segment_log2 - 3'd1)) - 6'd1);
    end
    else if (preadd_advance) begin
      position_level <= position_successor[13:11];
      position_base  <= position_successor[10:5];
      position_j     <= position_successor[4:0];
    end
    if (preadd_advance) begin
      preadd_target                            <= preadd_next_target;
      preadd_source                            <= preadd_next_source;
      {preadd_next_target, preadd_next_source} <= preadd_indices(position_level, position_base, position_j,
                                                                 load_group.segment_log2);
    end
    preadd_write_target <= preadd_target;
  end

  // ===========================================================================
  // Compute stage
  // ===========================================================================

  logic   compute_group_valid;
  group_t compute_group;
  logic   issue;
  logic   last_issue;
  logic   load_ready;

  assign load_ready = load_group_valid && load_complete && preadd_fill == 2'd0 && !preadd_active && !preadd_write;
  assign boundary   = load_ready && (!compute_group_valid || last_issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      compute_group_valid <= 1'b0;
    end
    else if (boundary) begin
      compute_group_valid <= 1'b1;
    end
    else if (last_issue) begin
      compute_group_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      compute_group <= load_group;
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly sequence
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [5:0] g_index;
    logic [5:0] h_index;
    logic [5:0] pass_g_index;
    logic [5:0] pass_h_index;
    logic [3:0] lane_pass;
    logic [3:0] read_g_bank;
    logic [3:0][31:0] read_select0;
    logic [3:0][31:0] read_select1;
    logic [5:0] constant_index;
    logic       write_back;
    logic       last_level;
    logic       out0_word;
    logic [1:0] out0_slot;
    logic       out1_word;
    logic [1:0] out1_slot;
    logic       batch_end;
    logic [3:0] word_a;
    logic [3:0] word_b;
    logic [5:0] row_a;
    logic [5:0] row_b;
    logic [4:0] pixel_offset;
  } step_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic step_t butterfly_step(input group_t g, input logic [2:0] level,
                                           input logic [5:0] base, input logic [4:0] j);
    step_t      step;
    logic [5:0] half;
    logic [5:0] code;
    logic [5:0] segment;
    logic [2:0] haar_half;
    half    = 6'(7'd1 << (level - 3'd1));
    code    = gray_code({1'b0, j});
    segment = 6'(7'd1 << g.segment_log2);
    step    = '0;
    if (g.haar_log2 != 2'd0) begin
      haar_half           = 3'd1 << (g.haar_log2 - 2'd1);
      step.g_index        = {4'd0, j[1:0]};
      step.h_index        = {4'd0, j[1:0]} + {3'd0, haar_half};
      step.pass_g_index   = {3'd0, j[1:0], 1'b0};
      step.pass_h_index   = {3'd0, j[1:0], 1'b1};
      step.constant_index = 6'(butterfly_constants_pkg::HAAR_INDEX);
      for (int lane = 0; lane < LANES; lane++) begin
        step.lane_pass[lane] = !(({1'b0, j[1:0]} < haar_half)
                                 && ({g.index, 2'(lane)} < (6'd1 << g.haar_log2)));
      end
      step.last_level   = 1'b1;
      step.out0_word    = j[1];
      step.out0_slot    = {j[0], 1'b0};
      step.out1_word    = j[1];
      step.out1_slot    = {j[0], 1'b1};
      step.batch_end    = j[1:0] == 2'd3;
      step.word_a       = 4'd0;
      step.word_b       = 4'd1;
      step.row_a        = {3'd0, j[1:0], 1'b0};
      step.row_b        = {3'd0, j[1:0], 1'b1};
      step.pixel_offset = {3'd0, j[1:0]};
    end
    else begin
      step.g_index        = physical_index(base + code, g.segment_log2);
      step.h_index        = physical_index(base + half + code, g.segment_log2);
      step.pass_g_index   = step.g_index;
      step.pass_h_index   = step.h_index;
      step.constant_index = half - 6'd1 + {1'b0, j};
      step.write_back     = level != g.segment_log2;
      step.last_level     = level == g.segment_log2;
      if (g.segment_log2 == 3'd2) begin
        step.out0_word = base[2];
        step.out0_slot = j[1:0];
        step.out1_word = base[2];
        step.out1_slot = 2'd3 - j[1:0];
        step.batch_end = base[2] && j[0];
        step.word_a    = 4'd0;
        step.word_b    = 4'd1;
      end
      else begin
        step.out0_word = 1'b0;
        step.out0_slot = j[1:0];
        step.out1_word = 1'b1;
        step.out1_slot = 2'd3 - j[1:0];
        step.batch_end = j[1:0] == 2'd3;
        step.word_a    = {1'b0, j[4:2]};
        step.word_b    = 4'((7'd1 << (g.length_log2 - 3'd2)) - 7'd1 - 7'(j[4:2]));
      end
      step.row_a        = base + {1'b0, j};
      step.row_b        = base + segment - 6'd1 - {1'b0, j};
      step.pixel_offset = 5'(base >> 1) + j;
    end
    return step;
  endfunction

  // Each lane's bank addresses are decoded to one-hot word selects as a step
  // moves into the step register, so that the 32-word read of each bank is
  // an AND-OR from flops and no address flop fans out to a multiplexer tree.
  function automatic step_t read_decode(input step_t step);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] g_read_index;
      logic [5:0] h_read_index;
      logic [4:0] address0;
      logic [4:0] address1;
      g_read_index            = step.lane_pass[lane] ? step.pass_g_index : step.g_index;
      h_read_index            = step.lane_pass[lane] ? step.pass_h_index : step.h_index;
      step.read_g_bank[lane]  = index_parity(g_read_index);
      address0                = step.read_g_bank[lane] ? h_read_index[5:1] : g_read_index[5:1];
      address1                = step.read_g_bank[lane] ? g_read_index[5:1] : h_read_index[5:1];
      step.read_select0[lane] = 32'd1 << address0;
      step.read_select1[lane] = 32'd1 << address1;
    end
    return step;
  endfunction

  logic           step_valid;
  logic           step_last;
  logic           step_ready;
  step_t          step;
  butterfly_tag_t tag [1:4];
  logic           ahead_valid;
  step_t          ahead;
  logic           after_valid;
  logic [2:0]     after_level;
  logic [5:0]     after_base;
  logic [4:0]     after_j;
  logic [14:0]    second;
  logic [14:0]    third;
  logic [14:0]    following;
  logic           ahead_blocked;
  logic           step_blocked;

  // successor of a sequence position; last when it has none
  function automatic logic [14:0] step_successor(input group_t g, input logic [2:0] level,
                                                 input logic [5:0] base, input logic [4:0] j);
    logic [6:0] span;
    logic       last;
    span = 7'(8'd1 << level);
    last = 1'b0;
    if (g.haar_log2 != 2'd0) begin
      last = j == 5'd3;
      j    = j + 5'd1;
    end
    else if (6'(j) + 6'd1 < 6'(span >> 1)) begin
      j = j + 5'd1;
    end
    else if (7'(base) + span < 7'(7'd1 << g.length_log2)) begin
      base = 6'(7'(base) + span);
      j    = 5'd0;
    end
    else if (level < g.segment_log2) begin
      level = level + 3'd1;
      base  = 6'd0;
      j     = 5'd0;
    end
    else begin
      last = 1'b1;
    end
    return {last, level, base, j};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The sequence runs two positions ahead of the issuing step: the step
  // after it is decoded in a flop, and the one after that is held as a
  // position. Both the step and the operand check that gates its issue come
  // from flops, and an issue forms either a successor or a decode, not both
  // in series. A butterfly's operands are busy while a butterfly that writes
  // them back is in tags 1 to 3; its write lands at the end of tag 3.
  function automatic logic operands_hit(input logic [5:0] g_index, input logic [5:0] h_index,
                                        input logic live, input logic [5:0] index_a, input logic [5:0] index_b);
    return live && (g_index == index_a || g_index == index_b || h_index == index_a || h_index == index_b);
  endfunction

  assign issue      = step_valid && step_ready;
  assign step_last  = !ahead_valid;
  assign last_issue = issue && step_last;
  assign second     = step_successor(load_group, 3'd1, 6'd0, 5'd0);
  assign third      = step_successor(load_group, second[13:11], second[10:5], second[4:0]);
  assign following  = step_successor(compute_group, after_level, after_base, after_j);

  always_comb begin
    logic live [1:3];
    for (int stage = 1; stage <= 3; stage++) begin
      live[stage] = tag[stage].valid && tag[stage].write_back;
    end
    step_blocked  = operands_hit(step.g_index, step.h_index, live[1], tag[1].g_index, tag[1].h_index)
                    || operands_hit(step.g_index, step.h_index, live[2], tag[2].g_index, tag[2].h_index);
    ahead_blocked = operands_hit(ahead.g_index, ahead.h_index, step.write_back, step.g_index, step.h_index)
                    || operands_hit(ahead.g_index, ahead.h_index, live[1], tag[1].g_index, tag[1].h_index)
                    || operands_hit(ahead.g_index, ahead.h_index, live[2], tag[2].g_index, tag[2].h_index);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid  <= 1'b0;
      ahead_valid <= 1'b0;
      after_valid <= 1'b0;
      step_ready  <= 1'b0;
    end
    else if (boundary) begin
      step_valid  <= 1'b1;
      ahead_valid <= !second[14];
      after_valid <= !second[14] && !third[14];
      step_ready  <= 1'b1;
    end
    else if (issue) begin
      step_valid  <= ahead_valid;
      ahead_valid <= after_valid;
      after_valid <= after_valid && !following[14];
      step_ready  <= !ahead_blocked;
    end
    else begin
      step_ready  <= !step_blocked;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      step        <= read_decode(butterfly_step(load_group, 3'd1, 6'd0, 5'd0));
      ahead       <= butterfly_step(load_group, second[13:11], second[10:5], second[4:0]);
      after_level <= third[13:11];
      after_base  <= third[10:5];
      after_j     <= third[4:0];
    end
    else if (issue) begin
      step        <= read_decode(ahead);
      ahead       <= butterfly_step(compute_group, after_level, after_base, after_j);
      after_level <= following[13:11];
      after_base  <= following[10:5];
      after_j     <= following[4:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly pipeline tags: 1 multiply, 2 multiply, 3 add, 4 result
  // ---------------------------------------------------------------------------

  logic [CB-1:0]  constant;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 1; stage <= 4; stage++) begin
        tag[stage].valid <= 1'b0;
      end
    end
    else begin
      tag[1].valid <= issue;
      for (int stage = 2; stage <= 4; stage++) begin
        tag[stage].valid <= tag[stage-1].valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    tag[1].write_back   <= step.write_back;
    tag[1].last_level   <= step.last_level;
    tag[1].group_last   <= step_last;
    tag[1].phase_end    <= step_last && phase_last_group(compute_group);
    tag[1].g_index      <= step.g_index;
    tag[1].h_index      <= step.h_index;
    tag[1].lane_pass    <= step.lane_pass;
    tag[1].write_g_bank   <= index_parity(step.g_index);
    tag[1].write_address0 <= index_parity(step.g_index) ? step.h_index[5:1] : step.g_index[5:1];
    tag[1].write_address1 <= index_parity(step.g_index) ? step.g_index[5:1] : step.h_index[5:1];
    tag[1].out0_word    <= step.out0_word;
    tag[1].out0_slot    <= step.out0_slot;
    tag[1].out1_word    <= step.out1_word;
    tag[1].out1_slot    <= step.out1_slot;
    tag[1].batch_end    <= step.batch_end;
    tag[1].word_a       <= step.word_a;
    tag[1].word_b       <= step.word_b;
    tag[1].row_a        <= step.row_a;
    tag[1].row_b        <= step.row_b;
    tag[1].pixel_offset <= step.pixel_offset;
    tag[1].group        <= compute_group;
    for (int stage = 2; stage <= 4; stage++) begin
      tag[stage][$bits(butterfly_tag_t)-2:0] <= tag[stage-1][$bits(butterfly_tag_t)-2:0];
    end
    constant <= butterfly_constants_pkg::BUTTERFLY_CONSTANT[step.constant_index];
  end

  // ===========================================================================
  // Lanes
  // ===========================================================================

  logic    lanes_active;
  sample_t result0 [LANES];
  sample_t result1 [LANES];

  assign lanes_active = load_group_valid || compute_group_valid
                        || tag[1].valid || tag[2].valid || tag[3].valid;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    butterfly_lane u_lane (
      .clk                 (clk),
      .core_reset          (core_reset),
      .scan_en             (scan_en),
      .active              (lanes_active),
      .load_valid          (lane_load_valid[i]),
      .load_word           (lane_load_word[i]),
      .load_sample         (lane_load_sample[i]),
      .preadd_advance      (preadd_advance),
      .preadd_next_target  (preadd_next_target),
      .preadd_next_source  (preadd_next_source),
      .preadd_write        (preadd_write),
      .preadd_write_target (preadd_write_target),
      .copy                (boundary),
      .read_g_bank         (step.read_g_bank[i]),
      .read_address0       (step.read_select0[i]),
      .read_address1       (step.read_select1[i]),
      .constant            (constant),
      .write_back          (tag[3].valid && tag[3].write_back),
      .write_g_bank        (tag[3].write_g_bank),
      .write_address0      (tag[3].write_address0),
      .write_address1      (tag[3].write_address1),
      .pass                (tag[3].lane_pass[i]),
      .result0             (result0[i]),
      .result1             (result1[i])
    );
  end

  // ===========================================================================
  // Row collector: two words per lane every four butterflies
  // ===========================================================================

  logic                     row_output;
  sample_t                  assembly      [LANES][8];
  sample_t                  assembly_next [LANES][8];
  sample_t                  drain         [LANES][8];
  logic                     drain_active;
  logic [1:0]               drain_step;
  logic [3:0]               drain_word_a;
  logic [3:0]               drain_word_b;
  logic                     drain_last;
  logic                     drain_phase_end;
  group_t                   drain_group;

  assign row_output = tag[4].valid && tag[4].last_level && !tag[4].group.column;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      assembly_next[lane] = assembly[lane];
      assembly_next[lane][{tag[4].out0_word, tag[4].out0_slot}] = result0[lane];
      assembly_next[lane][{tag[4].out1_word, tag[4].out1_slot}] = result1[lane];
    end
  end

  // one clock gate per sample position, shared by the lanes
  for (genvar i = 0; i < 8; i++) begin : g_assembly
    logic    first_hit;
    logic    second_hit;
    logic    assembly_clk;
    sample_t value [LANES];

    assign first_hit  = {tag[4].out0_word, tag[4].out0_slot} == 3'(i);
    assign second_hit = {tag[4].out1_word, tag[4].out1_slot} == 3'(i);

    clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      ((row_output && (first_hit || second_hit)) | reset),
      .test_enable (scan_en),
      .clk_out     (assembly_clk)
    );

    always_ff @(posedge assembly_clk) begin
      for (int lane = 0; lane < LANES; lane++) begin
        value[lane] <= first_hit ? result0[lane] : result1[lane];
      end
    end

    for (genvar j = 0; j < LANES; j++) begin : g_lane
      assign assembly[j][i] = value[j];
    end
  end

  logic drain_load;
  logic drain_clk;

  assign drain_load = row_output && tag[4].batch_end;

  clock_gate u_drain_gate (
    .clk_in      (clk),
    .enable      (drain_load | reset),
    .test_enable (scan_en),
    .clk_out     (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain           <= assembly_next;
    drain_word_a    <= tag[4].word_a;
    drain_word_b    <= tag[4].word_b;
    drain_last      <= tag[4].group_last;
    drain_phase_end <= tag[4].phase_end;
    drain_group     <= tag[4].group;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_active <= 1'b0;
      drain_step   <= 2'd0;
    end
    else if (drain_load) begin
      drain_active <= 1'b1;
      drain_step   <= 2'd0;
    end
    else if (drain_active) begin
      drain_active <= drain_step != 2'd3;
      drain_step   <= drain_step + 2'd1;
    end
  end

  // ===========================================================================
  // Transpose store writes
  // ===========================================================================

  logic [3:0]       store_next_valid;
  logic [3:0][7:0]  store_next_address;
  logic [3:0][95:0] store_next_data;
  logic             store_collision;
  logic             column_output;
  logic             pixel_output;
  logic             word_output;

  assign column_output = tag[4].valid && tag[4].last_level && tag[4].group.column;
  assign pixel_output  = column_output && tag[4].group.final_pass && tag[4].group.channel != CHANNEL_B;
  assign word_output   = column_output && !pixel_output;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] row_bank(input group_t g, input logic [5:0] row);
    return g.wide ? row[1:0] : {g.slot, row[0]};
  endfunction

  function automatic logic [7:0] row_address(input group_t g, input logic [5:0] row, input logic [3:0] word);
    if (g.wide) begin
      return {row[5:2], word};
    end
    return 8'(9'(row[5:1]) << (g.cols_log2 - 3'd2)) + {4'd0, word};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    logic [1:0] lane;
    logic [5:0] row;
    logic [1:0] bank;
    lane               = 2'd0;
    row                = 6'd0;
    bank               = 2'd0;
    store_next_valid   = '0;
    store_next_address = '0;
    store_next_data    = '0;
    store_collision    = 1'b0;
    if (drain_active) begin
      for (int member = 0; member < 2; member++) begin
        lane = {drain_step[1], 1'(member)};
        row  = {drain_group.index, lane};
        bank = row_bank(drain_group, row);
        store_next_valid[bank]   = 1'b1;
        store_next_address[bank] = row_address(drain_group, row, drain_step[0] ? drain_word_b : drain_word_a);
        for (int slot = 0; slot < 4; slot++) begin
          store_next_data[bank][24*slot +: 24] = drain[lane][{drain_step[0], 2'(slot)}];
        end
      end
    end
    if (word_output) begin
      for (int member = 0; member < 2; member++) begin
        row  = member == 0 ? tag[4].row_a : tag[4].row_b;
        bank = row_bank(tag[4].group, row);
        store_collision          = store_collision | store_next_valid[bank];
        store_next_valid[bank]   = 1'b1;
        store_next_address[bank] = row_address(tag[4].group, row, tag[4].group.index);
        for (int member_lane = 0; member_lane < LANES; member_lane++) begin
          store_next_data[bank][24*member_lane +: 24] = member == 0 ? result0[member_lane] : result1[member_lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lane_store_valid <= '0;
    end
    else begin
      lane_store_valid <= store_next_valid;
    end
    lane_store_address <= store_next_address;
    lane_store_data    <= store_next_data;
  end

  // ===========================================================================
  // Pixel store writes
  // ===========================================================================

  // sat16(rnd(value, 4)) for X, sat16(rnd(value, 6)) otherwise. The limits
  // are tested on the truncated value, beside the rounding increment rather
  // than after it.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [15:0] pixel_format(input sample_t value, input logic chroma_x);
    logic [19:0] truncated;
    logic        round;
    truncated = chroma_x ? value[23:4] : {{2{value[23]}}, value[23:6]};
    round     = chroma_x ? value[3] : value[5];
    if (!truncated[19] && (truncated[18:15] != 4'h0 || (&truncated[14:0] && round))) begin
      return 16'h7FFF;
    end
    if (truncated[19] && truncated[18:15] != 4'hF) begin
      return 16'h8000;
    end
    return truncated[15:0] + 16'(round);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The X format select is taken from tag 3 into a flop, so that the
  // format multiplexers of all 128 bits are selected straight from it.
  logic pixel_chroma_x;

  always_ff @(posedge clk) begin
    pixel_chroma_x <= tag[3].group.channel == CHANNEL_X;
  end

  always_ff @(posedge clk) begin
    logic [8:0] address;
    if (reset) begin
      pixel_write_valid <= 1'b0;
    end
    else begin
      pixel_write_valid <= pixel_output;
    end
    if (tag[4].group.wide) begin
      address = {tag[4].group.index, 5'd0} + 9'(tag[4].pixel_offset);
    end
    else begin
      address = 9'((9'(tag[4].group.index) << (tag[4].group.rows_log2 - 3'd1)) + 9'(tag[4].pixel_offset));
      address[8] = tag[4].group.pixel_half;
    end
    pixel_write_macro   <= {address[8], pixel_chroma_x};
    pixel_write_address <= address[7:0];
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_write_data[16*lane +: 16]      <= pixel_format(result0[lane], pixel_chroma_x);
      pixel_write_data[64 + 16*lane +: 16] <= pixel_format(result1[lane], pixel_chroma_x);
    end
  end

  // ===========================================================================
  // Group completion
  // ===========================================================================

  // Row completion is reported with the second drain step, two cycles before
  // the last store reaches its bank, so that the next phase starts loading
  // sooner. Its first load is requested two cycles after the pulse at the
  // earliest. Every bank that the drain still has to write is written in each
  // of the remaining cycles (both banks of a half, or T2 and T3 for
  // DCT64X64), and a store always wins its bank, so that load is served only
  // after the last store. Column completion comes with the cycle before the
  // last words are presented. The scheduler allows for the stores still in
  // flight when it frees the halves of an aborted varblock.
  always_ff @(posedge clk) begin
    if (reset) begin
      row_group_done    <= 1'b0;
      column_group_done <= 1'b0;
    end
    else begin
      row_group_done    <= drain_active && drain_step == 2'd1 && drain_last;
      column_group_done <= tag[3].valid && tag[3].last_level && tag[3].group.column && tag[3].group_last;
    end
    row_group_done_slot    <= drain_group.slot;
    column_group_done_slot <= tag[3].group.slot;
  end

  // ---------------------------------------------------------------------------
  // Pick hold
  // ---------------------------------------------------------------------------

  // While the lanes are idle and the last group of a non-final phase is
  // still in the pipeline, the scheduler holds the other channel's groups.
  // The first channel's next phase becomes ready a few cycles later and
  // would otherwise wait behind a whole load; it is usually the B channel,
  // whose half the next varblock is waiting for. The last group of a phase
  // is marked as it issues, so the hold comes from flops.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic phase_last_group(input group_t g);
    if (g.final_pass) begin
      return 1'b0;
    end
    if (g.haar_log2 != 2'd0) begin
      return g.haar_log2 == 2'd3 ? g.index == 4'd1 : g.index == 4'd0;
    end
    if (g.column) begin
      return g.index == 4'((5'd1 << (g.cols_log2 - 3'd2)) - 5'd1);
    end
    return g.index == 4'((5'd1 << (g.rows_log2 - 3'd2)) - 5'd1);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The hold is formed from the pipeline's next state and kept in a flop per
  // slot, so that the scheduler's choice starts from flops. A take ends it,
  // as the load stage is then busy.
  always_ff @(posedge clk) begin
    logic       drain_next;
    logic [1:0] drain_step_next;
    logic       drain_end_next;
    logic       drain_slot_next;
    logic       ending;
    drain_next      = drain_load || (drain_active && drain_step != 2'd3);
    drain_step_next = drain_load ? 2'd0 : drain_step + 2'd1;
    drain_end_next  = drain_load ? tag[4].phase_end : drain_phase_end;
    drain_slot_next = drain_load ? tag[4].group.slot : drain_group.slot;
    for (int s = 0; s < 2; s++) begin
      ending = drain_next && drain_step_next != 2'd3 && drain_end_next && drain_slot_next != 1'(s);
      if (issue && step_last && phase_last_group(compute_group) && compute_group.slot != 1'(s)) begin
        ending = 1'b1;
      end
      for (int stage = 1; stage <= 3; stage++) begin
        if (tag[stage].valid && tag[stage].phase_end && tag[stage].group.slot != 1'(s)) begin
          ending = 1'b1;
        end
      end
      if (reset) begin
        slot_hold[s] <= 1'b0;
      end
      else begin
        slot_hold[s] <= ending && !take_group && !(load_group_valid && !boundary)
                        && !(boundary || (compute_group_valid && !last_issue));
      end
    end
  end

  assign unit_idle = !load_group_valid && !compute_group_valid && !drain_active
                     && !tag[1].valid && !tag[2].valid && !tag[3].valid && !tag[4].valid
                     && lane_store_valid == 4'd0 && !pixel_write_valid;

  // ===========================================================================
  // Checks
  // ===========================================================================

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (scan_en || !(drain_load && drain_active && drain_step != 2'd3));
      assert (scan_en || !store_collision);
      assert (scan_en || !(boundary && ((tag[1].valid && tag[1].write_back) || (tag[2].valid && tag[2].write_back)
                                        || (tag[3].valid && tag[3].write_back))));
      assert (scan_en || !(take_group && (return_valid[0] != '0 || return_valid[1] != '0
                                          || return_valid[2] != '0 || return_valid[3] != '0)));
    end
  end

endmodule
