// -----------------------------------------------------------------------------
// pixel_store.sv : pixel banks P0 to P3 with their port registers
// -----------------------------------------------------------------------------

module pixel_store (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         pixel_write_valid,
  input  logic [1:0]   pixel_write_macro,
  input  logic [7:0]   pixel_write_address,
  input  logic [127:0] pixel_write_data,

  input  logic         pixel_read_request,
  input  logic         pixel_read_half,
  input  logic [7:0]   pixel_read_address,
  output logic [127:0] pixel_read_y,
  output logic [127:0] pixel_read_x
);

  // ---------------------------------------------------------------------------
  // Unit reset
  // ---------------------------------------------------------------------------

  logic reset;

  reset_copy u_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  logic [127:0] read_word [4];
  logic [2:0]   read_half;

  for (genvar i = 0; i < 4; i++) begin : g_bank
    logic         write_here;
    logic         read_here;
    logic         chip_enable;
    logic         write_enable;
    logic         read_pending;
    logic         read_capture;
    logic [7:0]   address;
    logic [127:0] write_data;
    logic [127:0] macro_data;
    logic [127:0] captured;
    logic         address_clk;
    logic         data_clk;
    logic         capture_clk;

    // A write wins the bank; the converter never reads a half while it is
    // written, which the check below confirms.
    assign write_here = pixel_write_valid & (pixel_write_macro == 2'(i));
    assign read_here  = pixel_read_request & (pixel_read_half == 1'(i / 2)) & ~write_here;

    // port registers
    always_ff @(posedge clk) begin
      if (reset) begin
        chip_enable  <= 1'b0;
        write_enable <= 1'b0;
        read_pending <= 1'b0;
        read_capture <= 1'b0;
      end else begin
        chip_enable  <= write_here | read_here;
        write_enable <= write_here;
        read_pending <= read_here;
        read_capture <= read_pending;
      end
    end

    clock_gate u_address_gate (
      .clk_in      (clk),
      .enable      (write_here | read_here | reset),
      .test_enable (scan_en),
      .clk_out     (address_clk)
    );

    clock_gate u_data_gate (
      .clk_in      (clk),
      .enable      (write_here | reset),
      .test_enable (scan_en),
      .clk_out     (data_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= write_here ? pixel_write_address : pixel_read_address;
    end

    always_ff @(posedge data_clk) begin
      write_data <= pixel_write_data;
    end

    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (macro_data)
    );

    // read data register, loaded in the cycle the macro output is valid
    clock_gate u_capture_gate (
      .clk_in      (clk),
      .enable      (read_capture | reset),
      .test_enable (scan_en),
      .clk_out     (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      captured <= macro_data;
    end

    assign read_word[i] = captured;

    // The assertions hold in func only (scan_en low): in shift every clock gate is
    // open and every register takes its input (specification section 7.4).
    always_ff @(posedge clk) begin
      if (!reset) begin
        assert (scan_en || (chip_enable == (write_enable | read_pending)));
      end
    end
  end

  always_ff @(posedge clk) begin
    read_half <= {read_half[1:0], pixel_read_half};
  end

  assign pixel_read_y = read_half[2] ? read_word[2] : read_word[0];
  assign pixel_read_x = read_half[2] ? read_word[3] : read_word[1];

  // The assertions hold in func only (scan_en low): in shift every clock gate is
  // open and every register takes its input (specification section 7.4).
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (scan_en || !(pixel_write_valid && pixel_read_request && pixel_write_macro[1] == pixel_read_half));
    end
  end

endmodule
