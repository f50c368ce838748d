// -----------------------------------------------------------------------------
// unit_bench.sv : butterfly unit against a behavioural transpose store
// -----------------------------------------------------------------------------

module unit_bench;
  import yatton_idct_pkg::*;
  import engine_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // ---------------------------------------------------------------------------
  // Unit
  // ---------------------------------------------------------------------------

  logic             group_valid;
  group_t           group;
  logic             group_ready;
  logic [1:0]       slot_hold;
  logic             row_group_done;
  logic             row_group_done_slot;
  logic             column_group_done;
  logic             column_group_done_slot;
  logic [3:0]       lane_load_request;
  logic [3:0][7:0]  lane_load_address;
  logic [3:0]       lane_load_grant;
  logic [3:0][95:0] lane_load_data;
  logic [3:0]       lane_store_valid;
  logic [3:0][7:0]  lane_store_address;
  logic [3:0][95:0] lane_store_data;
  logic             pixel_write_valid;
  logic [1:0]       pixel_write_macro;
  logic [7:0]       pixel_write_address;
  logic [127:0]     pixel_write_data;
  logic             unit_idle;

  butterfly_unit u_butterfly_unit (.scan_en(1'b0), .core_reset(reset), .*);

  // ---------------------------------------------------------------------------
  // Transpose store model: stores first, loads granted at random
  // ---------------------------------------------------------------------------

  logic  dump = 1'b0;
  string path;
  int    grant_percent;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      lane_load_grant[bank] = 1'b0;
      if (!lane_store_valid[bank] && lane_load_request[bank] && ($urandom % 100) < grant_percent) begin
        lane_load_grant[bank] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_bank
    logic [95:0] memory [256];
    logic        port_valid;
    logic        port_write;
    logic [7:0]  port_address;
    logic [95:0] port_data;
    logic [95:0] read_data;

    initial begin
      #1;
      $readmemh($sformatf("%s/bank%0d.hex", path, i), memory);
    end

    always @(posedge dump) begin
      $writememh($sformatf("%s/bank%0d.out", path, i), memory);
    end

    always_ff @(posedge clk) begin
      port_valid   <= lane_store_valid[i] | lane_load_grant[i];
      port_write   <= lane_store_valid[i];
      port_address <= lane_store_valid[i] ? lane_store_address[i] : lane_load_address[i];
      port_data    <= lane_store_data[i];
      if (port_valid) begin
        if (port_write) begin
          memory[port_address] <= port_data;
        end
        else begin
          read_data <= memory[port_address];
        end
      end
      lane_load_data[i] <= read_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus: one group per line, a barrier waits for every group to finish
  // ---------------------------------------------------------------------------

  int groups_issued = 0;
  int groups_done = 0;
  int cycles = 0;
  int pixel_file;

  always_ff @(posedge clk) begin
    cycles      <= cycles + 1;
    groups_done <= groups_done + int'(row_group_done) + int'(column_group_done);
    if (pixel_write_valid) begin
      $fwrite(pixel_file, "%0d %0d %032x\n", pixel_write_macro, pixel_write_address, pixel_write_data);
    end
  end

  initial begin
    int     file;
    int     barrier;
    int     value;
    if (!$value$plusargs("case=%s", path)) begin
      $fatal(1, "no case");
    end
    if (!$value$plusargs("grant=%d", grant_percent)) begin
      grant_percent = 100;
    end
    pixel_file  = $fopen({path, "/pixels.out"}, "w");
    file        = $fopen({path, "/groups.txt"}, "r");
    group_valid = 1'b0;
    group       = '0;
    repeat (3) @(posedge clk);
    reset = 1'b0;
    while ($fscanf(file, "%d %h", barrier, value) == 2) begin
      @(negedge clk);
      if (barrier != 0) begin
        while (groups_done != groups_issued) @(negedge clk);
      end
      group_valid = 1'b1;
      group       = group_t'(value);
      while (!group_ready) @(negedge clk);
      @(negedge clk);
      group_valid   = 1'b0;
      groups_issued = groups_issued + 1;
    end
    @(negedge clk);
    while (groups_done != groups_issued || !unit_idle) @(negedge clk);
    repeat (8) @(posedge clk);
    $fclose(pixel_file);
    dump = 1'b1;
    #1;
    $display("cycles %0d", cycles);
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "timeout");
  end

endmodule
