// -----------------------------------------------------------------------------
// fakeram7_2048x39.sv : behavioural model of the 2048 x 39 macro
// -----------------------------------------------------------------------------

module fakeram7_2048x39 (
  output logic [38:0] rd_out,
  input  logic [10:0] addr_in,
  input  logic        we_in,
  input  logic [38:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [38:0] memory [2048];

  // A write stores the whole word and reads the old one, as the macro does.
  // Read data is valid for one cycle after an access, then goes unknown.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

endmodule
