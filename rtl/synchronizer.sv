// -----------------------------------------------------------------------------
// synchronizer.sv : two-flop synchronizer
// -----------------------------------------------------------------------------

module synchronizer (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic stage_meta;
  logic stage_sync;

  always_ff @(posedge clk) begin
    stage_meta <= data_in;
    stage_sync <= stage_meta;
  end

  assign data_out = stage_sync;

endmodule
