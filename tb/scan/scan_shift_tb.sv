// -----------------------------------------------------------------------------
// scan_shift_tb.sv : shift and load test of the stitched chains
// -----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  parameter int    CYCLES = 1;
  parameter int    FLOPS  = 1;
  parameter int    HEAD   = 0;
  parameter int    LOAD   = 1;
  parameter int    LOADS  = 0;
  parameter string DATA   = ".";

  localparam int   CHAINS = 17;
  localparam real  PERIOD = 10.0;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic              core_clk = 1'b0;
  logic              apb_pclk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               coef_ready, pix_valid, pix_last, apb_pready, apb_pslverr;
  wire  [47:0]       pix_data;
  wire  [31:0]       apb_prdata;

  yatton_idct dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .coef_valid  (1'b0),
    .coef_ready  (coef_ready),
    .coef_data   (64'd0),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b0),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) core_clk = ~core_clk;
  always #(PERIOD / 2) apb_pclk = ~apb_pclk;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] checked  [CYCLES];
  logic              state    [FLOPS * (LOADS > 0 ? LOADS : 1)];
  wire  [FLOPS-1:0]  probe;

  // one QN per flop, in the order of the state file
  `include "flop_probe.svh"

  initial begin
    $readmemh({DATA, "/stimulus.hex"}, stimulus);
    $readmemh({DATA, "/expected.hex"}, expected);
    $readmemh({DATA, "/checked.hex"}, checked);
    if (LOADS > 0) $readmemb({DATA, "/state.bin"}, state);
  end

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int shift_errors [CHAINS];
  int first_error  [CHAINS];
  int load_errors;
  int shown;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      shift_errors[chain] = 0;
      first_error[chain]  = -1;
    end
    load_errors = 0;
    shown       = 0;

    // Drive at the falling edge of the previous cycle and sample just
    // before the next falling edge, well after the flops' output delay.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = stimulus[cycle];
      #(PERIOD - 0.1);
      compare_out(cycle);
      for (int load = 0; load < LOADS; load++) begin
        if (cycle == HEAD + (load + 1) * LOAD - 1) compare_state(load);
      end
      #0.1;
    end
    report();
    $finish;
  end

  task automatic compare_out(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin
        if (shift_errors[chain] == 0) first_error[chain] = cycle;
        shift_errors[chain]++;
      end
    end
  endtask

  task automatic compare_state(int load);
    for (int flop = 0; flop < FLOPS; flop++) begin
      if (probe[flop] !== state[load * FLOPS + flop]) begin
        load_errors++;
        if (shown < 10) begin
          $display("LOAD_MISMATCH load %0d flop %0d got %b", load, flop, probe[flop]);
          shown++;
        end
      end
    end
  endtask

  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d errors %0d first_cycle %0d", chain, shift_errors[chain], first_error[chain]);
      if (shift_errors[chain] != 0) failed++;
    end
    $display("LOADS %0d errors %0d", LOADS, load_errors);
    if (failed == 0 && load_errors == 0) $display("SHIFT PASS");
    else $display("SHIFT FAIL chains %0d load_errors %0d", failed, load_errors);
  endtask

endmodule
