// -----------------------------------------------------------------------------
// apb_bench.sv : unit bench of the APB registers and the clock crossing
// -----------------------------------------------------------------------------

`timescale 1ps / 1ps

module apb_bench;
  import yatton_idct_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks, resets and device
  // ---------------------------------------------------------------------------

  logic        apb_pclk = 1'b0;
  logic        clk      = 1'b0;
  logic        apb_reset;
  logic        reset;
  logic        apb_reset_main;
  logic        reset_main;
  logic        apb_reset_agent = 1'b0;
  logic        reset_agent = 1'b0;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [15:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [3:0]  apb_pstrb;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        commit_pending;
  logic        commit_take;
  logic        commit_copy;
  config_t     config_active [2];
  logic        weight_request;
  logic        weight_write;
  logic [2:0]  weight_macro;
  logic [10:0] weight_word;
  logic [38:0] weight_write_data;
  logic        weight_done;
  logic [38:0] weight_read_data;
  logic        weight_busy;
  logic        tile_idle;
  logic        frame_copy;
  logic        frame_bypass;
  logic        error_abort;
  logic        error_strategy;
  logic        error_beat;
  logic [14:0] error_tag;
  logic        error_parity;
  logic [14:0] parity_tag;

  always #5000 apb_pclk = ~apb_pclk;

  initial begin
    #1234;
    forever #471 clk = ~clk;
  end

  apb_registers u_dut (
    .apb_pclk          (apb_pclk),
    .apb_reset         (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (3'b000),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .core_reset        (reset),
    .scan_en           (1'b0),
    .commit_pending    (commit_pending),
    .commit_take       (commit_take),
    .commit_copy       (commit_copy),
    .config_active     (config_active),
    .weight_request    (weight_request),
    .weight_write      (weight_write),
    .weight_macro      (weight_macro),
    .weight_word       (weight_word),
    .weight_write_data (weight_write_data),
    .weight_done       (weight_done),
    .weight_read_data  (weight_read_data),
    .weight_busy       (weight_busy),
    .tile_idle         (tile_idle),
    .frame_copy        (frame_copy),
    .frame_bypass      (frame_bypass),
    .error_abort       (error_abort),
    .error_strategy    (error_strategy),
    .error_beat        (error_beat),
    .error_tag         (error_tag),
    .error_parity      (error_parity),
    .parity_tag        (parity_tag)
  );

  int errors = 0;
  int checks = 0;

  task automatic expect_value(string what, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) begin
      $display("ERROR %0t: %s got %0h expected %0h", $time, what, got, want);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core-side models
  // ---------------------------------------------------------------------------

  logic [38:0] weight_memory [7][2048];
  int          weight_latency = 4;
  int          weight_requests = 0;
  int          weight_countdown = -1;
  int          busy_cycles = 0;
  logic        idle_drop = 1'b0;

  always @(posedge clk) begin
    weight_done <= 1'b0;
    if (weight_request) begin
      weight_requests++;
      if (busy_cycles < 4) begin
        $display("ERROR %0t: weight request after %0d busy cycles", $time, busy_cycles);
        errors++;
      end
      if (!tile_idle) begin
        $display("ERROR %0t: weight request while not idle", $time);
        errors++;
      end
      weight_countdown = weight_latency;
    end
    if (weight_countdown == 0) begin
      if (weight_write) begin
        weight_memory[weight_macro][weight_word] = weight_write_data;
      end
      weight_read_data <= weight_memory[weight_macro][weight_word];
      weight_done      <= 1'b1;
    end
    if (weight_countdown >= 0) weight_countdown--;
    busy_cycles = weight_busy ? busy_cycles + 1 : 0;
    // the input stops being idle two cycles into a busy period when asked to
    if (idle_drop && busy_cycles == 2) tile_idle <= 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Agent acting in the middle of a transfer
  // ---------------------------------------------------------------------------

  typedef enum int {
    AGENT_NONE,
    AGENT_EVENT_ON_WRITE,
    AGENT_RESET_AFTER_REQUEST,
    AGENT_RESET_AFTER_ACKNOWLEDGE,
    AGENT_APB_RESET_AFTER_REQUEST
  } agent_t;

  agent_t agent = AGENT_NONE;
  int     agent_count = -1;
  logic   seen_request = 1'b0;
  logic   reset_before_seen = 1'b0;

  always @(posedge clk) begin
    agent_strategy <= 1'b0;
    case (agent)
      AGENT_EVENT_ON_WRITE: begin
        // the event arrives in the same cycle as the clearing write
        if (u_dut.core_state == u_dut.CORE_IDLE && u_dut.first_sight) begin
          agent_strategy <= 1'b1;
        end
      end
      AGENT_RESET_AFTER_REQUEST: begin
        if (weight_request) agent_count = 50;
        if (agent_count == 30) reset_agent <= 1'b1;
        if (agent_count == 0) reset_agent <= 1'b0;
        if (agent_count >= 0) agent_count--;
      end
      AGENT_RESET_AFTER_ACKNOWLEDGE: begin
        if (u_dut.core_acknowledge && !seen_request) begin
          seen_request      = 1'b1;
          agent_count       = 40;
          reset_before_seen = u_dut.apb_request & ~u_dut.acknowledge_seen;
          reset_agent <= 1'b1;
        end
        if (agent_count == 0) reset_agent <= 1'b0;
        if (agent_count >= 0) agent_count--;
      end
      default: begin
        seen_request = 1'b0;
        agent_count  = -1;
      end
    endcase
  end

  logic apb_reset_given = 1'b0;

  always @(posedge apb_pclk) begin
    apb_reset_agent <= 1'b0;
    if (agent != AGENT_APB_RESET_AFTER_REQUEST) begin
      apb_reset_given <= 1'b0;
    end else if (u_dut.weight_busy && !apb_reset_given) begin
      apb_reset_agent <= 1'b1;
      apb_reset_given <= 1'b1;
    end
  end

  assign apb_reset = apb_reset_main | apb_reset_agent;
  assign reset     = reset_main | reset_agent;

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic        slave_error;
  logic        cut;

  task automatic transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                          input logic [3:0] strobe);
    int cycles;
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= data;
    apb_pstrb   <= write ? strobe : 4'b0000;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    cut    = 1'b0;
    do begin
      @(posedge apb_pclk);
      cycles++;
      if (apb_reset) cut = 1'b1;
    end while (!apb_pready && !cut && cycles < 1000);
    if (cycles >= 1000) begin
      $display("ERROR %0t: transfer to %0h never completed", $time, address);
      errors++;
    end
    read_data   = apb_prdata;
    slave_error = apb_pslverr;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data,
                                input logic [3:0] strobe = 4'hf, input logic error = 1'b0);
    transfer(1'b1, address, data, strobe);
    expect_value($sformatf("write %0h error", address), 64'(slave_error), 64'(error));
  endtask

  task automatic check_register(input logic [15:0] address, input logic [31:0] value,
                                input logic error = 1'b0);
    transfer(1'b0, address, 32'h0, 4'h0);
    expect_value($sformatf("read %0h error", address), 64'(slave_error), 64'(error));
    expect_value($sformatf("read %0h", address), 64'(read_data), 64'(value));
  endtask

  // one-cycle pulses on the core-side event inputs
  typedef enum int {PULSE_ABORT, PULSE_STRATEGY, PULSE_PARITY, PULSE_BEAT, PULSE_COMMIT} pulse_t;

  logic [4:0] pulse_request = '0;
  logic [4:0] pulse_active  = '0;
  logic       agent_strategy = 1'b0;

  always @(posedge clk) begin
    pulse_active <= pulse_request;
  end

  assign error_abort    = pulse_active[PULSE_ABORT];
  assign error_strategy = pulse_active[PULSE_STRATEGY] | agent_strategy;
  assign error_parity   = pulse_active[PULSE_PARITY];
  assign error_beat     = pulse_active[PULSE_BEAT];
  assign commit_take    = pulse_active[PULSE_COMMIT];

  task automatic core_pulse(pulse_t which);
    @(posedge clk);
    pulse_request[which] = 1'b1;
    @(posedge clk);
    pulse_request[which] = 1'b0;
    @(posedge clk);
  endtask

  function automatic logic [31:0] default_value(int index);
    case (index)
      0: return 32'(180741);
      1: return 32'(-161660) & 32'hfffff;
      2: return 32'(-2697) & 32'hfffff;
      3: return 32'(-53316) & 32'hfffff;
      4: return 32'(72397);
      5: return 32'(-2697) & 32'hfffff;
      6: return 32'(-59947) & 32'hfffff;
      7: return 32'(44449);
      8: return 32'(31882);
      9, 10, 11: return 32'd10221;
      default: return 32'd249;
    endcase
  endfunction

  task automatic check_defaults();
    check_register(16'h000, 32'h5949_4354);
    check_register(16'h004, 32'h0);
    check_register(16'h008, {29'd0, frame_bypass, frame_copy, tile_idle});
    check_register(16'h00c, 32'h0);
    check_register(16'h010, 32'h0);
    check_register(16'h014, 32'h0);
    for (int index = 0; index < 15; index++) begin
      check_register(16'h040 + 16'(4 * index), default_value(index));
    end
    for (int copy = 0; copy < 2; copy++) begin
      for (int index = 0; index < 9; index++) begin
        expect_value("active matrix", 64'(config_active[copy].matrix[index]), 64'(default_value(index)));
      end
      expect_value("active cbrt bias", 64'(config_active[copy].cbrt_bias[2]), 64'd10221);
      expect_value("active bias", 64'(config_active[copy].bias[1]), 64'd249);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [38:0] word;
    logic [31:0] shadow [15];
    int          requests_before;
    int          index;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [31:0] mask;

    apb_reset_main = 1'b1; reset_main = 1'b1;
    apb_psel = 1'b0; apb_penable = 1'b0; apb_pwrite = 1'b0; apb_paddr = '0; apb_pwdata = '0; apb_pstrb = '0;
    commit_copy = 1'b0; weight_done = 1'b0; weight_read_data = '0; tile_idle = 1'b1;
    frame_copy = 1'b0; frame_bypass = 1'b0; error_tag = '0; parity_tag = '0;
    for (int macro = 0; macro < 7; macro++) begin
      for (int address = 0; address < 2048; address++) weight_memory[macro][address] = 39'(address * 7 + macro);
    end
    repeat (20) @(posedge clk);
    reset_main <= 1'b0;
    repeat (3) @(posedge apb_pclk);
    apb_reset_main <= 1'b0;
    repeat (10) @(posedge apb_pclk);

    // reset values and read-only, unmapped and strobed accesses
    check_defaults();
    write_register(16'h000, 32'h1234_5678, 4'hf, 1'b1);
    write_register(16'h008, 32'h0, 4'hf, 1'b1);
    write_register(16'h010, 32'h0, 4'hf, 1'b1);
    check_register(16'h000, 32'h5949_4354);
    check_register(16'h020, 32'h0, 1'b1);
    check_register(16'h03c, 32'h0, 1'b1);
    check_register(16'h07c, 32'h0, 1'b1);
    check_register(16'hfffc, 32'h0, 1'b1);
    write_register(16'h080, 32'h0, 4'hf, 1'b1);
    write_register(16'h04c, 32'hffff_ffff, 4'b0001);
    check_register(16'h04c, (default_value(3) & 32'hfff00) | 32'hff);
    write_register(16'h04c, 32'h000a_5500, 4'b0110);
    check_register(16'h04f, 32'h000a_55ff);
    write_register(16'h064, 32'hdead_beef);
    check_register(16'h064, 32'h0000_beef);
    frame_copy = 1'b1; frame_bypass = 1'b1;
    check_register(16'h008, 32'h7);
    frame_copy = 1'b0; frame_bypass = 1'b0;

    // errors: sticky, tagged, cleared by writing 1, events win over clears
    error_tag = 15'h1234;
    core_pulse(PULSE_ABORT);
    parity_tag = 15'h0abc;
    core_pulse(PULSE_PARITY);
    core_pulse(PULSE_BEAT);
    check_register(16'h00c, 32'h0000_000d);
    check_register(16'h010, 32'h0000_0abc);
    write_register(16'h00c, 32'h0000_0005, 4'b0001);
    check_register(16'h00c, 32'h0000_0008);
    write_register(16'h00c, 32'h0000_00ff, 4'b0010);
    check_register(16'h00c, 32'h0000_0008);
    agent = AGENT_EVENT_ON_WRITE;
    write_register(16'h00c, 32'h0000_000a);
    agent = AGENT_NONE;
    check_register(16'h00c, 32'h0000_0002);

    // commit into one active copy
    write_register(16'h040, 32'h0001_2345);
    write_register(16'h074, 32'h0000_4321);
    write_register(16'h004, 32'h0000_0000);
    check_register(16'h004, 32'h0);
    write_register(16'h004, 32'h0000_0001);
    check_register(16'h004, 32'h1);
    commit_copy = 1'b1;
    core_pulse(PULSE_COMMIT);
    check_register(16'h004, 32'h0);
    expect_value("copy 1 matrix 0", 64'(config_active[1].matrix[0]), 64'h12345);
    expect_value("copy 1 bias 1", 64'(config_active[1].bias[1]), 64'h4321);
    expect_value("copy 0 matrix 0", 64'(config_active[0].matrix[0]), 64'(default_value(0)));

    // weight writes, reads, parity, address steps and wraps
    write_register(16'h014, {18'd0, 3'd2, 11'd2047});
    write_register(16'h018, 32'h0005_5555);
    write_register(16'h01c, 32'h0002_aaaa);
    word = {^{19'h2aaaa, 19'h55555}, 19'h2aaaa, 19'h55555};
    expect_value("weight word", 64'(weight_memory[2][2047]), 64'(word));
    check_register(16'h014, {18'd0, 3'd3, 11'd0});
    write_register(16'h014, {18'd0, 3'd2, 11'd2047});
    check_register(16'h018, 32'h0005_5555);
    check_register(16'h01c, 32'h0002_aaaa);
    check_register(16'h014, {18'd0, 3'd2, 11'd2047});
    write_register(16'h004, 32'h0000_0002);
    write_register(16'h014, {18'd0, 3'd6, 11'd2047});
    write_register(16'h01c, 32'h0000_0001, 4'b0001);
    word = {~^{19'h2aa01, 19'h55555}, 19'h2aa01, 19'h55555};
    expect_value("inverted parity word", 64'(weight_memory[6][2047]), 64'(word));
    check_register(16'h014, 32'h0);
    write_register(16'h004, 32'h0000_0000);
    write_register(16'h014, {18'd0, 3'd7, 11'd5});
    begin
      requests_before = weight_requests;
      write_register(16'h01c, 32'h0000_0001, 4'hf, 1'b1);
      check_register(16'h018, 32'h0, 1'b1);
      expect_value("no request for macro 7", 64'(weight_requests), 64'(requests_before));
      check_register(16'h00c, 32'h0000_0002);
    end

    // a weight access while the input is busy is refused
    write_register(16'h014, {18'd0, 3'd1, 11'd9});
    idle_drop = 1'b1;
    begin
      requests_before = weight_requests;
      write_register(16'h01c, 32'h0000_7777, 4'hf, 1'b1);
      expect_value("refused access", 64'(weight_requests), 64'(requests_before));
    end
    idle_drop = 1'b0;
    tile_idle = 1'b1;
    check_register(16'h00c, 32'h0000_0012);
    check_register(16'h014, {18'd0, 3'd1, 11'd9});
    write_register(16'h00c, 32'h0000_001f);

    // core reset alone: transfers end in error at once, defaults return
    @(posedge clk);
    reset_main <= 1'b1;
    repeat (4) @(posedge apb_pclk);
    check_register(16'h000, 32'h0, 1'b1);
    write_register(16'h040, 32'h0000_0001, 4'hf, 1'b1);
    @(posedge clk);
    reset_main <= 1'b0;
    repeat (4) @(posedge apb_pclk);
    check_defaults();

    // core reset while a transfer waits for the core: error
    weight_latency = 400;
    write_register(16'h014, {18'd0, 3'd0, 11'd3});
    agent = AGENT_RESET_AFTER_REQUEST;
    check_register(16'h018, 32'h0, 1'b1);
    wait (!reset_agent);
    agent = AGENT_NONE;
    repeat (10) @(posedge apb_pclk);
    check_register(16'h000, 32'h5949_4354);

    // core reset just after the acknowledge: normal completion
    weight_latency = 4;
    agent = AGENT_RESET_AFTER_ACKNOWLEDGE;
    check_register(16'h000, 32'h5949_4354);
    wait (!reset_agent);
    agent = AGENT_NONE;
    expect_value("reset before the APB side saw the acknowledge", 64'(reset_before_seen), 64'd1);
    repeat (4) @(posedge apb_pclk);

    // APB reset alone, in the middle of a slow transfer
    write_register(16'h044, 32'h0000_0777);
    weight_latency = 300;
    write_register(16'h014, {18'd0, 3'd4, 11'd100});
    agent = AGENT_APB_RESET_AFTER_REQUEST;
    transfer(1'b1, 16'h01c, 32'h0000_0333, 4'hf);
    agent = AGENT_NONE;
    expect_value("transfer cut by APB reset", 64'(cut), 64'd1);
    expect_value("pready in APB reset", 64'(apb_pready), 64'd0);
    weight_latency = 4;
    check_register(16'h044, 32'h0000_0777);
    check_register(16'h000, 32'h5949_4354);
    expect_value("cut weight write", 64'(weight_memory[4][100][37:19]), 64'h333);
    check_register(16'h014, {18'd0, 3'd4, 11'd101});

    // random register traffic against a shadow copy
    for (int index = 0; index < 15; index++) begin
      transfer(1'b0, 16'h040 + 16'(4 * index), 32'h0, 4'h0);
      shadow[index] = read_data;
    end
    for (int step = 0; step < 300; step++) begin
      index  = $urandom_range(0, 14);
      data   = $urandom;
      strobe = 4'($urandom);
      mask   = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}} & (index < 9 ? 32'hfffff : 32'hffff);
      if ($urandom_range(0, 1) == 0) begin
        write_register(16'h040 + 16'(4 * index), data, strobe);
        shadow[index] = (shadow[index] & ~mask) | (data & mask);
      end else begin
        check_register(16'h040 + 16'(4 * index), shadow[index]);
      end
    end

    $display("apb bench: %0d checks, %0d weight requests, %0d errors", checks, weight_requests, errors);
    if (errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "FAIL: timeout");
  end

endmodule
