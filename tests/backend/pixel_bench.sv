// -----------------------------------------------------------------------------
// pixel_bench.sv : unit bench of the pixel store
// -----------------------------------------------------------------------------

module pixel_bench;

  logic         clk = 1'b0;
  logic         reset;
  logic         pixel_write_valid;
  logic [1:0]   pixel_write_macro;
  logic [7:0]   pixel_write_address;
  logic [127:0] pixel_write_data;
  logic         pixel_read_request;
  logic         pixel_read_half;
  logic [7:0]   pixel_read_address;
  logic [127:0] pixel_read_y;
  logic [127:0] pixel_read_x;

  always #1 clk = ~clk;

  pixel_store u_dut (
    .clk                 (clk),
    .core_reset          (reset),
    .scan_en             (1'b0),
    .pixel_write_valid   (pixel_write_valid),
    .pixel_write_macro   (pixel_write_macro),
    .pixel_write_address (pixel_write_address),
    .pixel_write_data    (pixel_write_data),
    .pixel_read_request  (pixel_read_request),
    .pixel_read_half     (pixel_read_half),
    .pixel_read_address  (pixel_read_address),
    .pixel_read_y        (pixel_read_y),
    .pixel_read_x        (pixel_read_x)
  );

  logic [127:0] shadow  [4][256];
  logic         written [4][256];
  logic         check_valid [4];
  logic [255:0] check_word  [4];
  int           cycle;
  int           errors;
  int           reads;
  int           writes;
  logic         conflict;

  initial begin
    conflict = $test$plusargs("conflict");
    reset = 1'b1;
    pixel_write_valid  = 1'b0;
    pixel_read_request = 1'b0;
    pixel_write_macro = '0; pixel_write_address = '0; pixel_write_data = '0;
    pixel_read_half = 1'b0; pixel_read_address = '0;
    cycle = 0; errors = 0; reads = 0; writes = 0;
    for (int macro = 0; macro < 4; macro++) begin
      for (int word = 0; word < 256; word++) written[macro][word] = 1'b0;
    end
    for (int stage = 0; stage < 4; stage++) check_valid[stage] = 1'b0;
    repeat (3) @(posedge clk);
    reset <= 1'b0;
  end

  always @(posedge clk) begin
    logic        write;
    logic        read;
    logic [1:0]  macro;
    logic [7:0]  address;
    logic        half;
    logic [7:0]  read_address;
    logic [127:0] data;

    cycle <= cycle + 1;

    // compare the read that the store saw three cycles ago
    if (check_valid[3] && {pixel_read_x, pixel_read_y} != check_word[3]) begin
      if (errors < 10) $display("ERROR cycle %0d: read data mismatch", cycle);
      errors <= errors + 1;
    end

    write        = !reset && $urandom_range(0, 3) != 0;
    read         = !reset && $urandom_range(0, 2) != 0;
    macro        = 2'($urandom);
    address      = 8'($urandom_range(0, 31));
    data         = {$urandom, $urandom, $urandom, $urandom};
    half         = 1'($urandom);
    read_address = 8'($urandom_range(0, 31));
    if (write && read && half == macro[1] && !conflict) half = ~half;

    pixel_write_valid   <= write;
    pixel_write_macro   <= macro;
    pixel_write_address <= address;
    pixel_write_data    <= data;
    pixel_read_request  <= read;
    pixel_read_half     <= half;
    pixel_read_address  <= read_address;

    // the request driven now is seen by the store in the next cycle
    check_valid[0] <= read && written[2*half][read_address] && written[2*half+1][read_address]
                      && !(write && macro[1] == half);
    check_word[0]  <= {shadow[2*half+1][read_address], shadow[2*half][read_address]};
    check_valid[1] <= check_valid[0];
    check_word[1]  <= check_word[0];
    check_valid[2] <= check_valid[1];
    check_word[2]  <= check_word[1];
    check_valid[3] <= check_valid[2];
    check_word[3]  <= check_word[2];
    if (check_valid[0]) reads <= reads + 1;
    if (write) begin
      shadow[macro][address]  <= data;
      written[macro][address] <= 1'b1;
      writes <= writes + 1;
    end

    if (cycle == 20000) begin
      $display("pixel bench: %0d writes, %0d reads checked, %0d errors", writes, reads, errors);
      if (errors != 0) $fatal(1, "FAIL");
      $display("PASS");
      $finish;
    end
  end

endmodule
