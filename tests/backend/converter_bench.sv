// -----------------------------------------------------------------------------
// converter_bench.sv : unit bench of the converter and its read ports
// -----------------------------------------------------------------------------

module converter_bench;
  import yatton_idct_pkg::*;

  localparam int MAX_JOBS   = 64;
  localparam int MAX_PIXELS = 1 << 18;
  localparam int RESET_JOB  = 7;

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------

  logic [31:0]  jobs     [MAX_JOBS*16];
  logic [127:0] pixel_mem [MAX_JOBS*1024];
  logic [95:0]  blue_mem  [MAX_JOBS*1024];
  logic [48:0]  expected  [MAX_PIXELS];
  int           job_total;
  int           pixel_total;
  int           first_pixel [MAX_JOBS+1];
  string        directory;

  function automatic int job_rows(int job);
    return 1 << strategy_rows_log2(jobs[16*job][4:0]);
  endfunction

  function automatic int job_cols(int job);
    return 1 << strategy_cols_log2(jobs[16*job][4:0]);
  endfunction

  function automatic logic job_whole(int job);
    return jobs[16*job][4:0] == DCT64X64;
  endfunction

  function automatic logic job_blue_index(int job);
    return job_whole(job) ? 1'b0 : jobs[16*job][8];
  endfunction

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic            clk = 1'b0;
  logic            reset;
  logic            converter_job_valid;
  converter_job_t  converter_job;
  logic            converter_job_ready;
  logic [4:0]      b_strips_stored [2];
  logic            converter_block_done;
  logic            block_done_copy;
  logic            converter_read_request;
  logic [1:0]      converter_read_macro;
  logic [7:0]      converter_read_address;
  logic            converter_read_grant;
  logic [95:0]     converter_read_data;
  logic            pixel_read_request;
  logic            pixel_read_half;
  logic [7:0]      pixel_read_address;
  logic [127:0]    pixel_read_y;
  logic [127:0]    pixel_read_x;
  config_t         config_active [2];
  logic            pix_valid;
  logic            pix_ready;
  logic [47:0]     pix_data;
  logic            pix_last;

  always #1 clk = ~clk;

  xyb_converter u_dut (
    .clk                    (clk),
    .core_reset             (reset),
    .scan_en                (1'b0),
    .converter_job_valid    (converter_job_valid),
    .converter_job          (converter_job),
    .converter_job_ready    (converter_job_ready),
    .b_strips_stored        (b_strips_stored),
    .converter_block_done   (converter_block_done),
    .block_done_copy        (block_done_copy),
    .converter_read_request (converter_read_request),
    .converter_read_macro   (converter_read_macro),
    .converter_read_address (converter_read_address),
    .converter_read_grant   (converter_read_grant),
    .converter_bank_free    (grant_allow),
    .converter_read_data    (converter_read_data),
    .pixel_read_request     (pixel_read_request),
    .pixel_read_half        (pixel_read_half),
    .pixel_read_address     (pixel_read_address),
    .pixel_read_y           (pixel_read_y),
    .pixel_read_x           (pixel_read_x),
    .config_active          (config_active),
    .pix_valid              (pix_valid),
    .pix_ready              (pix_ready),
    .pix_data               (pix_data),
    .pix_last               (pix_last)
  );

  // ---------------------------------------------------------------------------
  // Bench state
  // ---------------------------------------------------------------------------

  int   cycle;
  int   errors;
  int   presented;
  int   accepted;
  int   done_count;
  int   out_index;
  int   running;
  logic presenting;
  logic grant_allow;
  int   blue_target [2];
  logic reset_done;
  int   reset_cycles;
  logic reset_seen;
  logic after_reset;
  logic stalled_valid;
  logic [48:0] stalled_word;
  int   grants;
  int   stall_cycles;
  logic ideal;
  int   first_out_cycle;

  // read pipelines of the two stores, SRAM_READ_LATENCY deep
  logic       blue_valid [SRAM_READ_LATENCY];
  int         blue_word  [SRAM_READ_LATENCY];
  logic       pixel_valid [SRAM_READ_LATENCY];
  int         pixel_word  [SRAM_READ_LATENCY];

  assign converter_read_grant = converter_read_request & grant_allow;

  always_comb begin
    converter_read_data = blue_valid[SRAM_READ_LATENCY-1] ? blue_mem[blue_word[SRAM_READ_LATENCY-1]]
                                                          : {3{32'hdead_beef}};
    pixel_read_y = pixel_valid[SRAM_READ_LATENCY-1] ? pixel_mem[pixel_word[SRAM_READ_LATENCY-1]]
                                                    : {4{32'hbad0_bad0}};
    pixel_read_x = pixel_valid[SRAM_READ_LATENCY-1] ? pixel_mem[pixel_word[SRAM_READ_LATENCY-1] + 256]
                                                    : {4{32'hbad1_bad1}};
  end

  task automatic present(int job);
    converter_job.block.strategy <= jobs[16*job][4:0];
    converter_job.block.bypass   <= jobs[16*job][5];
    converter_job.block.copy     <= jobs[16*job][6];
    converter_job.block.qmul     <= '0;
    converter_job.block.factor_x <= '0;
    converter_job.block.factor_b <= '0;
    converter_job.block.tag      <= 15'(job);
    converter_job.pixel_half     <= jobs[16*job][7];
    converter_job.b_half         <= jobs[16*job][8];
    for (int entry = 0; entry < 9; entry++) begin
      config_active[jobs[16*job][6]].matrix[entry] <= jobs[16*job+1+entry][19:0];
    end
    for (int channel = 0; channel < 3; channel++) begin
      config_active[jobs[16*job][6]].cbrt_bias[channel] <= jobs[16*job+10+channel][15:0];
      config_active[jobs[16*job][6]].bias[channel]      <= jobs[16*job+13+channel][15:0];
    end
    b_strips_stored[job_blue_index(job)] <= '0;
    blue_target[job_blue_index(job)]     <= job_cols(job) / 4;
    converter_job_valid <= 1'b1;
  endtask

  // a job may be presented while another runs if they share no copy and no half
  function automatic logic may_present(int job);
    if (job >= job_total) return 1'b0;
    if (presenting) return 1'b0;
    if (running < 0) return 1'b1;
    if (job_whole(job) || job_whole(running)) return 1'b0;
    if (jobs[16*job][6] == jobs[16*running][6]) return 1'b0;
    if (jobs[16*job][8] == jobs[16*running][8]) return 1'b0;
    return 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Main loop
  // ---------------------------------------------------------------------------

  initial begin
    int file;
    int code;
    if (!$value$plusargs("vectors=%s", directory)) directory = ".";
    ideal = $test$plusargs("ideal");
    file = $fopen({directory, "/counts.txt"}, "r");
    if (file == 0) $fatal(1, "no vectors in %s", directory);
    code = $fscanf(file, "%d %d", job_total, pixel_total);
    $fclose(file);
    $readmemh({directory, "/jobs.hex"}, jobs, 0, 16 * job_total - 1);
    $readmemh({directory, "/pixel.hex"}, pixel_mem, 0, 1024 * job_total - 1);
    $readmemh({directory, "/blue.hex"}, blue_mem, 0, 1024 * job_total - 1);
    $readmemh({directory, "/expected.hex"}, expected, 0, pixel_total - 1);
    first_pixel[0] = 0;
    for (int job = 0; job < job_total; job++) begin
      first_pixel[job+1] = first_pixel[job] + job_rows(job) * job_cols(job);
    end
    if (first_pixel[job_total] != pixel_total) $fatal(1, "pixel count mismatch");
  end

  initial begin
    reset               = 1'b1;
    converter_job_valid = 1'b0;
    converter_job       = '0;
    pix_ready           = 1'b0;
    grant_allow         = 1'b0;
    b_strips_stored[0]  = '0;
    b_strips_stored[1]  = '0;
    blue_target[0]      = 0;
    blue_target[1]      = 0;
    for (int copy = 0; copy < 2; copy++) config_active[copy] = '0;
    for (int stage = 0; stage < SRAM_READ_LATENCY; stage++) begin
      blue_valid[stage]  = 1'b0;
      pixel_valid[stage] = 1'b0;
      blue_word[stage]   = 0;
      pixel_word[stage]  = 0;
    end
    first_out_cycle = 0;
    cycle = 0; errors = 0; presented = 0; accepted = 0; done_count = 0; out_index = 0;
    running = -1; presenting = 1'b0; reset_done = 1'b0; reset_cycles = 0; reset_seen = 1'b0;
    after_reset = 1'b0;
    stalled_valid = 1'b0; stalled_word = '0; grants = 0; stall_cycles = 0;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;

    // The reset is synchronous and the converter registers it once more, so
    // pix_valid must be low from the second cycle after the first reset cycle
    // to the second cycle after the reset.
    if (after_reset && pix_valid) begin
      $display("ERROR cycle %0d: pix_valid high in or just after reset", cycle);
      errors <= errors + 1;
    end
    reset_seen  <= reset;
    after_reset <= reset_seen;

    if (!reset) begin
      // output and its hold rule
      if (stalled_valid && (!pix_valid || {pix_last, pix_data} != stalled_word)) begin
        $display("ERROR cycle %0d: pixel changed while stalled", cycle);
        errors <= errors + 1;
      end
      stalled_valid <= pix_valid && !pix_ready;
      stalled_word  <= {pix_last, pix_data};
      if (pix_valid && pix_ready) begin
        if (out_index >= pixel_total || {pix_last, pix_data} != expected[out_index]) begin
          if (errors < 20) begin
            $display("ERROR cycle %0d: pixel %0d got %013h expected %013h", cycle, out_index,
                     {pix_last, pix_data}, expected[out_index]);
          end
          errors <= errors + 1;
        end
        out_index <= out_index + 1;
      end

      // job hand-off
      if (converter_job_valid && converter_job_ready) begin
        converter_job_valid <= 1'b0;
        presenting          <= 1'b0;
        running             <= accepted;
        accepted            <= accepted + 1;
      end else if (may_present(presented)) begin
        present(presented);
        presented  <= presented + 1;
        presenting <= 1'b1;
      end

      if (converter_block_done) begin
        if (block_done_copy != jobs[16*done_count][6] || out_index + 3 < first_pixel[done_count+1]) begin
          $display("ERROR cycle %0d: block done of job %0d out of place", cycle, done_count);
          errors <= errors + 1;
        end
        done_count <= done_count + 1;
        if (running == done_count && !(converter_job_valid && converter_job_ready)) running <= -1;
      end

      // transpose store read port: strip must be stored
      if (converter_read_grant) begin
        int job;
        int strip;
        job   = accepted - 1;
        strip = converter_read_address & (job_whole(job) ? 15 : job_cols(job) / 4 - 1);
        if (strip >= b_strips_stored[job_blue_index(job)]) begin
          $display("ERROR cycle %0d: B strip %0d read before it is stored", cycle, strip);
          errors <= errors + 1;
        end
        grants <= grants + 1;
      end
      blue_valid[0] <= converter_read_grant;
      blue_word[0]  <= (accepted - 1) * 1024 + converter_read_macro * 256 + converter_read_address;
      pixel_valid[0] <= pixel_read_request;
      pixel_word[0]  <= (accepted - 1) * 1024 + (pixel_read_half ? 512 : 0) + pixel_read_address;
      for (int stage = 1; stage < SRAM_READ_LATENCY; stage++) begin
        blue_valid[stage]  <= blue_valid[stage-1];
        blue_word[stage]   <= blue_word[stage-1];
        pixel_valid[stage] <= pixel_valid[stage-1];
        pixel_word[stage]  <= pixel_word[stage-1];
      end
      if (pixel_read_request != converter_read_grant) begin
        $display("ERROR cycle %0d: pixel read without its B read", cycle);
        errors <= errors + 1;
      end

      // B column groups complete strip by strip
      for (int half = 0; half < 2; half++) begin
        if (b_strips_stored[half] < 5'(blue_target[half]) && (ideal || $urandom_range(0, 15) == 0)) begin
          b_strips_stored[half] <= b_strips_stored[half] + 5'd1;
        end
      end

      // core reset in the middle of one job
      if (!reset_done && accepted == RESET_JOB + 1 && out_index == first_pixel[RESET_JOB] + 10) begin
        reset      <= 1'b1;
        reset_done <= 1'b1;
      end
    end else if (reset_done && reset_cycles < 5) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles == 4) begin
        reset               <= 1'b0;
        converter_job_valid <= 1'b0;
        presenting          <= 1'b0;
        running             <= -1;
        presented           <= RESET_JOB + 1;
        accepted            <= RESET_JOB + 1;
        done_count          <= RESET_JOB + 1;
        out_index           <= first_pixel[RESET_JOB+1];
        stalled_valid       <= 1'b0;
        for (int stage = 0; stage < SRAM_READ_LATENCY; stage++) begin
          blue_valid[stage]  <= 1'b0;
          pixel_valid[stage] <= 1'b0;
        end
      end
    end

    // random back-pressure, with long stalls now and then
    if (ideal) begin
      pix_ready <= 1'b1;
    end else if (stall_cycles > 0) begin
      pix_ready    <= 1'b0;
      stall_cycles <= stall_cycles - 1;
    end else begin
      pix_ready <= $urandom_range(0, 9) < 8;
      if ($urandom_range(0, 499) == 0) stall_cycles <= $urandom_range(5, 60);
    end
    grant_allow <= ideal || $urandom_range(0, 9) < 7;
    if (pix_valid && pix_ready && out_index == 0) first_out_cycle <= cycle;

    if (done_count == job_total && out_index == pixel_total && !reset) begin
      $display("converter bench: %0d jobs, %0d pixels compared, %0d B reads, %0d cycles, %0d errors",
               job_total, pixel_total - (first_pixel[RESET_JOB+1] - first_pixel[RESET_JOB]),
               grants, cycle, errors);
      $display("cycles from first to last pixel: %0d", cycle - first_out_cycle);
      if (errors != 0) $fatal(1, "FAIL");
      $display("PASS");
      $finish;
    end
    if (cycle > 4000000) begin
      $display("state: presented %0d accepted %0d running %0d presenting %0d valid %0d ready %0d strips %0d %0d",
               presented, accepted, running, presenting, converter_job_valid, converter_job_ready,
               b_strips_stored[0], b_strips_stored[1]);
    end
    if (cycle > 4000000) $fatal(1, "FAIL: timeout at pixel %0d of %0d, job %0d done", out_index,
                                pixel_total, done_count);
  end

endmodule
