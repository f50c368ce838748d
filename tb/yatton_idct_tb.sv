// -----------------------------------------------------------------------------
// yatton_idct_tb.sv : self-checking testbench of the tile
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module yatton_idct_tb;

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  localparam int     MAX_BEATS      = 1 << 20;
  localparam int     MAX_PIXELS     = 1 << 19;
  localparam int     MAX_OPS        = 1 << 17;
  localparam int     MAX_BLOCKS     = 1 << 15;
  localparam int     MANUAL_BEATS   = 64;
  localparam int     NO_LIMIT       = 32'h7FFF_FFFF;

  localparam int     QUIET_LIMIT    = 200_000;
  localparam longint CYCLE_LIMIT    = 30_000_000;
  localparam int     APB_WAIT_LIMIT = 1_000;
  localparam int     POLL_LIMIT     = 20_000;
  localparam int     ABORT_POLLS    = 100;

  // A frame header that overwrites a copy may be taken while the last few
  // pixels of the frame that used it sit in the output skid and flops. The
  // header and the beat after it may enter the input skid buffer meanwhile.
  localparam int     COPY_SLACK     = 16;
  localparam int     INPUT_SKID     = 2;

  // ---------------------------------------------------------------------------
  // Vector files
  // ---------------------------------------------------------------------------

  localparam logic [63:0] BEAT_END  = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] PIXEL_END = 64'h001F_FFFF_FFFF_FFFF;
  localparam logic [31:0] BLOCK_END = 32'hFFFF_FFFF;

  localparam logic [7:0] OP_WRITE       = 8'h01;
  localparam logic [7:0] OP_READ        = 8'h02;
  localparam logic [7:0] OP_WRITE_ERROR = 8'h03;
  localparam logic [7:0] OP_READ_ERROR  = 8'h04;
  localparam logic [7:0] OP_READ_ANY    = 8'h05;
  localparam logic [7:0] OP_POLL_IDLE   = 8'h06;
  localparam logic [7:0] OP_WAIT_PIXELS = 8'h07;
  localparam logic [7:0] OP_HOLD_READY  = 8'h08;
  localparam logic [7:0] OP_READY_RATE  = 8'h09;
  localparam logic [7:0] OP_WAIT_CYCLES = 8'h0A;
  localparam logic [7:0] OP_END         = 8'hFF;

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------

  localparam logic [15:0] REG_ID           = 16'h000;
  localparam logic [15:0] REG_CONTROL      = 16'h004;
  localparam logic [15:0] REG_STATUS       = 16'h008;
  localparam logic [15:0] REG_ERROR        = 16'h00C;
  localparam logic [15:0] REG_ERROR_TAG    = 16'h010;
  localparam logic [15:0] REG_WEIGHT_ADDR  = 16'h014;
  localparam logic [15:0] REG_WEIGHT_DATA0 = 16'h018;
  localparam logic [15:0] REG_WEIGHT_DATA1 = 16'h01C;
  localparam logic [15:0] REG_MATRIX0      = 16'h040;
  localparam logic [15:0] REG_MATRIX8      = 16'h060;

  localparam logic [31:0] ID_VALUE         = 32'h5949_4354;
  localparam int          STAGING_COUNT    = 15;

  localparam logic [31:0] ERROR_ABORT      = 32'h01;
  localparam logic [31:0] ERROR_STRATEGY   = 32'h02;
  localparam logic [31:0] ERROR_PARITY     = 32'h04;
  localparam logic [31:0] ERROR_BEAT       = 32'h08;
  localparam logic [31:0] ERROR_WEIGHT     = 32'h10;

  // ---------------------------------------------------------------------------
  // Handshake patterns
  // ---------------------------------------------------------------------------

  localparam int READY_HIGH    = 0;
  localparam int READY_LOW     = 1;
  localparam int READY_RANDOM  = 2;
  localparam int READY_WINDOWS = 3;
  localparam int READY_FRAMES  = 4;
  localparam int READY_RATE    = 5;

  localparam int COEF_FULL     = 0;
  localparam int COEF_GAPS     = 1;

  // ---------------------------------------------------------------------------
  // Ports of the tile
  // ---------------------------------------------------------------------------

  logic        core_clk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        coef_valid  = 1'b0;
  logic        coef_ready;
  logic [63:0] coef_data   = '0;
  logic        pix_valid;
  logic        pix_ready   = 1'b0;
  logic [47:0] pix_data;
  logic        pix_last;
  logic        apb_pclk    = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [15:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [3:0]  apb_pstrb   = '0;
  logic [2:0]  apb_pprot   = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en     = 1'b0;
  logic [16:0] scan_in     = '0;
  logic [16:0] scan_out;

  yatton_idct dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .coef_valid  (coef_valid),
    .coef_ready  (coef_ready),
    .coef_data   (coef_data),
    .pix_valid   (pix_valid),
    .pix_ready   (pix_ready),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------

  string  test_list     = "workload";
  string  test_name     = "workload";
  string  cases_dir     = "tests/cases";
  string  case_name     = "";
  int     seed          = 1;
  int     mismatch_limit = 1;
  real    core_period   = 0.943;
  bit     failed        = 1'b0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  function automatic logic [31:0] seed_state(input int value, input logic [31:0] salt);
    logic [31:0] state;
    state = (32'(value) * 32'h9E37_79B9) ^ salt;
    if (state == 0) state = salt | 32'h1;
    return xorshift(state);
  endfunction

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL test=%s: %s (at %0.3f ns)", test_name, message, $realtime);
      $finish;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  real core_high   = 0.471;
  real core_low    = 0.472;
  real apb_period  = 10.0;
  real apb_half    = 5.0;
  bit  core_on_apb = 1'b0;

  function automatic longint picoseconds(input real ns);
    return longint'($rtoi(ns * 1000.0 + 0.5));
  endfunction

  // One process drives both clocks, so that edges of the two at the same
  // time cost one evaluation. The APB clock starts at a phase that no core
  // edge shares. While core_on_apb is set, the core clock runs at the APB
  // period and rises at the falling edge of apb_pclk. Every core edge of a
  // weight load then falls on an APB edge, and a load takes a fifth of the
  // simulation steps that it takes at the core period.
  initial begin : clocks
    int     period_ps;
    longint now, core_edge, apb_edge, target;
    bit     falling;

    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.943;
    period_ps = $rtoi(core_period * 1000.0 + 0.5);
    core_high = real'(period_ps / 2) / 1000.0;
    core_low  = real'(period_ps - period_ps / 2) / 1000.0;
    if (!$value$plusargs("apb_period_ns=%f", apb_period)) apb_period = 10.0;
    period_ps = $rtoi(apb_period * 1000.0 + 0.5);
    apb_half  = real'(period_ps / 2) / 1000.0;

    now       = 0;
    core_edge = picoseconds(core_low);
    apb_edge  = 3217 + picoseconds(apb_half);
    forever begin
      target = (core_edge < apb_edge) ? core_edge : apb_edge;
      #(real'(target - now) / 1000.0);
      now = target;

      if (apb_edge == now) begin
        apb_pclk = !apb_pclk;
        apb_edge = now + picoseconds(apb_half);
      end

      if (core_edge == now) begin
        core_clk  = !core_clk;
        core_edge = now + picoseconds(core_clk ? core_high : core_low);
        if (core_on_apb) begin
          // next APB edge of the opposite sense, after at least the usual phase
          target  = apb_edge;
          falling = apb_pclk;
          while (target < core_edge || falling == core_clk) begin
            target  = target + picoseconds(apb_half);
            falling = !falling;
          end
          core_edge = target;
        end
      end
    end
  end

  longint cycle = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // Strategy table
  // ---------------------------------------------------------------------------

  function automatic int strategy_width(input logic [4:0] code);
    case (code)
      5'd0, 5'd2, 5'd3, 5'd6, 5'd8, 5'd12, 5'd13: return 8;
      5'd4, 5'd7, 5'd10:                          return 16;
      5'd5, 5'd9, 5'd11, 5'd19:                   return 32;
      5'd18, 5'd20:                               return 64;
      default:                                    return 0;
    endcase
  endfunction

  function automatic int strategy_height(input logic [4:0] code);
    case (code)
      5'd0, 5'd2, 5'd3, 5'd7, 5'd9, 5'd12, 5'd13: return 8;
      5'd4, 5'd6, 5'd11:                          return 16;
      5'd5, 5'd8, 5'd10, 5'd20:                   return 32;
      5'd18, 5'd19:                               return 64;
      default:                                    return 0;
    endcase
  endfunction

  function automatic logic [63:0] frame_beat(input bit bypass);
    return {4'h1, 59'd0, bypass};
  endfunction

  function automatic logic [63:0] varblock_beat(input logic [4:0] strategy, input logic [14:0] tag);
    return {4'h2, strategy, 16'h1000, 12'h000, 12'h000, tag};
  endfunction

  function automatic logic [63:0] coef_beat(input logic [15:0] first, input logic [15:0] second);
    return {4'h0, 28'd0, second, first};
  endfunction

  // ---------------------------------------------------------------------------
  // Staging registers and reset values
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] staging_address(input int index);
    return REG_MATRIX0 + 16'(4 * index);
  endfunction

  function automatic logic [31:0] staging_mask(input int index);
    return (index < 9) ? 32'h000F_FFFF : 32'h0000_FFFF;
  endfunction

  function automatic logic [31:0] staging_default(input int index);
    int value;
    case (index)
      0:       value = 180741;
      1:       value = -161660;
      2:       value = -2697;
      3:       value = -53316;
      4:       value = 72397;
      5:       value = -2697;
      6:       value = -59947;
      7:       value = 44449;
      8:       value = 31882;
      9,10,11: value = 10221;
      default: value = 249;
    endcase
    return 32'(value) & staging_mask(index);
  endfunction

  function automatic logic [31:0] merge_strobes(input logic [31:0] old_value, input logic [31:0] written,
                                                input logic [3:0] strobe);
    logic [31:0] bytes;
    bytes = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~bytes) | (written & bytes);
  endfunction

  // ---------------------------------------------------------------------------
  // Case vectors
  // ---------------------------------------------------------------------------

  logic [63:0] case_beats  [0:MAX_BEATS-1];
  logic [63:0] case_pixels [0:MAX_PIXELS-1];
  logic [79:0] case_ops    [0:MAX_OPS-1];
  logic [31:0] case_blocks [0:MAX_BLOCKS-1];
  logic [63:0] manual_beats [0:MANUAL_BEATS-1];

  int beat_count  = 0;
  int pixel_count = 0;
  int op_count    = 0;
  int block_count = 0;
  bit case_has_errors = 1'b0;

  // A committing frame header whose copy an earlier frame still uses may
  // pass once that frame's pixels are out. The frames run holds pix_ready
  // low from that frame's first pixel until the header is offered.
  int header_wait_end [int];
  int hold_headers [$];
  int hold_froms [$];

  // A word that no valid line holds stands in front of each file, so a file
  // that is missing or empty is caught without opening it.
  task automatic read_vector_file(input string file, input int kind);
    bit missing;
    case (kind)
      0: begin
        case_beats[0] = 64'hF000_0000_0000_0000;
        $readmemh(file, case_beats);
        missing = case_beats[0] == 64'hF000_0000_0000_0000;
      end
      1: begin
        case_pixels[0] = 64'h8000_0000_0000_0000;
        $readmemh(file, case_pixels);
        missing = case_pixels[0] == 64'h8000_0000_0000_0000;
      end
      2: begin
        case_ops[0] = '0;
        $readmemh(file, case_ops);
        missing = case_ops[0] == '0;
      end
      default: begin
        case_blocks[0] = 32'h00FF_0000;
        $readmemh(file, case_blocks);
        missing = case_blocks[0] == 32'h00FF_0000;
      end
    endcase
    if (missing) fail($sformatf("vector file %s is missing or empty", file));
  endtask

  task automatic load_case(input string name);
    string base;
    int    commit_triggers [$];
    int    width, height, remaining, delivered, block_index, block_end, block_start;
    int    copy, commit_next;
    int    copy_end [2];
    int    copy_start [2];
    bit    open;
    logic [3:0]  kind;
    logic [4:0]  strategy;
    logic [4:0]  block_strategy [$];
    int          block_pixels [$];

    case_name = name;
    base = {cases_dir, "/", name, "/"};
    read_vector_file({base, "beats.hex"}, 0);
    read_vector_file({base, "pixels.hex"}, 1);
    read_vector_file({base, "apb.hex"}, 2);
    read_vector_file({base, "blocks.hex"}, 3);

    // terminators
    beat_count = 0;
    while (beat_count < MAX_BEATS && case_beats[beat_count] != BEAT_END) beat_count++;
    if (beat_count == MAX_BEATS) fail($sformatf("%s/beats.hex has no terminator in %0d lines", name, MAX_BEATS));
    pixel_count = 0;
    while (pixel_count < MAX_PIXELS && case_pixels[pixel_count] != PIXEL_END) pixel_count++;
    if (pixel_count == MAX_PIXELS) fail($sformatf("%s/pixels.hex has no terminator in %0d lines", name, MAX_PIXELS));
    op_count = 0;
    while (op_count < MAX_OPS && case_ops[op_count][55:48] != OP_END) op_count++;
    if (op_count == MAX_OPS) fail($sformatf("%s/apb.hex has no terminator in %0d lines", name, MAX_OPS));
    block_count = 0;
    while (block_count < MAX_BLOCKS && case_blocks[block_count] != BLOCK_END) block_count++;
    if (block_count == MAX_BLOCKS) fail($sformatf("%s/blocks.hex has no terminator in %0d lines", name, MAX_BLOCKS));

    // APB program
    case_has_errors = 1'b0;
    for (int index = 0; index < op_count; index++) begin
      logic [23:0] trigger;
      logic [7:0]  code;
      logic [15:0] address;
      logic [31:0] data;
      {trigger, code, address, data} = case_ops[index];
      if (index > 0 && trigger < case_ops[index-1][79:56])
        fail($sformatf("%s/apb.hex op %0d: trigger %0d below the previous one", name, index, trigger));
      if (int'(trigger) > beat_count)
        fail($sformatf("%s/apb.hex op %0d: trigger %0d beyond the %0d beats", name, index, trigger, beat_count));
      if (code < OP_WRITE || code > OP_WAIT_CYCLES)
        fail($sformatf("%s/apb.hex op %0d: unknown op 0x%02h", name, index, code));
      if (code == OP_WRITE && {address[15:2], 2'b00} == REG_CONTROL && data[0])
        commit_triggers.push_back(int'(trigger));
      if (code == OP_WRITE && {address[15:2], 2'b00} == REG_CONTROL && data[1])
        case_has_errors = 1'b1;
    end

    // varblocks delivered, frame copies
    header_wait_end.delete();
    hold_headers.delete();
    hold_froms.delete();
    open        = 1'b0;
    remaining   = 0;
    delivered   = 0;
    copy        = 0;
    copy_end[0] = 0;
    copy_end[1] = 0;
    copy_start[0] = 0;
    copy_start[1] = 0;
    commit_next = 0;
    for (int index = 0; index < beat_count; index++) begin
      kind = case_beats[index][63:60];
      case (kind)
        4'h0: begin
          if (open) begin
            remaining--;
            if (remaining == 0) begin
              open = 1'b0;
              block_strategy.push_back(strategy);
              block_pixels.push_back(width * height);
              delivered += width * height;
            end
          end else begin
            case_has_errors = 1'b1;
          end
        end
        4'h1: begin
          if (open) case_has_errors = 1'b1;
          open = 1'b0;
          copy_end[copy] = delivered;
          if (commit_next < commit_triggers.size() && commit_triggers[commit_next] <= index) begin
            while (commit_next < commit_triggers.size() && commit_triggers[commit_next] <= index) commit_next++;
            copy = 1 - copy;
            if (copy_end[copy] > copy_start[copy]) begin
              header_wait_end[index] = copy_end[copy];
              hold_headers.push_back(index);
              hold_froms.push_back(copy_start[copy]);
            end
          end
          copy_start[copy] = delivered;
        end
        4'h2: begin
          if (open) case_has_errors = 1'b1;
          strategy = case_beats[index][59:55];
          width    = strategy_width(strategy);
          height   = strategy_height(strategy);
          open     = width != 0;
          if (!open) case_has_errors = 1'b1;
          remaining = 3 * width * height / 2;
        end
        default: case_has_errors = 1'b1;
      endcase
    end

    // agreement of the four files
    if (delivered != pixel_count)
      fail($sformatf("%s: beats.hex delivers %0d pixels, pixels.hex holds %0d", name, delivered, pixel_count));
    if (block_pixels.size() != block_count)
      fail($sformatf("%s: beats.hex delivers %0d varblocks, blocks.hex holds %0d", name, block_pixels.size(), block_count));
    block_start = 0;
    for (block_index = 0; block_index < block_count; block_index++) begin
      if (case_blocks[block_index][31:24] != 8'(block_strategy[block_index]) ||
          int'(case_blocks[block_index][15:0]) != block_pixels[block_index])
        fail($sformatf("%s: blocks.hex line %0d is %08h, beats.hex gives strategy %0d with %0d pixels",
                       name, block_index, case_blocks[block_index], block_strategy[block_index],
                       block_pixels[block_index]));
      block_end = block_start + block_pixels[block_index];
      for (int pixel = block_start; pixel < block_end; pixel++)
        if (case_pixels[pixel][48] != (pixel == block_end - 1))
          fail($sformatf("%s: pixels.hex line %0d has last %0b", name, pixel, case_pixels[pixel][48]));
      block_start = block_end;
    end

    $display("CASE %s beats %0d pixels %0d varblocks %0d ops %0d", name, beat_count, pixel_count, block_count, op_count);
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient driver
  // ---------------------------------------------------------------------------

  // written by the test sequence
  int  stream_epoch  = 0;
  bit  stream_on     = 1'b0;
  bit  stream_manual = 1'b0;
  int  stream_limit  = 0;
  int  apb_gate      = 0;
  int  coef_mode     = COEF_FULL;

  // written by the sink
  int     sink_seen_epoch  = 0;
  int     sink_expected    = 0;
  int     pixels_received  = 0;
  int     blocks_received  = 0;
  longint last_pixel_cycle = 0;
  realtime last_pixel_ns   = 0.0;
  longint block_end_cycle [0:MAX_BLOCKS-1];

  // written by the driver
  int     driver_epoch       = 0;
  int     beat_index         = 0;
  int     beats_accepted     = 0;
  longint first_accept_cycle = 0;
  realtime first_accept_ns   = 0.0;
  longint last_accept_cycle  = 0;
  int     coef_idle_cycles   = 0;
  bit     stream_finished    = 1'b0;
  int     overwrite_waits    = 0;

  bit          beat_offered  = 1'b0;
  logic [31:0] coef_random   = 32'h1;
  int          gap_window    = 0;
  int          gap_threshold = 0;
  bit          header_watch  = 1'b0;
  int          header_index  = 0;
  int          header_end    = 0;

  always @(posedge core_clk) begin : coef_driver
    logic [63:0] beat;
    bit          more, gap;

    if (coef_valid && coef_ready && core_rst_n && beat_offered) begin
      if (beats_accepted == 0) begin
        first_accept_cycle = cycle;
        first_accept_ns    = $realtime;
      end
      last_accept_cycle = cycle;
      if (header_watch && pixels_received + COPY_SLACK >= header_end) header_watch = 1'b0;
      if (header_watch && beat_index >= header_index + INPUT_SKID)
        fail($sformatf("beat %0d taken with %0d pixels out, while the frame header at beat %0d waits for pixel %0d",
                       beat_index, pixels_received, header_index, header_end));
      beats_accepted++;
      beat_index++;
      beat_offered = 1'b0;
    end

    if (driver_epoch != stream_epoch) begin
      driver_epoch     = stream_epoch;
      beat_index       = 0;
      beats_accepted   = 0;
      coef_idle_cycles = 0;
      beat_offered     = 1'b0;
      header_watch     = 1'b0;
    end
    if (!stream_on) beat_offered = 1'b0;

    coef_random = xorshift(coef_random);
    if (gap_window == 0) begin
      gap_window = 16 + int'(coef_random[7:0]);
      case (coef_random[9:8])
        2'd0:    gap_threshold = 0;
        2'd1:    gap_threshold = 32;
        2'd2:    gap_threshold = 128;
        default: gap_threshold = 224;
      endcase
      coef_random = xorshift(coef_random);
    end
    gap_window--;

    beat = stream_manual ? manual_beats[beat_index & (MANUAL_BEATS - 1)] : case_beats[beat_index];
    more = beat_index < stream_limit && beat != BEAT_END;
    if (!beat_offered) begin
      gap = coef_mode == COEF_GAPS && int'(coef_random[23:16]) < gap_threshold;
      if (stream_on && more && beat_index < apb_gate && !gap) begin
        beat_offered = 1'b1;
        coef_valid <= 1'b1;
        coef_data  <= beat;
        if (!stream_manual && header_wait_end.exists(beat_index)) begin
          header_end   = header_wait_end[beat_index];
          header_index = beat_index;
          if (pixels_received + COPY_SLACK < header_end) begin
            header_watch = 1'b1;
            overwrite_waits++;
          end
        end
      end else begin
        coef_valid <= 1'b0;
        coef_data  <= {coef_random, xorshift(coef_random)};
        if (stream_on && more && beats_accepted > 0) coef_idle_cycles++;
      end
    end
    stream_finished = !beat_offered && !more;
  end

  // ---------------------------------------------------------------------------
  // Pixel sink and checker
  // ---------------------------------------------------------------------------

  // written by the reset rules, read by the sink
  int reset_edges   = 0;
  int release_edges = 1_000;

  // written by the test sequence
  int  sink_epoch    = 0;
  int  sink_next     = 0;
  bit  sink_silent   = 1'b0;
  bit  sink_off      = 1'b0;  // shift mode: the ports carry no pixels
  int  ready_mode    = READY_HIGH;
  int  ready_rate    = 256;

  int          mismatches       = 0;
  string       mismatch_message = "";
  string       first_mismatch   = "";
  bit          sink_prev_valid  = 1'b0;
  bit          sink_prev_taken  = 1'b0;
  bit          sink_prev_run    = 1'b0;
  logic [47:0] sink_prev_data   = '0;
  bit          sink_prev_last   = 1'b0;
  logic [31:0] pix_random       = 32'h1;
  int          ready_window     = 0;
  int          ready_threshold  = 256;
  bit          ready_window_on  = 1'b1;
  int          hold_slot        = 0;
  int          hold_blocked     = 0;
  int          hold_beats       = 0;

  always @(posedge core_clk) begin : pixel_sink
    logic [63:0] expected;
    bit          ready_next, live;

    if (sink_seen_epoch != sink_epoch) begin
      sink_seen_epoch = sink_epoch;
      sink_expected   = sink_next;
      pixels_received = 0;
      blocks_received = 0;
      hold_slot       = 0;
    end

    live = core_rst_n && !sink_off;

    // pixel held until taken
    if (live && sink_prev_run && reset_edges == 0 && sink_prev_valid && !sink_prev_taken) begin
      if (!pix_valid)
        fail($sformatf("pix_valid fell before pixel %0d was taken", pixels_received));
      else if (pix_data !== sink_prev_data || pix_last !== sink_prev_last)
        fail($sformatf("pixel %0d changed while waiting: data %012h last %0b became data %012h last %0b",
                       pixels_received, sink_prev_data, sink_prev_last, pix_data, pix_last));
    end

    if (live && sink_prev_run && !pix_valid && pix_last !== 1'b0)
      fail($sformatf("pix_last is %b while pix_valid is low", pix_last));

    if (live && pix_valid && sink_silent)
      fail($sformatf("pix_valid high where no pixel can exist: data %012h last %0b", pix_data, pix_last));

    if (live && pix_valid && pix_ready) begin
      if (pixels_received >= sink_expected)
        fail($sformatf("pixel %0d delivered, only %0d expected: data %012h last %0b",
                       pixels_received, sink_expected, pix_data, pix_last));
      expected = case_pixels[pixels_received];
      if (pix_data !== expected[47:0] || pix_last !== expected[48]) begin
        mismatch_message = $sformatf("%s pixel %0d of varblock %0d: expected data %012h last %0b, got data %012h last %0b",
                                     case_name, pixels_received, blocks_received, expected[47:0], expected[48],
                                     pix_data, pix_last);
        if (mismatches == 0) first_mismatch = mismatch_message;
        mismatches++;
        if (mismatches >= mismatch_limit) fail(mismatch_message);
        else $display("MISMATCH %s (at %0.3f ns)", mismatch_message, $realtime);
      end
      pixels_received++;
      last_pixel_cycle = cycle;
      last_pixel_ns    = $realtime;
      if (pix_last) begin
        if (blocks_received < MAX_BLOCKS) block_end_cycle[blocks_received] = cycle;
        blocks_received++;
      end
    end

    sink_prev_valid = pix_valid;
    sink_prev_taken = pix_valid && pix_ready;
    sink_prev_data  = pix_data;
    sink_prev_last  = pix_last;
    sink_prev_run   = live;

    // ready pattern
    pix_random = xorshift(pix_random);
    case (ready_mode)
      READY_HIGH: ready_next = 1'b1;
      READY_LOW:  ready_next = 1'b0;
      READY_RATE: ready_next = int'(pix_random[23:16]) < ready_rate;
      READY_RANDOM: begin
        if (ready_window == 0) begin
          ready_window = 16 + int'(pix_random[8:0]);
          case (pix_random[11:9] % 5)
            0:       ready_threshold = 32;
            1:       ready_threshold = 128;
            2:       ready_threshold = 200;
            3:       ready_threshold = 0;
            default: ready_threshold = 256;
          endcase
          pix_random = xorshift(pix_random);
        end
        ready_window--;
        ready_next = int'(pix_random[23:16]) < ready_threshold;
      end
      READY_WINDOWS: begin
        if (ready_window == 0) begin
          ready_window_on = !ready_window_on;
          ready_window    = ready_window_on ? 50 + int'(pix_random[15:0]) % 550
                                            : 500 + int'(pix_random[15:0]) % 2500;
        end
        ready_window--;
        ready_next = ready_window_on;
      end
      default: begin
        while (hold_slot < hold_headers.size() &&
               (beat_index > hold_headers[hold_slot] || (beat_index == hold_headers[hold_slot] && beat_offered)))
          hold_slot++;
        // A hold that fills the tile before its header is offered is given up.
        hold_blocked = (coef_valid && !coef_ready) ? hold_blocked + 1 : 0;
        if (hold_slot < hold_headers.size() && pixels_received >= hold_froms[hold_slot] && hold_blocked >= 2_000) begin
          $display("NOTE hold for the frame header at beat %0d given up, input blocked at beat %0d",
                   hold_headers[hold_slot], beat_index);
          hold_slot++;
        end
        if (hold_slot < hold_headers.size() && pixels_received >= hold_froms[hold_slot]) ready_next = 1'b0;
        else ready_next = int'(pix_random[23:16]) < 192;
      end
    endcase
    if (beats_accepted < hold_beats) ready_next = 1'b0;
    pix_ready <= ready_next;
  end

  // ---------------------------------------------------------------------------
  // Reset rules at the streams (C1, P1)
  // ---------------------------------------------------------------------------

  // The reset passes a two-flop synchronizer and then each unit's own copy,
  // so it holds the logic from the third edge after the port falls. No beat
  // may be taken at an edge at which the input is in reset, so coef_ready is
  // judged from the fourth edge on. pix_valid falls at the fourth edge and
  // is judged from the fifth. Both stay low for four edges after the port
  // rises. A pulse of one to three edges is judged the same way, counted
  // from its fall, so reset_edges keeps its count until four edges after
  // the rise.
  always @(posedge core_clk) begin : reset_rules
    int edges;
    if (!core_rst_n) begin
      reset_edges++;
      release_edges = 0;
    end else if (release_edges < 1_000) begin
      release_edges++;
    end

    if (!core_rst_n || release_edges <= 4) begin
      edges = reset_edges + (core_rst_n ? release_edges : 0);
      if (edges >= 4 && coef_ready)
        fail($sformatf("coef_ready high at edge %0d after core_rst_n fell (%0d edges low)", edges, reset_edges));
      if (edges >= 5 && pix_valid)
        fail($sformatf("pix_valid high at edge %0d after core_rst_n fell (%0d edges low)", edges, reset_edges));
    end
    if (core_rst_n && release_edges > 4) reset_edges = 0;
  end

  // ---------------------------------------------------------------------------
  // APB rules
  // ---------------------------------------------------------------------------

  int access_edges = 0;

  always @(posedge apb_pclk) begin : apb_rules
    if (apb_presetn && apb_psel && apb_penable) begin
      if (access_edges == 0 && apb_pready)
        fail($sformatf("APB transfer at 0x%04h completed without a wait state", apb_paddr));
      access_edges = apb_pready ? 0 : access_edges + 1;
    end else begin
      access_edges = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  int apb_transfers  = 0;
  int watch_beats    = 0;
  int watch_pixels   = 0;
  int watch_transfer = 0;
  int quiet_cycles   = 0;

  always @(posedge core_clk) begin : watchdog
    if (beats_accepted != watch_beats || pixels_received != watch_pixels ||
        apb_transfers != watch_transfer || !core_rst_n) begin
      watch_beats    = beats_accepted;
      watch_pixels   = pixels_received;
      watch_transfer = apb_transfers;
      quiet_cycles   = 0;
    end else if (++quiet_cycles > QUIET_LIMIT) begin
      fail($sformatf("watchdog: %0d cycles without progress, %0d of %0d beats taken, %0d of %0d pixels",
                     QUIET_LIMIT, beats_accepted, stream_manual ? stream_limit : beat_count,
                     pixels_received, sink_expected));
    end
    if (cycle > CYCLE_LIMIT) fail($sformatf("watchdog: run exceeds %0d core cycles", CYCLE_LIMIT));
  end

  // ---------------------------------------------------------------------------
  // Stream control
  // ---------------------------------------------------------------------------

  task automatic start_stream(input bit manual, input int limit, input int gate);
    stream_manual = manual;
    stream_limit  = limit;
    apb_gate      = gate;
    stream_on     = 1'b1;
    stream_epoch++;
    while (driver_epoch != stream_epoch) @(posedge core_clk);
  endtask

  task automatic stop_stream();
    stream_on = 1'b0;
    @(posedge core_clk);
  endtask

  task automatic restart_sink(input int expected);
    sink_next = expected;
    sink_epoch++;
    while (sink_seen_epoch != sink_epoch) @(posedge core_clk);
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic send_beats(input int count);
    start_stream(1'b1, count, NO_LIMIT);
    while (beats_accepted != count) @(posedge core_clk);
  endtask

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  logic [31:0] apb_random = 32'h1;
  realtime     apb_done   = -1.0;
  bit          apb_burst  = 1'b0;

  // A transfer starts at the next edge, or at once when now is set (used
  // in the first cycle after a reset). An APB reset cuts it short. A weight
  // load runs its transfers back to back, other transfers leave an idle
  // cycle before half of them.
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, input bit now,
                            output logic [31:0] rdata, output bit error, output bit cut);
    int waits;
    rdata = '0;
    error = 1'b0;
    cut   = 1'b0;
    apb_random = xorshift(apb_random);

    if (now) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = write;
      apb_paddr   = address;
      apb_pwdata  = write ? wdata : apb_random;
      apb_pstrb   = write ? strobe : 4'h0;
      apb_pprot   = apb_random[2:0];
    end else begin
      if (!(apb_done == $realtime && (apb_random[31] || apb_burst))) @(posedge apb_pclk);
      apb_psel    <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite  <= write;
      apb_paddr   <= address;
      apb_pwdata  <= write ? wdata : apb_random;
      apb_pstrb   <= write ? strobe : 4'h0;
      apb_pprot   <= apb_random[2:0];
    end

    @(posedge apb_pclk or negedge apb_presetn);
    if (!apb_presetn) begin
      cut = 1'b1;
    end else begin
      apb_penable <= 1'b1;
      waits = 0;
      forever begin
        @(posedge apb_pclk or negedge apb_presetn);
        if (!apb_presetn) begin
          cut = 1'b1;
          break;
        end
        if (apb_pready) break;
        if (++waits > APB_WAIT_LIMIT)
          fail($sformatf("APB %s at 0x%04h not ready after %0d cycles", write ? "write" : "read", address, waits));
      end
    end

    if (cut) begin
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
    end else begin
      rdata = apb_prdata;
      error = apb_pslverr;
      apb_psel    <= 1'b0;
      apb_penable <= 1'b0;
      apb_transfers++;
    end
    apb_done = $realtime;
  endtask

  task automatic apb_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output bit error);
    logic [31:0] unused;
    bit          cut;
    apb_access(1'b1, address, data, strobe, 1'b0, unused, error, cut);
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] data, output bit error);
    bit cut;
    apb_access(1'b0, address, '0, 4'h0, 1'b0, data, error, cut);
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input bit expect_error, input string what);
    bit error;
    apb_write(address, data, strobe, error);
    if (error != expect_error)
      fail($sformatf("%s: write of %08h to 0x%04h with strobes %04b gave PSLVERR %0b, expected %0b",
                     what, data, address, strobe, error, expect_error));
  endtask

  task automatic read_ok(input logic [15:0] address, output logic [31:0] data, input string what);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("%s: read of 0x%04h gave PSLVERR", what, address));
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data, what);
    if (data !== expected)
      fail($sformatf("%s: read of 0x%04h expected %08h, got %08h", what, address, expected, data));
  endtask

  task automatic expect_read_error(input logic [15:0] address, input string what);
    logic [31:0] data;
    bit          error;
    apb_read(address, data, error);
    if (!error) fail($sformatf("%s: read of 0x%04h returned %08h without PSLVERR", what, address, data));
  endtask

  task automatic poll_idle(input string what, input int limit = POLL_LIMIT);
    logic [31:0] status;
    int          polls;
    polls = 0;
    do begin
      read_ok(REG_STATUS, status, what);
      if (++polls > limit) fail($sformatf("%s: STATUS.IDLE still low after %0d reads", what, polls));
    end while (!status[0]);
  endtask

  // ---------------------------------------------------------------------------
  // Weight store as written by the programs
  // ---------------------------------------------------------------------------

  logic [37:0] weight_model [int];
  int          weight_keys [$];
  logic [13:0] model_weight_address = '0;
  logic [18:0] model_weight_data0   = '0;

  function automatic logic [13:0] next_weight_address(input logic [13:0] address);
    if (address[10:0] != 11'h7FF) return address + 14'd1;
    return {(address[13:11] == 3'd6) ? 3'd0 : address[13:11] + 3'd1, 11'd0};
  endfunction

  task automatic record_weight_write(input logic [15:0] address, input logic [31:0] data);
    case ({address[15:2], 2'b00})
      REG_WEIGHT_ADDR:  model_weight_address = data[13:0];
      REG_WEIGHT_DATA0: model_weight_data0   = data[18:0];
      REG_WEIGHT_DATA1: begin
        if (!weight_model.exists(int'(model_weight_address))) weight_keys.push_back(int'(model_weight_address));
        weight_model[int'(model_weight_address)] = {data[18:0], model_weight_data0};
        model_weight_address = next_weight_address(model_weight_address);
      end
      default: ;
    endcase
  endtask

  task automatic check_weight(input int key, input string what);
    logic [37:0] word;
    word = weight_model[key];
    expect_write(REG_WEIGHT_ADDR, 32'(key), 4'hF, 1'b0, what);
    expect_read(REG_WEIGHT_DATA0, {13'd0, word[18:0]}, $sformatf("%s, macro %0d word %0d", what, key >> 11, key & 2047));
    expect_read(REG_WEIGHT_DATA1, {13'd0, word[37:19]}, $sformatf("%s, macro %0d word %0d", what, key >> 11, key & 2047));
  endtask

  task automatic check_weight_sample(input string what);
    int count;
    count = weight_keys.size();
    check_weight(weight_keys[0], what);
    check_weight(weight_keys[count / 3], what);
    check_weight(weight_keys[(2 * count) / 3], what);
    check_weight(weight_keys[count - 1], what);
  endtask

  // ---------------------------------------------------------------------------
  // APB program of a case
  // ---------------------------------------------------------------------------

  // The weight load that opens a program: its ops, and whether this run has
  // already written every one of its words with the same value.
  function automatic bit weight_op(input int index);
    logic [15:0] address;
    address = {case_ops[index][47:34], 2'b00};
    return case_ops[index][79:56] == 0 && case_ops[index][55:48] == OP_WRITE &&
           (address == REG_WEIGHT_ADDR || address == REG_WEIGHT_DATA0 || address == REG_WEIGHT_DATA1);
  endfunction

  task automatic opening_load(output int count, output bit loaded, output logic [13:0] address,
                              output logic [18:0] data0);
    logic [31:0] data;
    address = model_weight_address;
    data0   = model_weight_data0;
    loaded  = 1'b1;
    count   = 0;
    while (count < op_count && weight_op(count)) begin
      data = case_ops[count][31:0];
      case ({case_ops[count][47:34], 2'b00})
        REG_WEIGHT_ADDR:  address = data[13:0];
        REG_WEIGHT_DATA0: data0   = data[18:0];
        default: begin
          if (!weight_model.exists(int'(address)) || weight_model[int'(address)] != {data[18:0], data0})
            loaded = 1'b0;
          address = next_weight_address(address);
        end
      endcase
      count++;
    end
    if (count == 0) loaded = 1'b0;
  endtask

  // Op i starts once its trigger count of beats is taken, and beat number
  // trigger waits until op i is done, so each op lands at one stream point.
  // A case that follows another in the same run skips a weight load that
  // the run has already made, and sets WEIGHT_ADDR and WEIGHT_DATA0 as the
  // load would have left them.
  task automatic run_program();
    logic [23:0] trigger;
    logic [7:0]  code;
    logic [15:0] address;
    logic [31:0] data, rdata;
    logic [13:0] load_address;
    logic [18:0] load_data0;
    bit          error, loaded;
    string       what;
    int          first, load_ops;

    opening_load(load_ops, loaded, load_address, load_data0);
    first = 0;
    if (loaded) begin
      $display("NOTE %s: weight load of %0d ops skipped, this run has written the same words", case_name, load_ops);
      expect_write(REG_WEIGHT_ADDR, {18'd0, load_address}, 4'hF, 1'b0, "WEIGHT_ADDR after a skipped load");
      record_weight_write(REG_WEIGHT_ADDR, {18'd0, load_address});
      expect_write(REG_WEIGHT_DATA0, {13'd0, load_data0}, 4'hF, 1'b0, "WEIGHT_DATA0 after a skipped load");
      record_weight_write(REG_WEIGHT_DATA0, {13'd0, load_data0});
      first = load_ops;
    end

    // opening weight load with the core clock on the APB edges
    core_on_apb = first < load_ops;
    for (int index = first; index < op_count; index++) begin
      {trigger, code, address, data} = case_ops[index];
      if (index == load_ops) core_on_apb = 1'b0;
      apb_gate = int'(trigger);
      while (beats_accepted < int'(trigger)) @(posedge core_clk);
      what = $sformatf("%s/apb.hex op %0d", case_name, index);
      apb_burst = index < load_ops;
      case (code)
        OP_WRITE: begin
          expect_write(address, data, 4'hF, 1'b0, what);
          record_weight_write(address, data);
        end
        OP_WRITE_ERROR: expect_write(address, data, 4'hF, 1'b1, what);
        OP_READ:        expect_read(address, data, what);
        OP_READ_ERROR:  expect_read_error(address, what);
        OP_READ_ANY:    read_ok(address, rdata, what);
        OP_POLL_IDLE:   poll_idle(what);
        OP_HOLD_READY:  hold_beats = int'(data);
        OP_READY_RATE: begin
          ready_rate = int'(data);
          ready_mode = READY_RATE;
        end
        OP_WAIT_CYCLES: wait_core(int'(data));
        default:        while (pixels_received < int'(data)) @(posedge core_clk);
      endcase
    end
    core_on_apb = 1'b0;
    apb_burst   = 1'b0;
    apb_gate    = NO_LIMIT;
  endtask

  function automatic int first_trigger();
    return (op_count > 0) ? int'(case_ops[0][79:56]) : NO_LIMIT;
  endfunction

  task automatic finish_stream();
    while (!(stream_finished && pixels_received >= sink_expected)) @(posedge core_clk);
    // leftovers would show up here as unexpected pixels
    wait_core(1_000);
    if (pixels_received != sink_expected)
      fail($sformatf("%s: %0d pixels received, %0d expected", case_name, pixels_received, sink_expected));
  endtask

  task automatic run_case(input int ready, input int coef);
    ready_mode = ready;
    coef_mode  = coef;
    hold_beats = 0;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, first_trigger());
    run_program();
    finish_stream();
  endtask

  task automatic check_clean_end();
    if (case_has_errors) return;
    poll_idle("end of run");
    expect_read(REG_ERROR, 32'd0, "ERROR after an error-free stream");
  endtask

  // ---------------------------------------------------------------------------
  // Test: workload
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    longint cycles;
    load_case("workload");
    run_case(READY_HIGH, COEF_FULL);
    if (pixel_count == 0) fail("workload delivers no pixel");
    if (coef_idle_cycles != 0)
      fail($sformatf("coef_valid was idle for %0d cycles inside the measured span", coef_idle_cycles));
    cycles = last_pixel_cycle - first_accept_cycle + 1;
    if (!failed) begin
      $display("FIGURE cycles_per_pixel %0.3f", real'(cycles) / real'(pixel_count));
      $display("FIGURE cycles %0d", cycles);
      $display("FIGURE traffic_start_ns %0.3f", first_accept_ns);
      $display("FIGURE traffic_end_ns %0.3f", last_pixel_ns);
    end
    check_clean_end();
  endtask

  // ---------------------------------------------------------------------------
  // Test: strategies
  // ---------------------------------------------------------------------------

  // Each varblock is charged the cycles from the previous varblock's last
  // pixel (the first beat for the first one) to its own last pixel.
  task automatic test_strategies();
    longint strategy_cycles [32];
    longint strategy_pixels [32];
    longint start;
    int     code;
    load_case("strategies");
    run_case(READY_HIGH, COEF_FULL);
    if (blocks_received != block_count)
      fail($sformatf("%0d varblocks received, %0d expected", blocks_received, block_count));
    for (code = 0; code < 32; code++) begin
      strategy_cycles[code] = 0;
      strategy_pixels[code] = 0;
    end
    start = first_accept_cycle;
    for (int block = 0; block < block_count; block++) begin
      code = int'(case_blocks[block][28:24]);
      strategy_cycles[code] += block_end_cycle[block] - start;
      strategy_pixels[code] += longint'(case_blocks[block][15:0]);
      start = block_end_cycle[block];
    end
    for (code = 0; code < 32; code++)
      if (strategy_pixels[code] > 0 && !failed)
        $display("STRATEGY %0d cycles_per_pixel %0.2f", code,
                 real'(strategy_cycles[code]) / real'(strategy_pixels[code]));
    check_clean_end();
  endtask

  // ---------------------------------------------------------------------------
  // Test: frames
  // ---------------------------------------------------------------------------

  task automatic test_frames();
    load_case("frames");
    if (header_wait_end.num() == 0) fail("frames commits no copy that a frame in flight still uses");
    foreach (hold_headers[index])
      $display("NOTE pix_ready held low from pixel %0d until the frame header at beat %0d is offered",
               hold_froms[index], hold_headers[index]);
    run_case(READY_FRAMES, COEF_FULL);
    if (overwrite_waits == 0)
      fail("no committing frame header met pixels of the copy it overwrites");
    $display("NOTE frame headers that met their copy in use: %0d", overwrite_waits);
    check_clean_end();

    // A frame header held in the input by an abort drain, with a commit
    // written meanwhile. The case's own ops drive pix_ready.
    load_case("held_header");
    run_case(READY_HIGH, COEF_FULL);
  endtask

  // ---------------------------------------------------------------------------
  // Test: registers
  // ---------------------------------------------------------------------------

  task automatic test_registers();
    logic [31:0] model, pattern, value, status, control;
    logic [31:0] snapshot [STAGING_COUNT + 2];
    logic [3:0]  strobes [11];
    logic [15:0] unmapped [12];
    logic [15:0] read_only [3];
    bit          copy;

    load_case("registers");
    run_case(READY_HIGH, COEF_FULL);

    // unaligned addresses
    for (int offset = 1; offset < 4; offset++)
      expect_read(REG_ID + 16'(offset), ID_VALUE, "ID at an unaligned address");

    // byte strobes
    strobes = '{4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h6, 4'hC, 4'hF, 4'h0, 4'h5, 4'hA};
    for (int index = 0; index <= STAGING_COUNT; index++) begin
      logic [15:0] address;
      logic [31:0] mask;
      address = (index < STAGING_COUNT) ? staging_address(index) : REG_WEIGHT_ADDR;
      mask    = (index < STAGING_COUNT) ? staging_mask(index) : 32'h0000_3FFF;
      read_ok(address, model, "strobe test");
      foreach (strobes[s]) begin
        apb_random = xorshift(apb_random);
        pattern = apb_random;
        expect_write(address, pattern, strobes[s], 1'b0, "strobe test");
        model = merge_strobes(model, pattern, strobes[s]) & mask;
        expect_read(address, model, $sformatf("after strobes %04b", strobes[s]));
      end
    end

    // read-only registers
    read_only = '{REG_ID, REG_STATUS, REG_ERROR_TAG};
    foreach (read_only[r]) begin
      read_ok(read_only[r], value, "read-only register");
      expect_write(read_only[r], 32'hFFFF_FFFF, 4'hF, 1'b1, "write to a read-only register");
      expect_read(read_only[r], value, "read-only register after a write");
    end

    // unmapped addresses
    for (int index = 0; index < STAGING_COUNT; index++) read_ok(staging_address(index), snapshot[index], "snapshot");
    read_ok(REG_CONTROL, snapshot[STAGING_COUNT], "snapshot");
    read_ok(REG_WEIGHT_ADDR, snapshot[STAGING_COUNT + 1], "snapshot");
    unmapped = '{16'h0020, 16'h0024, 16'h0038, 16'h003C, 16'h007C, 16'h0080,
                 16'h00FC, 16'h0104, 16'h0140, 16'h1040, 16'h8004, 16'hFFFC};
    foreach (unmapped[u]) begin
      expect_read_error(unmapped[u], "unmapped address");
      expect_write(unmapped[u], 32'h000A_BCDE, 4'hF, 1'b1, "unmapped address");
    end
    for (int index = 0; index < STAGING_COUNT; index++)
      expect_read(staging_address(index), snapshot[index], "staging register after unmapped writes");
    expect_read(REG_CONTROL, snapshot[STAGING_COUNT], "CONTROL after unmapped writes");
    expect_read(REG_WEIGHT_ADDR, snapshot[STAGING_COUNT + 1], "WEIGHT_ADDR after unmapped writes");

    // CONTROL
    read_ok(REG_CONTROL, control, "CONTROL");
    expect_write(REG_CONTROL, 32'h2, 4'hE, 1'b0, "CONTROL");
    expect_read(REG_CONTROL, control, "CONTROL after a write without byte 0");
    expect_write(REG_CONTROL, 32'h2, 4'h1, 1'b0, "CONTROL");
    control = (control & 32'h1) | 32'h2;
    expect_read(REG_CONTROL, control, "CONTROL.PARITY_INVERT set");
    expect_write(REG_CONTROL, 32'h0, 4'hF, 1'b0, "CONTROL");
    control = control & 32'h1;
    expect_read(REG_CONTROL, control, "CONTROL.PARITY_INVERT cleared, COMMIT kept");
    expect_write(REG_CONTROL, 32'h1, 4'hF, 1'b0, "CONTROL");
    expect_read(REG_CONTROL, 32'h1, "CONTROL.COMMIT set");
    expect_write(REG_CONTROL, 32'h0, 4'hF, 1'b0, "CONTROL");
    expect_read(REG_CONTROL, 32'h1, "CONTROL.COMMIT after writing 0");

    // weight port
    poll_idle("weight port");
    expect_write(REG_WEIGHT_ADDR, 32'h37FF, 4'hF, 1'b0, "weight port");
    expect_write(REG_WEIGHT_DATA0, 32'h7FFFF, 4'hF, 1'b0, "weight port");
    expect_write(REG_WEIGHT_DATA0, 32'h12345, 4'h1, 1'b0, "weight port");
    expect_write(REG_WEIGHT_DATA0, 32'h00000, 4'h0, 1'b0, "weight port");
    expect_write(REG_WEIGHT_DATA1, 32'h2AAAA, 4'hF, 1'b0, "weight port");
    expect_read(REG_WEIGHT_ADDR, 32'h0000, "WEIGHT_ADDR after macro 6 word 2047");
    expect_write(REG_WEIGHT_ADDR, 32'h37FF, 4'hF, 1'b0, "weight port");
    expect_read(REG_WEIGHT_DATA0, 32'h7FF45, "WEIGHT_DATA0 written with byte 0 only");
    expect_read(REG_WEIGHT_DATA1, 32'h2AAAA, "WEIGHT_DATA1 read-back");
    expect_read(REG_WEIGHT_ADDR, 32'h37FF, "WEIGHT_ADDR after weight reads");
    expect_write(REG_WEIGHT_ADDR, 32'h17FF, 4'hF, 1'b0, "weight port");
    expect_write(REG_WEIGHT_DATA0, 32'h55555, 4'hF, 1'b0, "weight port");
    expect_write(REG_WEIGHT_DATA1, 32'h0F0F0, 4'hF, 1'b0, "weight port");
    expect_read(REG_WEIGHT_ADDR, 32'h1800, "WEIGHT_ADDR after macro 2 word 2047");
    expect_write(REG_WEIGHT_ADDR, 32'h17FF, 4'hF, 1'b0, "weight port");
    expect_read(REG_WEIGHT_DATA0, 32'h55555, "WEIGHT_DATA0 read-back");
    expect_read(REG_WEIGHT_DATA1, 32'h0F0F0, "WEIGHT_DATA1 read-back");
    expect_write(REG_WEIGHT_ADDR, 32'h2064, 4'hF, 1'b0, "weight port");
    for (int word = 0; word < 4; word++) begin
      expect_write(REG_WEIGHT_DATA0, 32'h01000 * word + 32'h00123, 4'hF, 1'b0, "weight run");
      expect_write(REG_WEIGHT_DATA1, 32'h40000 - 32'h00321 * word, 4'hF, 1'b0, "weight run");
    end
    expect_read(REG_WEIGHT_ADDR, 32'h2068, "WEIGHT_ADDR after four weight writes");
    for (int word = 0; word < 4; word++) begin
      expect_write(REG_WEIGHT_ADDR, 32'h2064 + word, 4'hF, 1'b0, "weight run");
      expect_read(REG_WEIGHT_DATA0, 32'h01000 * word + 32'h00123, "weight run read-back");
      expect_read(REG_WEIGHT_DATA1, 32'h40000 - 32'h00321 * word, "weight run read-back");
    end
    expect_write(REG_WEIGHT_ADDR, 32'h3805, 4'hF, 1'b0, "weight port");
    expect_write(REG_WEIGHT_DATA1, 32'h11111, 4'hF, 1'b1, "weight write to macro 7");
    expect_read_error(REG_WEIGHT_DATA0, "weight read from macro 7");
    expect_read_error(REG_WEIGHT_DATA1, "weight read from macro 7");
    expect_read(REG_WEIGHT_ADDR, 32'h3805, "WEIGHT_ADDR after macro 7 accesses");

    // errors raised by the stream, with COMMIT still marked
    expect_write(REG_WEIGHT_ADDR, 32'h0, 4'hF, 1'b0, "weight port");
    expect_write(REG_ERROR, 32'h1F, 4'hF, 1'b0, "ERROR clear");
    expect_read(REG_ERROR, 32'h0, "ERROR cleared");
    read_ok(REG_STATUS, status, "STATUS");
    copy = !status[1];
    manual_beats[0] = frame_beat(1'b1);
    send_beats(1);
    poll_idle("frame header");
    expect_read(REG_CONTROL, 32'h0, "CONTROL.COMMIT after the frame header");
    expect_read(REG_STATUS, {29'd0, 1'b1, copy, 1'b1}, "STATUS after a committing bypass frame header");

    manual_beats[0] = varblock_beat(5'd0, 15'h1234);
    for (int index = 1; index <= 10; index++) manual_beats[index] = coef_beat(16'(index), 16'(-index));
    send_beats(11);
    wait_core(50);
    expect_read(REG_STATUS, {29'd0, 1'b1, copy, 1'b0}, "STATUS with a varblock open");
    expect_write(REG_WEIGHT_DATA1, 32'h0, 4'hF, 1'b1, "weight write while busy");
    expect_read_error(REG_WEIGHT_DATA0, "weight read while busy");

    manual_beats[0] = frame_beat(1'b0);
    manual_beats[1] = {4'h5, 60'h0};
    manual_beats[2] = coef_beat(16'h0100, 16'h0200);
    manual_beats[3] = varblock_beat(5'd1, 15'h0321);
    manual_beats[4] = coef_beat(16'h0001, 16'h0002);
    manual_beats[5] = coef_beat(16'h0003, 16'h0004);
    send_beats(6);
    poll_idle("after error beats");

    // This run loads no weight, so the open DCT8 read whatever the store
    // held and may have raised PARITY. That bit is cleared before the test.
    read_ok(REG_ERROR, value, "ERROR after error beats");
    if ((value & ~ERROR_PARITY) != (ERROR_ABORT | ERROR_STRATEGY | ERROR_BEAT | ERROR_WEIGHT))
      fail($sformatf("ERROR after error beats: read %08h, expected 0000001b with PARITY free", value));
    expect_write(REG_ERROR, ERROR_PARITY, 4'hF, 1'b0, "ERROR");
    expect_read(REG_ERROR, ERROR_ABORT | ERROR_STRATEGY | ERROR_BEAT | ERROR_WEIGHT, "ERROR after clearing PARITY");
    expect_read(REG_ERROR_TAG, 32'h0321, "ERROR_TAG after error beats");
    expect_read(REG_STATUS, {29'd0, 1'b0, copy, 1'b1}, "STATUS after a plain frame header");

    // W1C
    expect_write(REG_ERROR, 32'h1F, 4'h0, 1'b0, "ERROR");
    expect_read(REG_ERROR, 32'h1B, "ERROR after a write without strobes");
    expect_write(REG_ERROR, 32'hFFFF_FFE0, 4'hF, 1'b0, "ERROR");
    expect_read(REG_ERROR, 32'h1B, "ERROR after writing unlisted bits");
    expect_write(REG_ERROR, 32'h01, 4'h1, 1'b0, "ERROR");
    expect_read(REG_ERROR, 32'h1A, "ERROR after clearing ABORT");
    expect_write(REG_ERROR, 32'h1A, 4'hF, 1'b0, "ERROR");
    expect_read(REG_ERROR, 32'h00, "ERROR after clearing the rest");
    expect_read(REG_ERROR_TAG, 32'h0321, "ERROR_TAG after ERROR is cleared");

    // Two DCT64X64 varblocks, each aborted. The second header can only be
    // taken once the first abort has freed both pixel halves.
    manual_beats[0]  = varblock_beat(5'd18, 15'h0640);
    manual_beats[11] = varblock_beat(5'd18, 15'h0641);
    manual_beats[22] = frame_beat(1'b0);
    for (int index = 1; index <= 10; index++) begin
      manual_beats[index]      = coef_beat(16'(3 * index), 16'(index));
      manual_beats[index + 11] = coef_beat(16'(index), 16'(-index));
    end
    start_stream(1'b1, 23, NO_LIMIT);
    while (beats_accepted == 0) @(posedge core_clk);
    poll_idle("after two DCT64X64 aborts", ABORT_POLLS);
    if (beats_accepted != 23)
      fail($sformatf("idle after two DCT64X64 aborts with %0d of 23 beats taken", beats_accepted));
    read_ok(REG_ERROR, value, "ERROR after two DCT64X64 aborts");
    if ((value & ~ERROR_PARITY) != ERROR_ABORT)
      fail($sformatf("ERROR after two DCT64X64 aborts: read %08h, expected 00000001 with PARITY free", value));
    expect_read(REG_ERROR_TAG, 32'h0641, "ERROR_TAG after two DCT64X64 aborts");
    expect_write(REG_ERROR, 32'h1F, 4'hF, 1'b0, "ERROR");
    expect_read(REG_STATUS, {29'd0, 1'b0, copy, 1'b1}, "STATUS after two DCT64X64 aborts");

    // two commits before one header make one
    expect_write(REG_CONTROL, 32'h1, 4'hF, 1'b0, "CONTROL");
    expect_write(REG_CONTROL, 32'h1, 4'hF, 1'b0, "CONTROL");
    manual_beats[0] = frame_beat(1'b0);
    send_beats(1);
    poll_idle("second commit");
    copy = !copy;
    expect_read(REG_STATUS, {29'd0, 1'b0, copy, 1'b1}, "STATUS after a double commit");
    expect_read(REG_CONTROL, 32'h0, "CONTROL.COMMIT after the second header");

    // a header right behind the one that takes a commit must not take it again
    expect_write(REG_CONTROL, 32'h1, 4'hF, 1'b0, "CONTROL");
    manual_beats[0] = frame_beat(1'b0);
    manual_beats[1] = frame_beat(1'b1);
    send_beats(2);
    poll_idle("back-to-back frame headers");
    copy = !copy;
    expect_read(REG_STATUS, {29'd0, 1'b1, copy, 1'b1}, "STATUS after a committing header and a plain one");
    expect_read(REG_CONTROL, 32'h0, "CONTROL.COMMIT after back-to-back frame headers");
    wait_core(200);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset sequences
  // ---------------------------------------------------------------------------

  // Assert the core reset the given core cycles into the access phase of an
  // APB transfer. Up to 16 cycles the transfer cannot have completed at a
  // 10 ns pclk, early or late with respect to the request.
  task automatic core_reset_during(input bit write, input logic [15:0] address, input logic [31:0] data,
                                   input int delay, output logic [31:0] rdata, output bit error,
                                   output bit pixels_waiting);
    bit cut;
    pixels_waiting = 1'b0;
    fork
      apb_access(write, address, data, 4'hF, 1'b0, rdata, error, cut);
      begin
        while (!(apb_psel && apb_penable)) @(posedge core_clk);
        wait_core(delay);
        #(core_period * 0.4);
        pixels_waiting = pix_valid;
        core_rst_n = 1'b0;
      end
    join
    stop_stream();
    wait_core(2);
    sink_silent = 1'b1;
    restart_sink(0);
  endtask

  // Release the core reset and, in the first cycle after it, offer a frame
  // header and start an APB read.
  task automatic core_reset_release();
    logic [31:0] rdata;
    bit          error, cut;
    int          tries;
    manual_beats[0] = frame_beat(1'b0);
    @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    fork
      start_stream(1'b1, 1, NO_LIMIT);
      apb_access(1'b0, REG_ID, '0, 4'h0, 1'b1, rdata, error, cut);
    join
    tries = 1;
    while (error) begin
      if (rdata != 0) fail($sformatf("read with PSLVERR after core reset returned %08h", rdata));
      if (++tries > 10) fail("APB reads still fail 10 transfers after the core reset");
      apb_read(REG_ID, rdata, error);
    end
    if (rdata != ID_VALUE) fail($sformatf("first ID read after core reset returned %08h", rdata));
    while (beats_accepted != 1) @(posedge core_clk);
    wait_core(400);
    sink_silent = 1'b0;
    model_weight_address = '0;
    model_weight_data0   = '0;
  endtask

  // A core reset of two cycles while the output is stalled. The converter
  // pipeline moves one stage in the second cycle, so pix_data shows the
  // pixel that sat one stage behind the last, and keeps it while pix_valid
  // is low. In the first cycle the row buffers load the pixel store's last
  // read word, and in the second one sample of it enters stage 0. That
  // sample leaves just ahead of the next varblock's first pixel.
  task automatic short_core_reset();
    logic [47:0] ahead;
    int          stalled_pixels;
    bit          found;

    load_case("short_reset");
    stalled_pixels = int'(case_blocks[0][15:0]);
    ready_mode = READY_LOW;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, first_trigger());
    run_program();
    while (!pix_valid) @(posedge core_clk);
    wait_core(40);

    @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    stop_stream();
    wait_core(3);
    sink_silent = 1'b1;
    restart_sink(0);
    model_weight_address = '0;
    model_weight_data0   = '0;

    // pixel 3 held while invalid
    repeat (20) begin
      if (pix_valid || pix_data !== case_pixels[3][47:0])
        fail($sformatf("after a two-cycle core reset pix_valid %0b pix_data %012h, expected pixel 3 %012h",
                       pix_valid, pix_data, case_pixels[3][47:0]));
      @(posedge core_clk);
    end

    // sample ahead of the next first pixel, Y and X as in bypass
    sink_silent = 1'b0;
    ready_mode  = READY_HIGH;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, NO_LIMIT);
    ahead = pix_data;
    while (!pix_valid) begin
      ahead = pix_data;
      @(posedge core_clk);
    end
    found = 1'b0;
    for (int pixel = 0; pixel < stalled_pixels; pixel++)
      if (case_pixels[pixel][31:0] == ahead[31:0]) found = 1'b1;
    if (!found)
      fail($sformatf("pix_data %012h ahead of the first pixel after a two-cycle core reset: %s",
                     ahead, "Y and X match no pixel of the stalled varblock"));
    finish_stream();
    check_clean_end();
  endtask

  task automatic check_reset_values();
    expect_read(REG_ID, ID_VALUE, "ID after core reset");
    expect_read(REG_CONTROL, 32'h0, "CONTROL after core reset");
    expect_read(REG_STATUS, 32'h1, "STATUS after core reset and a plain frame header");
    expect_read(REG_ERROR, 32'h0, "ERROR after core reset");
    expect_read(REG_ERROR_TAG, 32'h0, "ERROR_TAG after core reset");
    expect_read(REG_WEIGHT_ADDR, 32'h0, "WEIGHT_ADDR after core reset");
    for (int index = 0; index < STAGING_COUNT; index++)
      expect_read(staging_address(index), staging_default(index), "staging register after core reset");
  endtask

  // ---------------------------------------------------------------------------
  // Test: core_reset
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    logic [31:0] rdata;
    logic [37:0] word;
    bit          error, waiting;
    int          key;

    load_case("after_reset");
    if (pixel_count == 0) fail("after_reset delivers no pixel");
    run_case(READY_HIGH, COEF_FULL);
    if (weight_keys.size() == 0) fail("after_reset loads no weight, so kept weights cannot be shown");

    // reset with pixels waiting and an APB read in flight
    ready_mode = READY_LOW;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, NO_LIMIT);
    while (!pix_valid) @(posedge core_clk);
    wait_core(40);
    core_reset_during(1'b0, REG_ID, '0, 14, rdata, error, waiting);
    if (!waiting) fail("no pixel was waiting when the core reset rose");
    if (error ? rdata != 0 : rdata != ID_VALUE)
      fail($sformatf("ID read cut by core reset returned %08h with PSLVERR %0b", rdata, error));
    ready_mode = READY_RANDOM;
    repeat (5) @(posedge apb_pclk);
    apb_read(REG_ID, rdata, error);
    if (!error || rdata != 0)
      fail($sformatf("ID read during core reset returned %08h with PSLVERR %0b", rdata, error));
    expect_write(REG_MATRIX0, 32'h12345, 4'hF, 1'b1, "write during core reset");
    repeat (2) @(posedge apb_pclk);
    core_reset_release();
    check_reset_values();
    check_weight_sample("weight after core reset");

    // reset with a weight write in flight
    ready_mode = READY_HIGH;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, NO_LIMIT);
    while (beats_accepted < beat_count / 3) @(posedge core_clk);
    key  = weight_keys[weight_keys.size() / 2];
    word = weight_model[key];
    expect_write(REG_WEIGHT_ADDR, 32'(key), 4'hF, 1'b0, "weight address while busy");
    expect_write(REG_WEIGHT_DATA0, {13'd0, ~word[18:0]}, 4'hF, 1'b0, "weight data while busy");
    if (stream_finished) fail("after_reset ended before the second core reset");
    core_reset_during(1'b1, REG_WEIGHT_DATA1, {13'd0, ~word[37:19]}, 3, rdata, error, waiting);
    if (!error) fail("weight write while busy and cut by core reset completed without PSLVERR");
    repeat (4) @(posedge apb_pclk);
    core_reset_release();
    expect_read(REG_WEIGHT_ADDR, 32'h0, "WEIGHT_ADDR after core reset");
    check_weight(key, "weight written while busy");
    check_weight_sample("weight after core reset");

    // resets swept across the handshake of an ID read, each after a read of
    // other data so that a stale answer shows
    for (int delay = 4; delay <= 24; delay += 2) begin
      expect_read(REG_MATRIX0, staging_default(0), "MATRIX0 before a cut read");
      core_reset_during(1'b0, REG_ID, '0, delay, rdata, error, waiting);
      if (error ? rdata != 0 : rdata != ID_VALUE)
        fail($sformatf("ID read cut by core reset %0d cycles in returned %08h with PSLVERR %0b", delay, rdata, error));
      repeat (3) @(posedge apb_pclk);
      core_reset_release();
    end

    // the stream again, on the kept weights
    ready_mode = READY_RANDOM;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, NO_LIMIT);
    finish_stream();
    check_clean_end();

    short_core_reset();
    weight_access_resets();
    coef_ready_at_reset();
  endtask

  // ---------------------------------------------------------------------------
  // Core resets against weight accesses and the coefficient input
  // ---------------------------------------------------------------------------

  localparam logic [13:0] KEPT_WORD    = 14'h0000;
  localparam logic [13:0] WRITTEN_WORD = 14'h1A5A;
  localparam logic [13:0] READ_WORD    = 14'h19F4;

  // After a core reset the core's reset handshake (two synchronizers each
  // way) may refuse transfers for about 16 APB cycles, so reads are retried.
  task automatic await_core_answer(input string what);
    logic [31:0] rdata;
    bit          error;
    int          tries;
    tries = 0;
    do begin
      apb_read(REG_ID, rdata, error);
      if (error && rdata != 0) fail($sformatf("%s: ID read with PSLVERR returned %08h", what, rdata));
      if (++tries > 8) fail($sformatf("%s: ID reads still fail %0d transfers after the core reset", what, tries));
    end while (error);
    if (rdata != ID_VALUE) fail($sformatf("%s: first ID read after the core reset returned %08h", what, rdata));
  endtask

  task automatic write_weight(input logic [13:0] key, input logic [37:0] word, input string what);
    expect_write(REG_WEIGHT_ADDR, 32'(key), 4'hF, 1'b0, what);
    record_weight_write(REG_WEIGHT_ADDR, 32'(key));
    expect_write(REG_WEIGHT_DATA0, {13'd0, word[18:0]}, 4'hF, 1'b0, what);
    record_weight_write(REG_WEIGHT_DATA0, {13'd0, word[18:0]});
    expect_write(REG_WEIGHT_DATA1, {13'd0, word[37:19]}, 4'hF, 1'b0, what);
    record_weight_write(REG_WEIGHT_DATA1, {13'd0, word[37:19]});
  endtask

  // A weight write of WEIGHT_DATA1 or read of WEIGHT_DATA0 with a core
  // reset of the given width, falling 0.3 ns into its setup or its access
  // phase.
  task automatic weight_access_cut(input bit write, input bit access_phase, input real width,
                                   input logic [31:0] data, output logic [31:0] rdata, output bit error);
    bit cut;
    repeat (2) @(posedge apb_pclk);
    fork
      apb_access(write, write ? REG_WEIGHT_DATA1 : REG_WEIGHT_DATA0, data, 4'hF, 1'b0, rdata, error, cut);
      begin
        if (access_phase) @(posedge apb_penable);
        else              @(posedge apb_psel);
        #0.3 core_rst_n = 1'b0;
        #(width) core_rst_n = 1'b1;
      end
    join
    model_weight_address = '0;
    model_weight_data0   = '0;
  endtask

  // Core resets from the shortest that the synchronizer is sure to take
  // (one period and 0.1 ns) to 15 cycles, in weight writes and reads. Each
  // transfer must fail, the store must be left as it was, and the APB side
  // must answer normally again. The words are restored at the end.
  task automatic weight_access_resets();
    logic [13:0] keys [3];
    logic [37:0] saved [int];
    logic [31:0] rdata;
    int          cycles [6];
    bit          error, write, access_phase;
    real         width;
    string       what, kind, phase;

    keys   = '{KEPT_WORD, WRITTEN_WORD, READ_WORD};
    cycles = '{1, 2, 3, 4, 8, 15};
    foreach (keys[index])
      if (weight_model.exists(int'(keys[index]))) saved[int'(keys[index])] = weight_model[int'(keys[index])];

    poll_idle("weight access resets");
    write_weight(KEPT_WORD,    {19'h22222, 19'h11111}, "kept word");
    write_weight(WRITTEN_WORD, {19'h2D2D2, 19'h4B4B4}, "word of the cut write");
    write_weight(READ_WORD,    {19'h44444, 19'h33333}, "word of the cut read");

    for (int trial = 0; trial < 24; trial++) begin
      write        = trial < 12;
      access_phase = (trial / 6) % 2 == 1;
      width        = core_period * cycles[trial % 6] + ((trial % 6 == 0) ? 0.1 : 0.0);
      kind  = write ? "write" : "read";
      phase = access_phase ? "access" : "setup";
      what  = $sformatf("weight %s with a %0.3f ns core reset in its %s phase", kind, width, phase);

      if (write) begin
        expect_write(REG_WEIGHT_ADDR, 32'(WRITTEN_WORD), 4'hF, 1'b0, what);
        expect_write(REG_WEIGHT_DATA0, 32'h55555, 4'hF, 1'b0, what);
      end else begin
        expect_write(REG_WEIGHT_ADDR, 32'(READ_WORD), 4'hF, 1'b0, what);
      end
      weight_access_cut(write, access_phase, width, 32'h66666, rdata, error);
      if (!error || rdata != 0)
        fail($sformatf("%s completed with PSLVERR %0b and data %08h", what, error, rdata));

      await_core_answer(what);
      expect_read(REG_WEIGHT_ADDR, 32'h0, what);
      check_weight(int'(KEPT_WORD), what);
      check_weight(int'(write ? WRITTEN_WORD : READ_WORD), what);
      model_weight_address = write ? WRITTEN_WORD : READ_WORD;
    end

    foreach (saved[key]) write_weight(14'(key), saved[key], "restore after the weight access resets");
  endtask

  // Frame headers offered in every cycle to an idle tile, and a core reset
  // of 40 cycles falling at eight phases of the core clock. The reset rules
  // check coef_ready at every edge.
  task automatic coef_ready_at_reset();
    for (int index = 0; index < MANUAL_BEATS; index++) manual_beats[index] = frame_beat(1'b0);
    poll_idle("coef_ready against a core reset");

    for (int phase = 0; phase < 8; phase++) begin
      start_stream(1'b1, NO_LIMIT, NO_LIMIT);
      wait_core(8);
      if (!(coef_valid && coef_ready) || beats_accepted < 4)
        fail($sformatf("before a core reset the idle tile took %0d frame headers in 8 cycles, coef_ready %0b",
                       beats_accepted, coef_ready));
      #(core_period * (real'(phase) + 0.5) / 8.0) core_rst_n = 1'b0;
      wait_core(40);
      #(core_period * 0.37) core_rst_n = 1'b1;
      wait_core(8);
      stop_stream();
    end

    await_core_answer("coef_ready against a core reset");
    model_weight_address = '0;
    model_weight_data0   = '0;
  endtask

  // ---------------------------------------------------------------------------
  // Test: apb_reset
  // ---------------------------------------------------------------------------

  // Cut an APB transfer with an APB reset in its second access cycle, hold
  // the reset until the core has delivered a pixel, then start a transfer in
  // the first cycle after the release.
  task automatic apb_reset_during(input bit write, input logic [15:0] address, input logic [31:0] data,
                                  input logic [15:0] next_address,
                                  output logic [31:0] rdata, output bit error);
    bit cut;
    int pixels_before, held;
    fork
      apb_access(write, address, data, 4'hF, 1'b0, rdata, error, cut);
      begin
        do @(posedge apb_pclk); while (!(apb_psel && apb_penable));
        #(apb_period * 0.13) apb_presetn = 1'b0;
      end
    join
    if (!cut) fail($sformatf("transfer at 0x%04h completed before the APB reset", address));
    pixels_before = pixels_received;
    held = 0;
    do begin
      @(posedge apb_pclk);
      if (++held > 2_000) fail("no pixel delivered during the APB reset");
    end while (held < 4 || pixels_received == pixels_before);
    #(apb_period * 0.33) apb_presetn = 1'b1;
    apb_access(1'b0, next_address, '0, 4'h0, 1'b1, rdata, error, cut);
  endtask

  // An APB reset that falls in the setup phase of a weight write. The master
  // takes the reset through two flops, as the tile does, so the transfer
  // still reaches its access phase and the tile raises a request that the
  // reset drops one APB cycle later, while the core is still writing.
  task automatic apb_reset_in_setup(input logic [15:0] address, input logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b1;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= 4'hF;
    #(apb_period * 0.4) apb_presetn = 1'b0;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    @(posedge apb_pclk);
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    repeat (6) @(posedge apb_pclk);
    #(apb_period * 0.33) apb_presetn = 1'b1;
    apb_done = -1.0;
  endtask

  // An APB reset in the access of a weight read, with the core clock slowed
  // to 100 ns. The request falls after the core has entered ACCESS, and the
  // next transfer raises it again before weight_done, so the core must drop
  // the cut read and serve the new one. At the specified clocks the APB
  // side's settle time keeps the new request out of the access.
  task automatic apb_reset_in_slow_access(input int key);
    logic [31:0] rdata;
    bit          error, cut;
    real         fast_high, fast_low;

    expect_write(REG_WEIGHT_ADDR, 32'(key), 4'hF, 1'b0, "weight address before a slow read");
    fast_high = core_high;
    fast_low  = core_low;
    @(posedge core_clk);
    core_high = 50.0;
    core_low  = 50.0;
    wait_core(2);

    // The core enters ACCESS at the eighth core edge after the request
    // rises and sees weight_done at the thirteenth. The request falls
    // after the seventh and stays low for about 100 ns.
    fork
      apb_access(1'b0, REG_WEIGHT_DATA0, '0, 4'h0, 1'b0, rdata, error, cut);
      begin
        do @(posedge apb_pclk); while (!(apb_psel && apb_penable));
        wait_core(7);
        #(apb_period * 0.2) apb_presetn = 1'b0;
        repeat (3) @(posedge apb_pclk);
        #(apb_period * 0.33) apb_presetn = 1'b1;
      end
    join
    if (!cut) fail("weight read completed before the APB reset");
    apb_access(1'b0, REG_ID, '0, 4'h0, 1'b1, rdata, error, cut);
    if (error || rdata != ID_VALUE)
      fail($sformatf("ID read after an APB reset in a slow weight read returned %08h with PSLVERR %0b",
                     rdata, error));

    @(posedge core_clk);
    core_high = fast_high;
    core_low  = fast_low;
    wait_core(2);
    check_weight(key, "weight after a cut slow read");
    model_weight_address = 14'(key);
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata, saved;
    logic [37:0] word;
    bit          error;
    int          key;

    // The resets ride on a second pass of random gaps on both streams.
    load_case("stalls");
    ready_mode = READY_RANDOM;
    coef_mode  = COEF_GAPS;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, first_trigger());
    run_program();
    if (weight_keys.size() == 0) fail("stalls loads no weight");

    // read cut short
    while (beats_accepted < beat_count / 4) @(posedge core_clk);
    if (stream_finished) fail("stalls ended before the first APB reset");
    read_ok(REG_MATRIX8, saved, "MATRIX8");
    expect_write(REG_MATRIX8, 32'h0ABCD, 4'hF, 1'b0, "MATRIX8");
    apb_reset_during(1'b0, REG_ID, '0, REG_ID, rdata, error);
    if (error || rdata != ID_VALUE)
      fail($sformatf("first read after APB reset returned %08h with PSLVERR %0b", rdata, error));
    expect_read(REG_MATRIX8, 32'h0ABCD, "MATRIX8 kept through the APB reset");

    // weight write cut short
    while (beats_accepted < (3 * beat_count) / 5) @(posedge core_clk);
    if (stream_finished) fail("stalls ended before the second APB reset");
    key  = weight_keys[0];
    word = weight_model[key];
    expect_write(REG_WEIGHT_ADDR, 32'(key), 4'hF, 1'b0, "weight address while busy");
    expect_write(REG_WEIGHT_DATA0, {13'd0, ~word[18:0]}, 4'hF, 1'b0, "weight data while busy");
    apb_reset_during(1'b1, REG_WEIGHT_DATA1, {13'd0, ~word[37:19]}, REG_ERROR, rdata, error);
    if (error || (rdata & ~ERROR_WEIGHT) != 0)
      fail($sformatf("first ERROR read after APB reset returned %08h with PSLVERR %0b", rdata, error));

    finish_stream();
    poll_idle("end of stalls");
    check_weight(key, "weight written while busy");
    read_ok(REG_ERROR, rdata, "ERROR");
    if ((rdata & ~ERROR_WEIGHT) != 0) fail($sformatf("ERROR reads %08h after the APB resets", rdata));
    expect_write(REG_ERROR, 32'h1F, 4'hF, 1'b0, "ERROR clear");
    expect_read(REG_ERROR, 32'h0, "ERROR cleared");
    expect_write(REG_MATRIX8, saved, 4'hF, 1'b0, "MATRIX8 restore");

    // idle weight writes cut in their setup phase, at four phases of the
    // two clocks; each takes effect whole or not at all
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [37:0] stored;
      logic [13:0] next;
      bit          written;
      string       effect;
      key  = weight_keys[1 + attempt];
      word = weight_model[key];
      next = next_weight_address(14'(key));
      repeat (1 + 3 * attempt) @(posedge apb_pclk);
      expect_write(REG_WEIGHT_ADDR, 32'(key), 4'hF, 1'b0, "weight address before a cut write");
      expect_write(REG_WEIGHT_DATA0, {13'd0, ~word[18:0]}, 4'hF, 1'b0, "weight data before a cut write");
      apb_reset_in_setup(REG_WEIGHT_DATA1, {13'd0, ~word[37:19]});
      read_ok(REG_WEIGHT_ADDR, rdata, "WEIGHT_ADDR after a cut weight write");
      if (rdata != 32'(key) && rdata != 32'(next))
        fail($sformatf("WEIGHT_ADDR reads %08h after a weight write to %04h cut by an APB reset", rdata, key));
      written = rdata == 32'(next);
      effect  = written ? "took effect" : "had no effect";
      expect_write(REG_WEIGHT_ADDR, 32'(key), 4'hF, 1'b0, "weight address after a cut write");
      read_ok(REG_WEIGHT_DATA0, rdata, "weight after a cut write");
      stored[18:0] = rdata[18:0];
      read_ok(REG_WEIGHT_DATA1, rdata, "weight after a cut write");
      stored[37:19] = rdata[18:0];
      if (stored != (written ? ~word : word))
        fail($sformatf("weight at %04h reads %010h after a cut write that by WEIGHT_ADDR %s", key, stored, effect));
      expect_write(REG_WEIGHT_DATA0, {13'd0, word[18:0]}, 4'hF, 1'b0, "weight restore");
      expect_write(REG_WEIGHT_DATA1, {13'd0, word[37:19]}, 4'hF, 1'b0, "weight restore");
      model_weight_address = next;
      model_weight_data0   = word[18:0];
      $display("NOTE weight write cut in its setup phase %s", effect);
    end

    apb_reset_in_slow_access(weight_keys[5]);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  // ---------------------------------------------------------------------------
  // Test: shift_entry
  // ---------------------------------------------------------------------------

  // Shift mode entered from traffic (section 7.4): scan_en rises with
  // varblocks in flight, both clocks run at 10 ns for 600 core cycles with
  // scan_in random and pix_ready high in 70% of the cycles, and scan_en
  // falls. Both resets then return the tile to func: the weights are loaded
  // again, since the macros' enables followed arbitrary register states, and
  // the case is sent again and checked. The RTL's assertions stay on
  // throughout. Each entry point is counted in core cycles from the first
  // beat taken; +shift_at=N runs one entry at N alone.
  localparam int SHIFT_CYCLES = 600;
  localparam int SHIFT_ENTRIES [4] = '{300, 700, 1100, 1900};

  logic [31:0] scan_random = 32'h5CA7_0001;

  always @(posedge core_clk) begin : scan_driver
    if (scan_en) begin
      scan_random = xorshift(scan_random);
      scan_in <= scan_random[16:0];
    end
  end

  task automatic shift_entry_at(input int entry);
    real saved_high, saved_low;

    // weights unknown to the run, so that the case loads them
    weight_model.delete();
    weight_keys.delete();
    ready_mode = READY_HIGH;
    coef_mode  = COEF_FULL;
    hold_beats = 0;
    restart_sink(pixel_count);
    start_stream(1'b0, NO_LIMIT, first_trigger());
    run_program();
    while (beats_accepted == 0) @(posedge core_clk);
    while (cycle < first_accept_cycle + longint'(entry)) @(posedge core_clk);
    if (pixels_received >= sink_expected)
      fail($sformatf("shift entry at %0d: no varblock left in flight", entry));
    $display("NOTE shift entry at cycle %0d after the first beat: %0d of %0d beats taken, %0d of %0d pixels out",
             entry, beats_accepted, beat_count, pixels_received, sink_expected);

    // shift, with the stream still offering beats
    sink_off = 1'b1;
    #(core_period * 0.3);
    scan_en    = 1'b1;
    saved_high = core_high;
    saved_low  = core_low;
    core_high  = apb_half;
    core_low   = apb_half;
    ready_mode = READY_RATE;
    ready_rate = 179;
    repeat (SHIFT_CYCLES) @(posedge core_clk);

    // back to func through both resets
    #(apb_half * 0.4);
    scan_en     = 1'b0;
    core_high   = saved_high;
    core_low    = saved_low;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (40) @(posedge core_clk);
    #(core_period * 0.31) apb_presetn = 1'b1;
    repeat (12) @(posedge core_clk);
    #(core_period * 0.31) core_rst_n = 1'b1;
    stop_stream();
    sink_off = 1'b0;
    model_weight_address = '0;
    model_weight_data0   = '0;
    await_core_answer($sformatf("after shift entry at %0d", entry));

    // the case again, on weights loaded again
    weight_model.delete();
    weight_keys.delete();
    run_case(READY_RANDOM, COEF_FULL);
    check_clean_end();
  endtask

  task automatic test_shift_entry();
    int entry;
    load_case("shift_entry");
    if ($value$plusargs("shift_at=%d", entry)) shift_entry_at(entry);
    else foreach (SHIFT_ENTRIES[index]) shift_entry_at(SHIFT_ENTRIES[index]);
  endtask

  // Every test that needs weights follows the workload in its run, so that
  // the 33 tables go over APB once. Frames comes last because its commits
  // leave other settings in both copies.
  localparam string WORKLOAD_RUN = "workload,strategies,stalls,backpressure,apb_reset,errors,core_reset,frames";

  // A run can chain tests, as in +test=strategies,frames. They share one
  // tile without a reset between them. The driver of a finished stream
  // still reads the beat array, so it is stopped before the next case is
  // loaded over it.
  task automatic run_test(input string name);
    test_name = name;
    stream_on = 1'b0;
    case (name)
      "workload":     test_workload();
      "strategies":   test_strategies();
      "stalls": begin
        load_case("stalls");
        run_case(READY_RANDOM, COEF_GAPS);
        check_clean_end();
      end
      "backpressure": begin
        load_case("stalls");
        run_case(READY_WINDOWS, COEF_FULL);
        check_clean_end();
      end
      "frames":       test_frames();
      "errors": begin
        load_case("errors");
        if (!case_has_errors) fail("errors holds no error");
        run_case(READY_RANDOM, COEF_FULL);
      end
      "core_reset":   test_core_reset();
      "apb_reset":    test_apb_reset();
      "registers":    test_registers();
      "shift_entry":  test_shift_entry();
      default:        fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin : main
    string tests [$];
    int    start;

    void'($value$plusargs("test=%s", test_list));
    if (test_list == "workload") test_list = WORKLOAD_RUN;
    start = 0;
    for (int index = 0; index <= test_list.len(); index++) begin
      if (index == test_list.len() || test_list[index] == ",") begin
        tests.push_back(test_list.substr(start, index - 1));
        start = index + 1;
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("mismatches=%d", mismatch_limit));
    coef_random = seed_state(seed, 32'hC0EF_0001);
    pix_random  = seed_state(seed, 32'h9150_0002);
    apb_random  = seed_state(seed, 32'hA9B0_0003);
    scan_in     = apb_random[16:0];

    // resets at start
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #(apb_period * 0.31) apb_presetn = 1'b1;
    repeat (12) @(posedge core_clk);
    #(core_period * 0.31) core_rst_n = 1'b1;
    wait_core(20);

    foreach (tests[index]) begin
      run_test(tests[index]);
      $display("TEST %s done at core cycle %0d, APB transfers %0d", tests[index], cycle, apb_transfers);
    end

    $display("RUN test=%s seed=%0d core cycles %0d, APB transfers %0d", test_list, seed, cycle, apb_transfers);
    if (mismatches > 0) fail($sformatf("%0d pixels mismatched, the first: %s", mismatches, first_mismatch));
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
