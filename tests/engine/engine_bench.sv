// -----------------------------------------------------------------------------
// engine_bench.sv : transform engine with token source and converter model
// -----------------------------------------------------------------------------

module engine_bench;
  import yatton_idct_pkg::*;
  import engine_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // ===========================================================================
  // Engine
  // ===========================================================================

  logic             cfl_valid;
  token_kind_t      cfl_kind;
  block_t           cfl_block;
  sample_pair_t     cfl_pair;
  logic             credit_return;

  logic             converter_read_request;
  logic [1:0]       converter_read_macro;
  logic [7:0]       converter_read_address;
  logic             converter_read_grant;
  logic             converter_bank_free;
  logic [95:0]      converter_read_data;

  logic [3:0]       lane_load_request;
  logic [3:0][7:0]  lane_load_address;
  logic [3:0]       lane_load_grant;
  logic [3:0][95:0] lane_load_data;
  logic [3:0]       lane_store_valid;
  logic [3:0][7:0]  lane_store_address;
  logic [3:0][95:0] lane_store_data;

  logic [1:0]       half_free;
  logic [1:0]       pixel_half_free;
  logic             pixel_open;
  logic             pixel_open_half;
  logic             pixel_open_wide;
  logic             channel_open;
  logic             channel_open_slot;
  logic             channel_open_wide;
  logic [1:0]       channel_open_channel;
  block_t           channel_open_block;
  logic             channel_open_pixel_half;
  logic [6:0]       rows_written [2];
  logic             abort_request;
  logic             abort_pixel_half;

  logic             group_valid;
  group_t           group;
  logic             group_ready;
  logic [1:0]       slot_hold;
  logic             row_group_done;
  logic             row_group_done_slot;
  logic             column_group_done;
  logic             column_group_done_slot;
  logic             unit_idle;

  logic             converter_job_valid;
  converter_job_t   converter_job;
  logic             converter_job_ready;
  logic [4:0]       b_strips_stored [2];
  logic             converter_block_done;
  logic             abort_done;
  logic             engine_idle;

  logic             pixel_write_valid;
  logic [1:0]       pixel_write_macro;
  logic [7:0]       pixel_write_address;
  logic [127:0]     pixel_write_data;

  transpose_store u_transpose_store (.scan_en(1'b0), .core_reset(reset), .*);
  block_scheduler u_block_scheduler (.scan_en(1'b0), .core_reset(reset), .*);
  butterfly_unit  u_butterfly_unit  (.scan_en(1'b0), .core_reset(reset), .*);

  // ===========================================================================
  // Pixel store model
  // ===========================================================================

  logic [127:0] pixel_memory [4][256];

  always_ff @(posedge clk) begin
    if (pixel_write_valid) begin
      pixel_memory[pixel_write_macro][pixel_write_address] <= pixel_write_data;
    end
  end

  // ===========================================================================
  // Converter model: B words through the read port, pixel words from the model
  // ===========================================================================

  int output_file;
  int cycles = 0;
  int last_job_cycle = 0;
  int converter_gap;
  int tail_cycles;
  int blocks_converted = 0;

  int trace_file = 0;

  always_ff @(posedge clk) begin
    if (trace_file != 0 && !reset) begin
      $fwrite(trace_file, "%0d iss%0d cv%0d lv%0d lc%0d pa%0d pw%0d gv%0d gr%0d req%b gnt%b st%b rc%0d/%0d/%0d/%0d rw%0d/%0d slot%0d ph%0d/%0d is%0d/%0d dn%0d/%0d wr%0d cr%0d cg%0d\n",
              cycles, u_butterfly_unit.issue, u_butterfly_unit.compute_group_valid,
              u_butterfly_unit.load_group_valid, u_butterfly_unit.load_complete,
              u_butterfly_unit.preadd_active, u_butterfly_unit.preadd_write, group_valid, group_ready,
              lane_load_request, lane_load_grant, lane_store_valid,
              u_butterfly_unit.return_count[0], u_butterfly_unit.return_count[1],
              u_butterfly_unit.return_count[2], u_butterfly_unit.return_count[3],
              rows_written[0], rows_written[1], {u_block_scheduler.busy[1], u_block_scheduler.busy[0]},
              u_block_scheduler.phase[0], u_block_scheduler.phase[1],
              u_block_scheduler.issued[0], u_block_scheduler.issued[1],
              u_block_scheduler.done[0], u_block_scheduler.done[1],
              u_transpose_store.writer_request, credits, converter_read_grant);
    end
  end

  logic busy_q [2];

  always_ff @(posedge clk) begin
    busy_q <= u_block_scheduler.busy;
    if (trace_file != 0 && !reset) begin
      if (channel_open) begin
        $fwrite(trace_file, "E %0d open slot %0d channel %0d tag %0d\n", cycles, channel_open_slot,
                channel_open_channel, channel_open_block.tag);
      end
      for (int s = 0; s < 2; s++) begin
        if (busy_q[s] && !u_block_scheduler.busy[s]) begin
          $fwrite(trace_file, "E %0d free slot %0d\n", cycles, s);
        end
      end
      if (converter_job_valid && converter_job_ready) begin
        $fwrite(trace_file, "E %0d job tag %0d\n", cycles, converter_job.block.tag);
      end
      if (converter_block_done) begin
        $fwrite(trace_file, "E %0d converted\n", cycles);
      end
      if (group_valid && group_ready) begin
        $fwrite(trace_file, "E %0d take slot %0d channel %0d column %0d haar %0d index %0d\n", cycles,
                group.slot, group.channel, group.column, group.haar_log2, group.index);
      end
      if (row_group_done || column_group_done) begin
        $fwrite(trace_file, "E %0d done row %0d/%0d column %0d/%0d\n", cycles, row_group_done,
                row_group_done_slot, column_group_done, column_group_done_slot);
      end
      if ((row_group_done || column_group_done) && $test$plusargs("dump")) begin
        for (int address = 0; address < 16; address++) begin
          $fwrite(trace_file, "M %0d %0d %024x %024x %024x %024x\n", cycles, address,
                  u_transpose_store.g_bank[0].u_sram.u_macro.memory[address][95:0],
                  u_transpose_store.g_bank[1].u_sram.u_macro.memory[address][95:0],
                  u_transpose_store.g_bank[2].u_sram.u_macro.memory[address][95:0],
                  u_transpose_store.g_bank[3].u_sram.u_macro.memory[address][95:0]);
        end
      end
      if (u_butterfly_unit.boundary) begin
        $fwrite(trace_file, "E %0d boundary\n", cycles);
      end
      if (pixel_open) begin
        $fwrite(trace_file, "E %0d pixel open half %0d\n", cycles, pixel_open_half);
      end
    end
  end

  int issue_cycles = 0;
  int stall_cycles = 0;
  int starve_load = 0;
  int starve_group = 0;
  int wait_converter = 0;
  int starve_preadd = 0;
  int wait_phase = 0;
  int wait_rows = 0;
  int wait_other = 0;
  logic waiting_phase;
  logic waiting_rows;
  logic waiting_converter;

  // idle causes, checked in this order: a phase change waiting for stores, a
  // first phase waiting for rows, a B half waiting for the converter
  always_comb begin
    waiting_phase     = 1'b0;
    waiting_rows      = 1'b0;
    waiting_converter = 1'b0;
    for (int s = 0; s < 2; s++) begin
      if (u_block_scheduler.busy[s] && u_block_scheduler.computing[s]) begin
        if (u_block_scheduler.issued[s] == u_block_scheduler.groups[s]) begin
          waiting_phase = 1'b1;
        end
        else begin
          waiting_rows = 1'b1;
        end
      end
      if (u_block_scheduler.busy[s] && !u_block_scheduler.computing[s]) begin
        waiting_converter = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    cycles <= cycles + 1;
    if (!reset) begin
      if (u_butterfly_unit.issue) begin
        issue_cycles <= issue_cycles + 1;
      end
      else if (u_butterfly_unit.compute_group_valid) begin
        stall_cycles <= stall_cycles + 1;
      end
      else if (u_butterfly_unit.load_group_valid) begin
        starve_load <= starve_load + 1;
        if (u_butterfly_unit.load_complete) begin
          starve_preadd <= starve_preadd + 1;
        end
      end
      else begin
        starve_group <= starve_group + 1;
        if (waiting_phase) begin
          wait_phase <= wait_phase + 1;
        end
        else if (waiting_rows) begin
          wait_rows <= wait_rows + 1;
        end
        else if (waiting_converter) begin
          wait_converter <= wait_converter + 1;
        end
        else begin
          wait_other <= wait_other + 1;
        end
      end
    end
  end

  initial begin
    converter_job_ready    = 1'b0;
    converter_read_request = 1'b0;
    converter_read_macro   = 2'd0;
    converter_read_address = 8'd0;
    converter_block_done   = 1'b0;
    @(negedge clk);
    while (reset) @(negedge clk);
    forever begin
      converter_job_t job;
      int             rows;
      int             cols;
      logic           wide;
      converter_job_ready = 1'b1;
      while (!converter_job_valid) @(negedge clk);
      job = converter_job;
      @(negedge clk);
      converter_job_ready = 1'b0;
      rows = 1 << strategy_rows_log2(job.block.strategy);
      cols = 1 << strategy_cols_log2(job.block.strategy);
      wide = job.block.strategy == DCT64X64;
      for (int strip = 0; strip < cols / 4; strip++) begin
        while (b_strips_stored[job.b_half] <= 5'(strip)) @(negedge clk);
        for (int row = 0; row < rows; row++) begin
          converter_read_request = 1'b1;
          converter_read_macro   = wide ? 2'(row % 4) : {job.b_half, 1'(row % 2)};
          converter_read_address = wide ? 8'((row / 4) * 16 + strip) : 8'((row / 2) * (cols / 4) + strip);
          // the grant depends on flops that change at the posedge, so look
          // at it after the edge settles
          #1;
          while (!converter_read_grant) begin
            @(negedge clk);
            #1;
          end
          @(negedge clk);
          converter_read_request = 1'b0;
          fork
            begin
              automatic int saved_row = row;
              automatic int saved_strip = strip;
              automatic int saved_tag = int'(job.block.tag);
              @(negedge clk);
              @(negedge clk);
              $fwrite(output_file, "B %0d %0d %0d %024x\n", saved_tag, saved_row, saved_strip, converter_read_data);
            end
          join_none
          repeat (converter_gap) @(negedge clk);
        end
      end
      repeat (tail_cycles) @(negedge clk);
      for (int half = 0; half < 2; half++) begin
        if (half == int'(job.pixel_half) || wide) begin
          for (int address = 0; address < (wide ? 256 : rows * cols / 8); address++) begin
            $fwrite(output_file, "P %0d %0d %0d %032x\n", job.block.tag, 2 * half, address,
                    pixel_memory[2 * half][address]);
            $fwrite(output_file, "P %0d %0d %0d %032x\n", job.block.tag, 2 * half + 1, address,
                    pixel_memory[2 * half + 1][address]);
          end
        end
      end
      converter_block_done = 1'b1;
      @(negedge clk);
      converter_block_done = 1'b0;
      blocks_converted = blocks_converted + 1;
      last_job_cycle   = cycles;
    end
  end

  // ===========================================================================
  // Token source with credits
  // ===========================================================================

  int credits = CREDITS;
  int tokens_sent = 0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      credits <= credits + int'(credit_return) - int'(cfl_valid);
    end
  end

  initial begin
    int    file;
    int    command;
    int    count;
    int    source_gap;
    int    expected_blocks;
    int    first_cycle;
    logic [63:0] payload;
    string path;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no case");
    end
    if (!$value$plusargs("converter_gap=%d", converter_gap)) begin
      converter_gap = 3;
    end
    if (!$value$plusargs("converter_tail=%d", tail_cycles)) begin
      tail_cycles = 4;
    end
    if (!$value$plusargs("source_gap=%d", source_gap)) begin
      source_gap = 0;
    end
    output_file = $fopen({path, "/engine.out"}, "w");
    if ($test$plusargs("trace")) begin
      trace_file = $fopen({path, "/trace.txt"}, "w");
    end
    file        = $fopen({path, "/tokens.txt"}, "r");
    cfl_valid   = 1'b0;
    cfl_kind    = TOKEN_PAIR;
    cfl_block   = '0;
    cfl_pair    = '0;
    expected_blocks = 0;
    repeat (3) @(negedge clk);
    reset = 1'b0;
    // Each unit registers the reset again, so it leaves reset one edge later.
    @(negedge clk);
    first_cycle = cycles;
    while ($fscanf(file, "%d %h", command, payload) == 2) begin
      if (command == 9) begin
        expected_blocks = int'(payload);
        continue;
      end
      if (command == 8) begin
        while (!abort_done) @(negedge clk);
        continue;
      end
      while (credits == 0) @(negedge clk);
      cfl_valid = 1'b1;
      cfl_kind  = token_kind_t'(command);
      cfl_block = payload[$bits(block_t)-1:0];
      cfl_pair  = payload;
      @(negedge clk);
      cfl_valid   = 1'b0;
      tokens_sent = tokens_sent + 1;
      if (source_gap != 0) begin
        repeat ($urandom % (source_gap + 1)) @(negedge clk);
      end
    end
    while (blocks_converted != expected_blocks) @(negedge clk);
    repeat (20) @(negedge clk);
    if (!engine_idle) begin
      $display("engine not idle at the end");
    end
    $display("issue %0d stall %0d load %0d nogroup %0d", issue_cycles, stall_cycles, starve_load, starve_group);
    $display("idle load %0d preadd %0d phase %0d rows %0d converter %0d other %0d", starve_load - starve_preadd,
             starve_preadd, wait_phase, wait_rows, wait_converter, wait_other);
    $display("cycles %0d blocks %0d", last_job_cycle - first_cycle, blocks_converted);
    $fclose(output_file);
    $finish;
  end

  initial begin
    #200000000;
    $fatal(1, "timeout");
  end

endmodule
