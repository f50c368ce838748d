// -----------------------------------------------------------------------------
// butterfly_unit.sv : lane controller, lanes and output collectors
// -----------------------------------------------------------------------------

module butterfly_unit
  import yatton_idct_pkg::*;
  import engine_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,

  input  logic                          group_valid,
  input  group_t                        group,
  output logic                          group_ready,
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

  localparam int CB = butterfly_constants_pkg::CONSTANT_BITS;

  typedef logic [SAMPLE_BITS-1:0] sample_t;

  // results of one butterfly on their way to the collectors
  typedef struct packed {
    logic       valid;
    logic       write_back;
    logic       last_level;
    logic       group_last;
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

  logic   phase_ending;
  logic   hold_pick;

  assign group_ready = (~load_group_valid | boundary) & ~hold_pick;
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

  function automatic logic [7:0] request_address(input group_t g, input logic [5:0] count);
    logic [5:0] quarter;
    logic [5:0] half;
    logic [5:0] word;
    logic [5:0] pair;
    quarter = 6'(7'd1 << (g.length_log2 - 3'd2));
    half    = 6'(7'd1 << (g.length_log2 - 3'd1));
    if (!g.column && !g.wide) begin
      word = quarter - 6'd1 - (count >> 1);
      return 8'(({4'd0, g.index, 1'b0} + 9'(count[0])) << (g.cols_log2 - 3'd2)) + 8'(word);
    end
    if (!g.column) begin
      return {g.index, 4'(6'd15 - count)};
    end
    if (!g.wide) begin
      pair = half - 6'd1 - count;
      return 8'(9'(pair) << (g.cols_log2 - 3'd2)) + 8'(g.index);
    end
    return {4'(6'd15 - count), g.index};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    load_complete = 1'b1;
    for (int bank = 0; bank < 4; bank++) begin
      request_total[bank]     = bank_requests(load_group, bank);
      lane_load_request[bank] = load_group_valid && (request_count[bank] != request_total[bank]);
      lane_load_address[bank] = request_address(load_group, request_count[bank]);
      if (return_count[bank] != request_total[bank]) begin
        load_complete = 1'b0;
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
  // Load routing into the lanes, in the cycle the read data is usable
  // ---------------------------------------------------------------------------

  logic [3:0]                    lane_load_valid  [LANES];
  logic [3:0][3:0]               lane_load_word   [LANES];
  logic [3:0][SAMPLE_BITS-1:0]   lane_load_sample [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int position = 0; position < 4; position++) begin
        int         bank;
        logic [5:0] count;
        logic [4:0] pair;
        logic [5:0] quarter;
        logic [5:0] half;
        pair    = 5'd0;
        quarter = 6'(7'd1 << (load_group.length_log2 - 3'd2));
        half    = 6'(7'd1 << (load_group.length_log2 - 3'd1));
        if (!load_group.column) begin
          bank  = load_group.wide ? lane : 2 * int'(load_group.slot) + lane % 2;
          count = return_index[bank][LATENCY-1];
          lane_load_sample[lane][position] = lane_load_data[bank][24*position +: 24];
          if (load_group.wide) begin
            lane_load_valid[lane][position] = return_valid[bank][LATENCY-1];
            lane_load_word[lane][position]  = 4'(6'd15 - count);
          end
          else begin
            lane_load_valid[lane][position] = return_valid[bank][LATENCY-1] && (count[0] == 1'(lane / 2));
            lane_load_word[lane][position]  = 4'(quarter - 6'd1 - (count >> 1));
          end
        end
        else begin
          bank  = load_group.wide ? position : 2 * int'(load_group.slot) + position % 2;
          count = return_index[bank][LATENCY-1];
          lane_load_sample[lane][position] = lane_load_data[bank][24*lane +: 24];
          if (load_group.wide) begin
            lane_load_valid[lane][position] = return_valid[bank][LATENCY-1];
            lane_load_word[lane][position]  = 4'(6'd15 - count);
          end
          else begin
            pair = 5'(half - 6'd1 - count);
            lane_load_valid[lane][position] = return_valid[bank][LATENCY-1] && (pair[0] == 1'(position / 2));
            lane_load_word[lane][position]  = pair[4:1];
          end
        end
      end
    end
  end

  // entries loaded in every lane, counted from the top
  logic [6:0] loaded_top;

  always_comb begin
    logic [5:0] least;
    least = 6'd63;
    for (int bank = 0; bank < 4; bank++) begin
      if (request_total[bank] != 6'd0 && return_count[bank] < least) begin
        least = return_count[bank];
      end
    end
    if (!load_group.column && !load_group.wide) begin
      loaded_top = {least[5:1], 2'b00};
    end
    else if (!load_group.wide) begin
      loaded_top = {least, 1'b0};
    end
    else begin
      loaded_top = 7'({least, 2'b00});
    end
  end

  // ---------------------------------------------------------------------------
  // Pre-add sequence
  // ---------------------------------------------------------------------------

  logic       preadd_active;
  logic       preadd_start;
  logic [2:0] preadd_level;
  logic [5:0] preadd_base;
  logic [4:0] preadd_j;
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

  logic       preadd_next_active;
  logic [2:0] preadd_next_level;
  logic [5:0] preadd_next_base;
  logic [4:0] preadd_next_j;
  logic [6:0] preadd_least;

  assign preadd_least = 7'((preadd_target < preadd_source) ? preadd_target : preadd_source);
  assign preadd_issue = preadd_active && (preadd_least + loaded_top >= 7'(7'd1 << load_group.length_log2));

  always_comb begin
    logic [6:0] span;
    span               = 7'(8'd1 << preadd_level);
    preadd_next_active = 1'b1;
    preadd_next_level  = preadd_level;
    preadd_next_base   = preadd_base;
    preadd_next_j      = preadd_j - 5'd1;
    if (take_group) begin
      preadd_next_active = (group.haar_log2 == 2'd0) && (group.segment_log2 >= 3'd2);
      preadd_next_level  = group.segment_log2;
      preadd_next_base   = 6'd0;
      preadd_next_j      = 5'((6'd1 << (group.segment_log2 - 3'd1)) - 6'd1);
    end
    else if (preadd_j == 5'd1) begin
      if (7'(preadd_base) + span < 7'(7'd1 << load_group.length_log2)) begin
        preadd_next_base = 6'(7'(preadd_base) + span);
        preadd_next_j    = 5'((6'd1 << (preadd_level - 3'd1)) - 6'd1);
      end
      else if (preadd_level > 3'd2) begin
        preadd_next_level = preadd_level - 3'd1;
        preadd_next_base  = 6'd0;
        preadd_next_j     = 5'((6'd1 << (preadd_level - 3'd2)) - 6'd1);
      end
      else begin
        preadd_next_active = 1'b0;
      end
    end
  end

  // A new group's first pre-add indices are formed a cycle after the group
  // is taken, from registers, because the scheduler's group descriptor
  // arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      preadd_active <= 1'b0;
      preadd_start  <= 1'b0;
      preadd_write  <= 1'b0;
    end
    else begin
      preadd_start <= take_group && preadd_next_active;
      if (take_group) begin
        preadd_active <= 1'b0;
      end
      else if (preadd_start) begin
        preadd_active <= 1'b1;
      end
      else if (preadd_issue) begin
        preadd_active <= preadd_next_active;
      end
      preadd_write <= preadd_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (take_group || preadd_issue) begin
      preadd_level <= preadd_next_level;
      preadd_base  <= preadd_next_base;
      preadd_j     <= preadd_next_j;
    end
    if (preadd_start) begin
      {preadd_target, preadd_source} <= preadd_indices(preadd_level, preadd_base, preadd_j,
                                                       load_group.segment_log2);
    end
    else if (preadd_issue) begin
      {preadd_target, preadd_source} <= preadd_indices(preadd_next_level, preadd_next_base, preadd_next_j,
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

  assign load_ready = load_group_valid && load_complete && !preadd_start && !preadd_active && !preadd_write;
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
    logic [3:0][4:0] read_address0;
    logic [3:0][4:0] read_address1;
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
    for (int lane = 0; lane < LANES; lane++) begin
      logic [5:0] g_read_index;
      logic [5:0] h_read_index;
      g_read_index              = step.lane_pass[lane] ? step.pass_g_index : step.g_index;
      h_read_index              = step.lane_pass[lane] ? step.pass_h_index : step.h_index;
      step.read_g_bank[lane]    = index_parity(g_read_index);
      step.read_address0[lane]  = step.read_g_bank[lane] ? h_read_index[5:1] : g_read_index[5:1];
      step.read_address1[lane]  = step.read_g_bank[lane] ? g_read_index[5:1] : h_read_index[5:1];
    end
    return step;
  endfunction

  logic       step_valid;
  logic       step_last;
  logic [2:0] step_level;
  logic [5:0] step_base;
  logic [4:0] step_j;
  step_t      step;
  logic [63:0] pending;

  logic       next_valid;
  logic       next_last;
  logic [2:0] next_level;
  logic [5:0] next_base;
  logic [4:0] next_j;
  group_t     next_group;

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

  assign issue      = step_valid && !pending[step.g_index] && !pending[step.h_index];
  assign last_issue = issue && step_last;

  always_comb begin
    logic [14:0] successor;
    next_group = boundary ? load_group : compute_group;
    if (boundary) begin
      next_level = 3'd1;
      next_base  = 6'd0;
      next_j     = 5'd0;
    end
    else begin
      successor  = step_successor(compute_group, step_level, step_base, step_j);
      next_level = successor[13:11];
      next_base  = successor[10:5];
      next_j     = successor[4:0];
    end
    successor = step_successor(next_group, next_level, next_base, next_j);
    next_last  = successor[14];
    next_valid = boundary || (step_valid && !last_issue);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end
    else if (boundary || issue) begin
      step_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary || issue) begin
      step_level <= next_level;
      step_base  <= next_base;
      step_j     <= next_j;
      step_last  <= next_last;
      step       <= butterfly_step(next_group, next_level, next_base, next_j);
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly pipeline tags: 1 multiply, 2 multiply, 3 add, 4 result
  // ---------------------------------------------------------------------------

  butterfly_tag_t tag [1:4];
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

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end
    else begin
      for (int entry = 0; entry < 64; entry++) begin
        if (issue && step.write_back && (step.g_index == 6'(entry) || step.h_index == 6'(entry))) begin
          pending[entry] <= 1'b1;
        end
        else if (tag[3].valid && tag[3].write_back
                 && (tag[3].g_index == 6'(entry) || tag[3].h_index == 6'(entry))) begin
          pending[entry] <= 1'b0;
        end
      end
    end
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
      .reset               (reset),
      .scan_en             (scan_en),
      .active              (lanes_active),
      .load_valid          (lane_load_valid[i]),
      .load_word           (lane_load_word[i]),
      .load_sample         (lane_load_sample[i]),
      .preadd_target       (preadd_target),
      .preadd_source       (preadd_source),
      .preadd_write        (preadd_write),
      .preadd_write_target (preadd_write_target),
      .copy                (boundary),
      .read_g_bank         (step.read_g_bank[i]),
      .read_address0       (step.read_address0[i]),
      .read_address1       (step.read_address1[i]),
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
    drain        <= assembly_next;
    drain_word_a <= tag[4].word_a;
    drain_word_b <= tag[4].word_b;
    drain_last   <= tag[4].group_last;
    drain_group  <= tag[4].group;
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

  function automatic logic [15:0] pixel_format(input sample_t value, input logic chroma_x);
    logic signed [SAMPLE_BITS:0] source;
    source = $signed({value[SAMPLE_BITS-1], value});
    if (chroma_x) begin
      source = (source + 25'sd8) >>> 4;
    end
    else begin
      source = (source + 25'sd32) >>> 6;
    end
    if (source > 25'sd32767) begin
      return 16'h7FFF;
    end
    if (source < -25'sd32768) begin
      return 16'h8000;
    end
    return source[15:0];
  endfunction

  always_ff @(posedge clk) begin
    logic [8:0] address;
    logic       chroma_x;
    if (reset) begin
      pixel_write_valid <= 1'b0;
    end
    else begin
      pixel_write_valid <= pixel_output;
    end
    chroma_x = tag[4].group.channel == CHANNEL_X;
    if (tag[4].group.wide) begin
      address = {tag[4].group.index, 5'd0} + 9'(tag[4].pixel_offset);
    end
    else begin
      address = 9'((9'(tag[4].group.index) << (tag[4].group.rows_log2 - 3'd1)) + 9'(tag[4].pixel_offset));
      address[8] = tag[4].group.pixel_half;
    end
    pixel_write_macro   <= {address[8], chroma_x};
    pixel_write_address <= address[7:0];
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_write_data[16*lane +: 16]      <= pixel_format(result0[lane], chroma_x);
      pixel_write_data[64 + 16*lane +: 16] <= pixel_format(result1[lane], chroma_x);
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
  // still in the pipeline, a group of the other channel is not taken. That
  // channel's next phase becomes ready a few cycles later and would otherwise
  // wait behind a whole load; it is usually the B channel, whose half the
  // next varblock is waiting for.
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

  always_comb begin
    phase_ending = drain_active && drain_step != 2'd3 && drain_last && phase_last_group(drain_group)
                   && drain_group.slot != group.slot;
    for (int stage = 1; stage <= 4; stage++) begin
      if (tag[stage].valid && tag[stage].group_last && phase_last_group(tag[stage].group)
          && tag[stage].group.slot != group.slot) begin
        phase_ending = 1'b1;
      end
    end
  end

  assign hold_pick = !load_group_valid && !compute_group_valid && phase_ending;

  assign unit_idle = !load_group_valid && !compute_group_valid && !drain_active
                     && !tag[1].valid && !tag[2].valid && !tag[3].valid && !tag[4].valid
                     && lane_store_valid == 4'd0 && !pixel_write_valid;

  // ===========================================================================
  // Checks
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(drain_load && drain_active && drain_step != 2'd3));
      assert (!store_collision);
      assert (!(boundary && pending != '0));
    end
  end

endmodule
