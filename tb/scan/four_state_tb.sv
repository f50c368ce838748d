// -----------------------------------------------------------------------------
// four_state_tb.sv : control outputs defined after reset from X
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module four_state_tb;

  parameter int RESET_CYCLES = 6;
  parameter int IDLE_CYCLES  = 600;
  parameter int READ_LIMIT   = 64;

  localparam real CORE_PERIOD = 0.943;
  localparam real APB_PERIOD  = 10.0;

  // ---------------------------------------------------------------------------
  // Device
  // ---------------------------------------------------------------------------

  logic        core_clk    = 1'b0;
  logic        apb_pclk    = 1'b0;
  logic        core_rst_n  = 1'b0;
  logic        apb_presetn = 1'b0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic [15:0] apb_paddr   = '0;
  wire         coef_ready, pix_valid, pix_last, apb_pready, apb_pslverr;
  wire  [47:0] pix_data;
  wire  [31:0] apb_prdata;
  wire  [16:0] scan_out;

  yatton_idct dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .coef_valid  (1'b0),
    .coef_ready  (coef_ready),
    .coef_data   (64'd0),
    .pix_valid   (pix_valid),
    .pix_ready   (1'b1),
    .pix_data    (pix_data),
    .pix_last    (pix_last),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (1'b0),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (1'b0),
    .scan_in     (17'd0),
    .scan_out    (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(APB_PERIOD / 2) apb_pclk = ~apb_pclk;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Outputs are sampled just before each rising edge of their own clock,
  // from the first edge after the reset release onwards.
  logic checking_core = 1'b0;
  logic checking_apb  = 1'b0;
  int   core_cycles   = 0;

  localparam int COEF_READY  = 0;
  localparam int PIX_VALID   = 1;
  localparam int PIX_LAST    = 2;
  localparam int APB_PREADY  = 3;
  localparam int APB_PSLVERR = 4;
  localparam int APB_PRDATA  = 5;
  localparam int APB_TIMEOUT = 6;
  localparam int SIGNALS     = 7;

  int unknown [SIGNALS];
  int first   [SIGNALS];

  function automatic string signal_name(int signal);
    case (signal)
      COEF_READY:  return "coef_ready";
      PIX_VALID:   return "pix_valid";
      PIX_LAST:    return "pix_last";
      APB_PREADY:  return "apb_pready";
      APB_PSLVERR: return "apb_pslverr";
      APB_PRDATA:  return "apb_prdata";
      default:     return "apb_pready (read timed out)";
    endcase
  endfunction

  function automatic void note(int signal, logic value_unknown, int cycle);
    if (!value_unknown) return;
    if (unknown[signal] == 0) first[signal] = cycle;
    unknown[signal]++;
  endfunction

  always @(posedge core_clk) begin
    if (checking_core) begin
      note(COEF_READY, $isunknown(coef_ready), core_cycles);
      note(PIX_VALID, $isunknown(pix_valid), core_cycles);
      note(PIX_LAST, $isunknown(pix_last), core_cycles);
      core_cycles++;
    end
  end

  always @(posedge apb_pclk) begin
    if (checking_apb) begin
      note(APB_PREADY, $isunknown(apb_pready), core_cycles);
      note(APB_PSLVERR, $isunknown(apb_pslverr), core_cycles);
      note(APB_PRDATA, apb_pready !== 1'b0 && $isunknown(apb_prdata), core_cycles);
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  task automatic apb_read(input logic [15:0] address);
    int waited = 0;
    @(negedge apb_pclk);
    apb_paddr = address;
    apb_psel  = 1'b1;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    do begin
      @(posedge apb_pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < READ_LIMIT);
    if (apb_pready === 1'b1)
      $display("READ 0x%03h prdata %h pslverr %b after %0d cycles", address, apb_prdata, apb_pslverr, waited);
    else
      note(APB_TIMEOUT, 1'b1, core_cycles);
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  int failed;

  initial begin
    for (int signal = 0; signal < SIGNALS; signal++) begin
      unknown[signal] = 0;
      first[signal]   = -1;
    end

    // the outputs at the first edges show that the flops start unknown
    @(posedge core_clk);
    $display("START coef_ready %b pix_valid %b pix_last %b apb_pready %b apb_pslverr %b",
             coef_ready, pix_valid, pix_last, apb_pready, apb_pslverr);

    repeat (RESET_CYCLES) @(negedge apb_pclk);
    apb_presetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    checking_core = 1'b1;
    checking_apb  = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);
    apb_read(16'h000);
    apb_read(16'h008);
    repeat (20) @(posedge core_clk);

    $display("CYCLES %0d core cycles checked after reset", core_cycles);
    failed = 0;
    for (int signal = 0; signal < SIGNALS; signal++) begin
      if (unknown[signal] != 0) begin
        $display("UNKNOWN %s in %0d samples, first at core cycle %0d", signal_name(signal), unknown[signal],
                 first[signal]);
        failed++;
      end
    end
    if (failed == 0) $display("FOUR_STATE PASS");
    else $display("FOUR_STATE FAIL");
    $finish;
  end

endmodule
