// -----------------------------------------------------------------------------
// transpose_store.sv : banks T0 to T3, crossbar and arbitration
// -----------------------------------------------------------------------------

module transpose_store
  import yatton_idct_pkg::*;
(
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  input  logic             cfl_valid,
  input  token_kind_t      cfl_kind,
  input  block_t           cfl_block,
  input  sample_pair_t     cfl_pair,
  output logic             credit_return,

  input  logic             converter_read_request,
  input  logic [1:0]       converter_read_macro,
  input  logic [7:0]       converter_read_address,
  output logic             converter_read_grant,
  output logic             converter_bank_free,
  output logic [95:0]      converter_read_data,

  input  logic [3:0]       lane_load_request,
  input  logic [3:0][7:0]  lane_load_address,
  output logic [3:0]       lane_load_grant,
  output logic [3:0][95:0] lane_load_data,
  input  logic [3:0]       lane_store_valid,
  input  logic [3:0][7:0]  lane_store_address,
  input  logic [3:0][95:0] lane_store_data,

  input  logic [1:0]       half_free,
  input  logic [1:0]       pixel_half_free,
  output logic             pixel_open,
  output logic             pixel_open_half,
  output logic             pixel_open_wide,
  output logic             channel_open,
  output logic             channel_open_slot,
  output logic             channel_open_wide,
  output logic [1:0]       channel_open_channel,
  output block_t           channel_open_block,
  output logic             channel_open_pixel_half,
  output logic [6:0]       rows_written [2],
  output logic             abort_request,
  output logic             abort_pixel_half
);

  // ===========================================================================
  // Unit reset
  // ===========================================================================

  logic reset;

  reset_copy u_reset_copy (
    .clk       (clk),
    .reset_in  (core_reset),
    .reset_out (reset)
  );

  typedef enum logic [1:0] {
    ACCESS_STORE,
    ACCESS_LOAD,
    ACCESS_CONVERTER,
    ACCESS_WRITER
  } access_t;

  // ===========================================================================
  // Input writer
  // ===========================================================================

  logic        writer_request;
  logic [1:0]  writer_macro;
  logic [7:0]  writer_address;
  logic [95:0] writer_data;
  logic        writer_grant;

  logic [1:0]  writer_half_free;

  input_writer u_input_writer (
    .clk                     (clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .cfl_valid               (cfl_valid),
    .cfl_kind                (cfl_kind),
    .cfl_block               (cfl_block),
    .cfl_pair                (cfl_pair),
    .credit_return           (credit_return),
    .write_request           (writer_request),
    .write_macro             (writer_macro),
    .write_address           (writer_address),
    .write_data              (writer_data),
    .write_grant             (writer_grant),
    .half_free               (writer_half_free),
    .pixel_half_free         (pixel_half_free),
    .pixel_open              (pixel_open),
    .pixel_open_half         (pixel_open_half),
    .pixel_open_wide         (pixel_open_wide),
    .channel_open            (channel_open),
    .channel_open_slot       (channel_open_slot),
    .channel_open_wide       (channel_open_wide),
    .channel_open_channel    (channel_open_channel),
    .channel_open_block      (channel_open_block),
    .channel_open_pixel_half (channel_open_pixel_half),
    .rows_written            (rows_written),
    .abort_request           (abort_request),
    .abort_pixel_half        (abort_pixel_half)
  );

  // ===========================================================================
  // B halves read out
  // ===========================================================================

  // The scheduler frees a B half only when the converter finishes the block,
  // which is about twenty cycles after the last B read. The converter never
  // reads the half again after that read, so the writer may open the next
  // channel in it from the cycle after the read.
  logic       b_armed  [2];
  logic       b_wide;
  logic [9:0] b_left   [2];
  logic [1:0] b_drained;
  logic       b_read_half;

  logic [3:0] b_words_log2;

  assign b_words_log2     = {1'b0, strategy_rows_log2(channel_open_block.strategy)}
                            + {1'b0, strategy_cols_log2(channel_open_block.strategy)} - 4'd2;
  assign b_read_half      = (b_armed[0] && b_wide) ? 1'b0 : converter_read_macro[1];
  assign writer_half_free = half_free | b_drained;

  always_ff @(posedge clk) begin
    if (reset) begin
      b_armed[0] <= 1'b0;
      b_armed[1] <= 1'b0;
      b_drained  <= 2'b00;
    end
    else begin
      if (converter_read_grant && b_armed[b_read_half] && b_left[b_read_half] == 10'd0) begin
        b_armed[b_read_half]   <= 1'b0;
        b_drained[b_read_half] <= 1'b1;
        if (b_wide && b_read_half == 1'b0) begin
          b_drained[1] <= 1'b1;
        end
      end
      if (channel_open) begin
        b_armed[channel_open_slot]   <= channel_open_channel == CHANNEL_B;
        b_drained[channel_open_slot] <= 1'b0;
        if (channel_open_wide) begin
          b_armed[1]   <= 1'b0;
          b_drained[1] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (converter_read_grant && b_armed[b_read_half]) begin
      b_left[b_read_half] <= b_left[b_read_half] - 10'd1;
    end
    if (channel_open) begin
      b_left[channel_open_slot] <= 10'((11'd1 << b_words_log2) - 11'd1);
      if (channel_open_slot == 1'b0) begin
        b_wide <= channel_open_wide;
      end
    end
  end

  // ===========================================================================
  // Arbitration: lane stores, lane loads, converter reads, input writer
  // ===========================================================================

  logic [3:0] served;
  logic [3:0] served_write;
  access_t    access      [4];
  logic [3:0] converter_hit;
  logic [3:0] writer_hit;

  // The converter's bank is free when no lane stores to it or loads from
  // it. This does not depend on the converter's own request, so that the
  // converter can form its pixel read without a round trip through here.
  assign converter_bank_free = !lane_store_valid[converter_read_macro] && !lane_load_request[converter_read_macro];

  always_comb begin
    converter_read_grant = 1'b0;
    writer_grant         = 1'b0;
    for (int bank = 0; bank < 4; bank++) begin
      converter_hit[bank]   = converter_read_request && converter_read_macro == 2'(bank);
      writer_hit[bank]      = writer_request && writer_macro == 2'(bank);
      lane_load_grant[bank] = !lane_store_valid[bank] && lane_load_request[bank];
      if (lane_store_valid[bank]) begin
        access[bank] = ACCESS_STORE;
      end
      else if (lane_load_request[bank]) begin
        access[bank] = ACCESS_LOAD;
      end
      else if (converter_hit[bank]) begin
        access[bank] = ACCESS_CONVERTER;
      end
      else begin
        access[bank] = ACCESS_WRITER;
      end
      served[bank]       = lane_store_valid[bank] || lane_load_request[bank] || converter_hit[bank]
                           || writer_hit[bank];
      served_write[bank] = access[bank] == ACCESS_STORE || access[bank] == ACCESS_WRITER;
      if (converter_hit[bank] && access[bank] == ACCESS_CONVERTER) begin
        converter_read_grant = 1'b1;
      end
      if (writer_hit[bank] && access[bank] == ACCESS_WRITER) begin
        writer_grant = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Banks with port registers
  // ===========================================================================

  logic [1:0] converter_macro_delay [3];

  for (genvar i = 0; i < 4; i++) begin : g_bank
    logic          chip_enable;
    logic          write_enable;
    access_t       access_q;
    logic [7:0]    address;
    logic [127:0]  write_data;
    logic [127:0]  read_data;
    logic [95:0]   read_data_q;
    logic          read_pending;
    logic          port_clk;
    logic          read_clk;
    logic          bank_reset;

    reset_copy u_reset_copy (
      .clk       (clk),
      .reset_in  (core_reset),
      .reset_out (bank_reset)
    );

    // chip and write enables stay outside the gated groups
    always_ff @(posedge clk) begin
      if (bank_reset) begin
        chip_enable  <= 1'b0;
        write_enable <= 1'b0;
        read_pending <= 1'b0;
        access_q     <= ACCESS_STORE;
      end
      else begin
        chip_enable  <= served[i];
        write_enable <= served[i] && served_write[i];
        read_pending <= chip_enable && !write_enable;
        access_q     <= access[i];
      end
    end

    clock_gate u_port_gate (
      .clk_in      (clk),
      .enable      (served[i] | bank_reset),
      .test_enable (scan_en),
      .clk_out     (port_clk)
    );

    always_ff @(posedge port_clk) begin
      case (access[i])
        ACCESS_STORE: begin
          address    <= lane_store_address[i];
          write_data <= {32'd0, lane_store_data[i]};
        end
        ACCESS_LOAD: begin
          address <= lane_load_address[i];
        end
        ACCESS_CONVERTER: begin
          address <= converter_read_address;
        end
        default: begin
          address    <= writer_address;
          write_data <= {32'd0, writer_data};
        end
      endcase
    end

    sram_256x128 u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable),
      .write_enable (write_enable),
      .address      (address),
      .write_data   (write_data),
      .read_data    (read_data)
    );

    clock_gate u_read_gate (
      .clk_in      (clk),
      .enable      (read_pending | bank_reset),
      .test_enable (scan_en),
      .clk_out     (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_data_q <= read_data[95:0];
    end

    assign lane_load_data[i] = read_data_q;

    logic [31:0] unused_read_bits;
    assign unused_read_bits = read_data[127:96];

    // A chip enable is high only in the cycle after a granted request, and a
    // store or writer access is the only one that writes.
    logic granted;

    always_ff @(posedge clk) begin
      if (bank_reset) begin
        granted <= 1'b0;
      end
      else begin
        granted <= lane_store_valid[i] || lane_load_grant[i]
                   || (converter_read_grant && converter_hit[i])
                   || (writer_grant && writer_hit[i]);
      end
    end

    // The assertions hold in func only (scan_en low): in shift every clock gate is
    // open and every register takes its input (specification section 7.4).
    always_ff @(posedge clk) begin
      if (!bank_reset) begin
        assert (scan_en || (chip_enable == granted));
        assert (scan_en || !chip_enable || (access_q == ACCESS_STORE || access_q == ACCESS_WRITER) == write_enable);
      end
    end
  end

  // ===========================================================================
  // Converter read data
  // ===========================================================================

  always_ff @(posedge clk) begin
    converter_macro_delay[0] <= converter_read_macro;
    converter_macro_delay[1] <= converter_macro_delay[0];
    converter_macro_delay[2] <= converter_macro_delay[1];
  end

  always_comb begin
    converter_read_data = lane_load_data[0];
    for (int bank = 1; bank < 4; bank++) begin
      if (converter_macro_delay[2] == 2'(bank)) begin
        converter_read_data = lane_load_data[bank];
      end
    end
  end

endmodule
