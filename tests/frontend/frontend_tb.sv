// -----------------------------------------------------------------------------
// frontend_tb.sv : coef_input, dequantizer and chroma_from_luma bench
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module frontend_tb;

  import yatton_idct_pkg::*;

  localparam real PERIOD_NS = 0.943;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         coef_valid = 1'b0;
  logic         coef_ready;
  logic [63:0]  coef_data = '0;
  logic         token_valid;
  token_kind_t  token_kind;
  block_t       token_block;
  pair_t        token_pair;
  logic         credit_return = 1'b0;
  logic         commit_pending = 1'b0;
  logic         commit_take;
  logic         commit_copy;
  logic         weight_busy = 1'b0;
  logic         block_done = 1'b0;
  logic         block_done_copy = 1'b0;
  logic         abort_done = 1'b0;
  logic         tile_idle;
  logic         frame_copy;
  logic         frame_bypass;
  logic         error_abort;
  logic         error_strategy;
  logic         error_beat;
  logic [14:0]  error_tag;

  logic         dq_valid;
  token_kind_t  dq_kind;
  block_t       dq_block;
  sample_pair_t dq_pair;
  logic         weight_request = 1'b0;
  logic         weight_write = 1'b0;
  logic [2:0]   weight_macro = '0;
  logic [10:0]  weight_word = '0;
  logic [38:0]  weight_write_data = '0;
  logic         weight_done;
  logic [38:0]  weight_read_data;
  logic         error_parity;
  logic [14:0]  parity_tag;

  logic         cfl_valid;
  token_kind_t  cfl_kind;
  block_t       cfl_block;
  sample_pair_t cfl_pair;

  coef_input u_coef_input (.scan_en(1'b0), .core_reset(reset), .*);

  dequantizer u_dequantizer (
    .clk, .core_reset (reset), .scan_en (1'b0),
    .token_valid, .token_kind, .token_block, .token_pair,
    .dq_valid, .dq_kind, .dq_block, .dq_pair,
    .weight_request, .weight_write, .weight_macro, .weight_word, .weight_write_data,
    .weight_done, .weight_read_data, .error_parity, .parity_tag
  );

  chroma_from_luma u_chroma_from_luma (
    .clk, .core_reset (reset), .scan_en (1'b0),
    .dq_valid, .dq_kind, .dq_block, .dq_pair,
    .cfl_valid, .cfl_kind, .cfl_block, .cfl_pair
  );

  always #(PERIOD_NS / 2) clk = ~clk;

  // The bench drives and samples on the falling edge. Verilator 5 lets a
  // process resumed by the rising edge update the design's inputs before the
  // design's flops sample them at that edge.

  // ---------------------------------------------------------------------------
  // Settings and shared state
  // ---------------------------------------------------------------------------

  string       directory;
  int          valid_percent = 80;
  int          pop_percent = 70;
  int          errors = 0;
  longint      cycle = 0;
  logic [38:0] image [7][2048];
  bit          loaded_word [7][2048];

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, text);
    end
  endfunction

  always @(negedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Weight port, as the configuration unit drives it
  // ---------------------------------------------------------------------------

  task automatic weight_access(input logic write, input int macro, input int word,
                               input logic [38:0] data, output logic [38:0] result);
    int wait_cycles;
    @(negedge clk);
    weight_request    <= 1'b1;
    weight_write      <= write;
    weight_macro      <= 3'(macro);
    weight_word       <= 11'(word);
    weight_write_data <= data;
    @(negedge clk);
    weight_request    <= 1'b0;
    wait_cycles = 0;
    while (!weight_done) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 20) begin
        fail("weight_done missing");
        break;
      end
    end
    result = weight_read_data;
  endtask

  task automatic idle_access(input logic write, input int macro, input int word,
                             input logic [38:0] data);
    logic [38:0] result;
    int          wait_cycles;
    wait_cycles = 0;
    while (!tile_idle) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 100000) begin
        fail("tile never idle");
        return;
      end
    end
    weight_busy <= 1'b1;
    repeat (3) @(negedge clk);
    if (!tile_idle) begin
      fail("tile left idle during a weight access");
    end
    weight_access(write, macro, word, data, result);
    if (write) begin
      image[macro][word] = data;
    end
    else if (result !== image[macro][word]) begin
      fail($sformatf("weight read macro %0d word %0d: %h, expected %h",
                     macro, word, result, image[macro][word]));
    end
    weight_busy <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Checks on the input port
  // ---------------------------------------------------------------------------

  // reset and weight_busy change only at falling edges, so the rising edge
  // samples them as the design does
  logic reset_seen   = 1'b0;
  logic reset_copied = 1'b0;
  logic busy_seen    = 1'b0;

  always @(posedge clk) begin
    reset_seen   <= reset;
    reset_copied <= reset_seen;
    busy_seen    <= weight_busy;
  end

  // Each unit registers the reset once more, so a cycle that follows two
  // rising edges in reset is in reset or the first after it.
  always @(negedge clk) begin
    if (reset_copied && coef_ready) begin
      fail("coef_ready high in reset or in the first cycle after it");
    end
    if (weight_busy && busy_seen && coef_ready) begin
      fail("coef_ready high during a weight access");
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------

  int    beats_sent = 0;
  longint stream_start = 0;
  longint stream_cycles = 0;
  int    burst = 0;
  int    resets = 0;

  // Called at a falling edge; returns at the falling edge after the transfer.
  task automatic send_beat(input logic [63:0] value);
    while (burst == 0 && $urandom_range(99) >= valid_percent) begin
      coef_valid <= 1'b0;
      @(negedge clk);
    end
    coef_valid <= 1'b1;
    coef_data  <= value;
    #0;
    while (!coef_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    coef_valid <= 1'b0;
    beats_sent++;
    if (burst > 0) begin
      burst--;
    end
  endtask

  task automatic run_stimulus();
    int          handle;
    string       command;
    logic [63:0] value;
    int          macro;
    int          word;
    int          count;
    handle = $fopen({directory, "/stimulus.txt"}, "r");
    if (handle == 0) begin
      fail("no stimulus file");
      return;
    end
    forever begin
      void'($fscanf(handle, "%s", command));
      if (command == "B") begin
        void'($fscanf(handle, "%h", value));
        send_beat(value);
      end
      else if (command == "C") begin
        while (commit_pending) begin
          @(negedge clk);
        end
        commit_pending <= 1'b1;
      end
      else if (command == "G") begin
        void'($fscanf(handle, "%d", burst));
      end
      else if (command == "U") begin
        void'($fscanf(handle, "%d", count));
        fork
          begin
            @(negedge clk);
            weight_busy <= 1'b1;
            repeat (count) @(negedge clk);
            weight_busy <= 1'b0;
          end
        join_none
      end
      else if (command == "I") begin
        void'($fscanf(handle, "%d %d", macro, word));
        idle_access(1'b0, macro, word, '0);
      end
      else if (command == "R") begin
        core_reset();
      end
      else if (command == "P") begin
        void'($fscanf(handle, "%d %d %h", macro, word, value));
        idle_access(1'b1, macro, word, value[38:0]);
      end
      else begin
        break;
      end
    end
    $fclose(handle);
  endtask

  // As in the configuration unit, the flag is a flop that commit_take clears
  // at the end of its cycle.
  logic take_seen = 1'b0;

  always @(negedge clk) begin
    take_seen <= commit_take;
    if (take_seen) begin
      commit_pending <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Varblocks in flight, and the engine's retire signals
  // ---------------------------------------------------------------------------

  int     in_flight [2] = '{0, 0};
  logic   open_copy;
  int     commits = 0;
  int     commit_waits = 0;
  longint done_time [$];
  logic   done_copy [$];
  longint abort_time = -1;
  logic   last_copy = 1'b0;

  always @(negedge clk) begin
    if (!commit_take) begin
      last_copy <= frame_copy;
    end
  end

  always @(negedge clk) begin
    if (!reset) begin
      if (token_valid && token_kind == TOKEN_BLOCK) begin
        in_flight[token_block.copy]++;
        open_copy <= token_block.copy;
      end
      if (block_done) begin
        in_flight[block_done_copy]--;
      end
      if (abort_done) begin
        in_flight[open_copy]--;
      end
      if (commit_take) begin
        commits++;
        if (in_flight[commit_copy] != 0) begin
          fail("commit taken with varblocks of the target copy in flight");
        end
        if (commit_copy != frame_copy || commit_copy == last_copy) begin
          fail("commit not into the other copy, or the new frame not on it");
        end
      end
      if (u_coef_input.commit_stall) begin
        commit_waits++;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sink: the transpose store's token FIFO
  // ---------------------------------------------------------------------------

  // Each entry holds the token kind, whether the pair completes its block,
  // and the block's copy.
  int          fifo_count = 0;
  int          fifo_peak = 0;
  logic [3:0]  sink [$];
  logic        sink_copy;
  logic [5:0]  sink_last_row;
  logic [5:0]  sink_last_col;

  always @(negedge clk) begin
    logic       pop;
    logic [3:0] entry;
    pop = fifo_count > 0 && $urandom_range(99) < pop_percent;
    credit_return <= pop;
    if (pop) begin
      entry = sink.pop_front();
      if (entry[1:0] == 2'(TOKEN_PAIR) && entry[2]) begin
        done_time.push_back(cycle + longint'($urandom_range(150, 10)));
        done_copy.push_back(entry[3]);
      end
      else if (entry[1:0] == 2'(TOKEN_ABORT)) begin
        abort_time = cycle + longint'($urandom_range(40, 3));
      end
    end
    fifo_count = fifo_count - int'(pop) + int'(cfl_valid);
    if (fifo_count > fifo_peak) begin
      fifo_peak = fifo_count;
    end
    if (fifo_count > CREDITS) begin
      fail("token FIFO overflow");
    end
    if (cfl_valid) begin
      entry[1:0] = 2'(cfl_kind);
      entry[2]   = cfl_kind == TOKEN_PAIR && cfl_pair.channel == CHANNEL_B
                && cfl_pair.row == sink_last_row && cfl_pair.col == sink_last_col;
      entry[3]   = sink_copy;
      sink.push_back(entry);
    end
    if (cfl_valid && cfl_kind == TOKEN_BLOCK) begin
      sink_copy     <= cfl_block.copy;
      sink_last_row <= 6'((7'd1 << strategy_rows_log2(cfl_block.strategy)) - 7'd1);
      sink_last_col <= 6'((7'd1 << strategy_cols_log2(cfl_block.strategy)) - 7'd2);
    end
  end

  always @(negedge clk) begin
    block_done <= 1'b0;
    abort_done <= 1'b0;
    if (done_time.size() > 0 && done_time[0] <= cycle) begin
      void'(done_time.pop_front());
      block_done      <= 1'b1;
      block_done_copy <= done_copy.pop_front();
    end
    if (abort_time >= 0 && abort_time <= cycle) begin
      abort_time = -1;
      abort_done <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Token checks against the model
  // ---------------------------------------------------------------------------

  string dq_expected [$];
  string cfl_expected [$];
  int    dq_seen = 0;
  int    cfl_seen = 0;

  function automatic string token_text(input token_kind_t kind, input block_t block,
                                       input sample_pair_t pair);
    case (kind)
      TOKEN_PAIR:  return $sformatf("0 %0d %0d %0d %0d %06x %06x", pair.channel, pair.row,
                                    pair.col, pair.llf, pair.sample0, pair.sample1);
      TOKEN_BLOCK: return $sformatf("1 %02x %04x %03x %03x %04x %0d %0d", block.strategy,
                                    block.qmul, block.factor_x, block.factor_b, block.tag,
                                    block.bypass, block.copy);
      default:     return $sformatf("%0d", kind);
    endcase
  endfunction

  task automatic read_tokens();
    int    handle;
    string line;
    int    split;
    handle = $fopen({directory, "/tokens.txt"}, "r");
    if (handle == 0) begin
      fail("no token file");
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.substr(0, 0) == "E") begin
        break;
      end
      if (line.substr(0, 0) == "R") begin
        dq_expected.push_back("R");
        cfl_expected.push_back("R");
        continue;
      end
      split = 0;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "|") begin
          split = i;
        end
      end
      dq_expected.push_back(line.substr(0, split - 2));
      cfl_expected.push_back(line.substr(split + 2, line.len() - 2));
    end
    $fclose(handle);
  endtask

  always @(negedge clk) begin
    if (!reset && dq_valid) begin
      string text;
      text = token_text(dq_kind, dq_block, dq_pair);
      if (dq_expected.size() == 0) begin
        fail({"unexpected dequantizer token ", text});
      end
      else if (text != dq_expected[0]) begin
        fail($sformatf("dequantizer token %0d: %s, expected %s", dq_seen, text, dq_expected[0]));
        void'(dq_expected.pop_front());
      end
      else begin
        void'(dq_expected.pop_front());
      end
      dq_seen++;
    end
    if (!reset && cfl_valid) begin
      string text;
      text = token_text(cfl_kind, cfl_block, cfl_pair);
      if (cfl_expected.size() == 0) begin
        fail({"unexpected chroma-from-luma token ", text});
      end
      else if (text != cfl_expected[0]) begin
        fail($sformatf("chroma-from-luma token %0d: %s, expected %s", cfl_seen, text,
                       cfl_expected[0]));
        void'(cfl_expected.pop_front());
      end
      else begin
        void'(cfl_expected.pop_front());
      end
      cfl_seen++;
    end
  end

  // A core reset drops every token in flight, the engine's state included.
  task automatic core_reset();
    reset      <= 1'b1;
    coef_valid <= 1'b0;
    repeat (4) @(negedge clk);
    while (dq_expected.size() > 0 && dq_expected.pop_front() != "R") begin
    end
    while (cfl_expected.size() > 0 && cfl_expected.pop_front() != "R") begin
    end
    sink.delete();
    done_time.delete();
    done_copy.delete();
    fifo_count     = 0;
    abort_time     = -1;
    in_flight[0]   = 0;
    in_flight[1]   = 0;
    commit_pending <= 1'b0;
    reset          <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    if (!tile_idle) begin
      fail("tile not idle after a core reset");
    end
    resets++;
  endtask

  // ---------------------------------------------------------------------------
  // Error events
  // ---------------------------------------------------------------------------

  string error_expected [$];
  string error_seen [$];

  always @(negedge clk) begin
    if (!reset) begin
      if (error_abort) begin
        error_seen.push_back($sformatf("abort %0d", error_tag));
      end
      if (error_strategy) begin
        error_seen.push_back($sformatf("strategy %0d", error_tag));
      end
      if (error_beat) begin
        error_seen.push_back("beat 0");
      end
      if (error_parity) begin
        error_seen.push_back($sformatf("parity %0d", parity_tag));
      end
    end
  end

  task automatic read_errors();
    int    handle;
    string kind;
    int    tag;
    handle = $fopen({directory, "/errors.txt"}, "r");
    if (handle == 0) begin
      fail("no error file");
      return;
    end
    forever begin
      void'($fscanf(handle, "%s %d", kind, tag));
      if (kind == "end") begin
        break;
      end
      error_expected.push_back($sformatf("%s %0d", kind, tag));
    end
    $fclose(handle);
  endtask

  // Errors of different kinds may leave in another order than their beats,
  // so each kind is compared in its own order.
  task automatic compare_errors();
    string kinds [4] = '{"abort", "strategy", "beat", "parity"};
    foreach (kinds[k]) begin
      string expected [$];
      string seen [$];
      foreach (error_expected[i]) begin
        if (error_expected[i].substr(0, kinds[k].len() - 1) == kinds[k]) begin
          expected.push_back(error_expected[i]);
        end
      end
      foreach (error_seen[i]) begin
        if (error_seen[i].substr(0, kinds[k].len() - 1) == kinds[k]) begin
          seen.push_back(error_seen[i]);
        end
      end
      if (expected.size() != seen.size()) begin
        fail($sformatf("%0d %s errors, expected %0d", seen.size(), kinds[k], expected.size()));
      end
      else begin
        foreach (expected[i]) begin
          if (expected[i] != seen[i]) begin
            fail($sformatf("error %s, expected %s", seen[i], expected[i]));
          end
        end
      end
      $display("errors %-8s %0d", kinds[k], seen.size());
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    int          handle;
    int          macro;
    int          word;
    logic [38:0] value;
    logic [38:0] result;
    int          loaded;
    int          drain;

    if (!$value$plusargs("dir=%s", directory)) begin
      directory = "build/frontend/bench/case1";
    end
    void'($value$plusargs("valid_percent=%d", valid_percent));
    void'($value$plusargs("pop_percent=%d", pop_percent));
    read_tokens();
    read_errors();

    // reset, with a beat already offered
    coef_valid <= 1'b1;
    coef_data  <= 64'h1000_0000_0000_0000;
    repeat (5) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);
    coef_valid <= 1'b0;
    weight_busy <= 1'b1;
    repeat (3) @(negedge clk);
    if (!tile_idle) begin
      fail("tile not idle after reset");
    end

    // weights, through the configuration port
    handle = $fopen({directory, "/weights.txt"}, "r");
    loaded = 0;
    coef_valid <= 1'b1;
    coef_data  <= 64'h1000_0000_0000_0000;
    forever begin
      void'($fscanf(handle, "%d %d %h", macro, word, value));
      if (macro < 0) begin
        break;
      end
      image[macro][word]       = value;
      loaded_word[macro][word] = 1'b1;
      weight_access(1'b1, macro, word, value, result);
      loaded++;
    end
    $fclose(handle);
    for (int i = 0; i < 64; i++) begin
      macro = $urandom_range(6);
      word  = $urandom_range(2047);
      if (loaded_word[macro][word]) begin
        weight_access(1'b0, macro, word, '0, result);
        if (result !== image[macro][word]) begin
          fail($sformatf("weight read back macro %0d word %0d", macro, word));
        end
      end
    end
    if (u_coef_input.head_full) begin
      fail("a beat was accepted during the weight load");
    end
    coef_valid <= 1'b0;
    weight_busy <= 1'b0;
    @(negedge clk);
    @(negedge clk);
    $display("loaded %0d weight words", loaded);

    // the beat stream
    stream_start = cycle;
    run_stimulus();
    stream_cycles = cycle - stream_start;
    drain = 0;
    while ((cfl_expected.size() > 0 || fifo_count > 0 || done_time.size() > 0)
           && drain < 200000) begin
      @(negedge clk);
      drain++;
    end
    repeat (50) @(negedge clk);
    if (!tile_idle) begin
      fail("tile not idle at the end");
    end
    if (cfl_expected.size() != 0 || dq_expected.size() != 0) begin
      fail($sformatf("%0d tokens missing", cfl_expected.size()));
    end
    compare_errors();
    $display("beats %0d in %0d cycles, tokens %0d, commits %0d, commit wait cycles %0d",
             beats_sent, stream_cycles, cfl_seen, commits, commit_waits);
    $display("token FIFO peak %0d, resets %0d", fifo_peak, resets);
    if (errors == 0) begin
      $display("FRONTEND PASS");
    end
    else begin
      $display("FRONTEND FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #(PERIOD_NS * 2000000);
    $display("FRONTEND FAIL (watchdog)");
    $finish;
  end

endmodule
