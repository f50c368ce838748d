// -----------------------------------------------------------------------------
// reset_copy.sv : registered local copy of the core reset
// -----------------------------------------------------------------------------

module reset_copy (
  input  logic clk,
  input  logic reset_in,
  output logic reset_out
);

  always_ff @(posedge clk) begin
    reset_out <= reset_in;
  end

endmodule
