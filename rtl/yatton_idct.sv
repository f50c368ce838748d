// -----------------------------------------------------------------------------
// yatton_idct.sv : VarDCT reconstruction tile, top level
// -----------------------------------------------------------------------------

module yatton_idct
  import yatton_idct_pkg::*;
  import engine_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        coef_valid,
  output logic        coef_ready,
  input  logic [63:0] coef_data,

  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [47:0] pix_data,
  output logic        pix_last,

  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  // the scan chains are stitched after synthesis
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [16:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_reset;
  logic apb_reset;
  logic core_reset_released;
  logic apb_reset_released;

  synchronizer u_core_reset_sync (
    .clk      (core_clk),
    .data_in  (core_rst_n),
    .data_out (core_reset_released)
  );

  synchronizer u_apb_reset_sync (
    .clk      (apb_pclk),
    .data_in  (apb_presetn),
    .data_out (apb_reset_released)
  );

  // Both edges of each reset pass the synchronizer, so the raw port reaches
  // no flop but the synchronizer's first stage. Each core unit registers
  // core_reset again in copies of its own, which are placed with the unit's
  // clock gates, because a single flop driving every gate enable misses
  // setup across the die. The core reset takes effect three edges after the
  // port changes, the APB reset two.
  assign core_reset = ~core_reset_released;
  assign apb_reset  = ~apb_reset_released;

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Nets
  // ---------------------------------------------------------------------------

  // front end
  logic             token_valid;
  token_kind_t      token_kind;
  block_t           token_block;
  pair_t            token_pair;
  logic             credit_return;
  logic             dq_valid;
  token_kind_t      dq_kind;
  block_t           dq_block;
  sample_pair_t     dq_pair;
  logic             cfl_valid;
  token_kind_t      cfl_kind;
  block_t           cfl_block;
  sample_pair_t     cfl_pair;

  // configuration and status
  logic             commit_pending;
  logic             commit_take;
  logic             commit_copy;
  config_t          config_active [2];
  logic             weight_request;
  logic             weight_write;
  logic [2:0]       weight_macro;
  logic [10:0]      weight_word;
  logic [38:0]      weight_write_data;
  logic             weight_done;
  logic [38:0]      weight_read_data;
  logic             weight_busy;
  logic             tile_idle;
  logic             frame_copy;
  logic             frame_bypass;
  logic             error_abort;
  logic             error_strategy;
  logic             error_beat;
  logic [14:0]      error_tag;
  logic             error_parity;
  logic [14:0]      parity_tag;

  // transform engine
  logic [3:0]       lane_load_request;
  logic [3:0][7:0]  lane_load_address;
  logic [3:0]       lane_load_grant;
  logic [3:0][95:0] lane_load_data;
  logic [3:0]       lane_store_valid;
  logic [3:0][7:0]  lane_store_address;
  logic [3:0][95:0] lane_store_data;
  logic [1:0]       half_free;
  logic [1:0]       pixel_half_free;
  logic             pixel_open;
  logic             pixel_open_half;
  logic             pixel_open_wide;
  logic             channel_open;
  logic             channel_open_slot;
  logic             channel_open_wide;
  logic [1:0]       channel_open_channel;
  block_t           channel_open_block;
  logic             channel_open_pixel_half;
  logic [6:0]       rows_written [2];
  logic             abort_request;
  logic             abort_pixel_half;
  logic             abort_done;
  logic             group_valid;
  group_t           group;
  logic             group_ready;
  logic [1:0]       slot_hold;
  logic             row_group_done;
  logic             row_group_done_slot;
  logic             column_group_done;
  logic             column_group_done_slot;
  logic             unit_idle;

  // pixel store and converter
  logic             pixel_write_valid;
  logic [1:0]       pixel_write_macro;
  logic [7:0]       pixel_write_address;
  logic [127:0]     pixel_write_data;
  logic             pixel_read_request;
  logic             pixel_read_half;
  logic [7:0]       pixel_read_address;
  logic [127:0]     pixel_read_y;
  logic [127:0]     pixel_read_x;
  logic             converter_job_valid;
  converter_job_t   converter_job;
  logic             converter_job_ready;
  logic [4:0]       b_strips_stored [2];
  logic             converter_block_done;
  logic             block_done_copy;
  logic             converter_read_request;
  logic [1:0]       converter_read_macro;
  logic [7:0]       converter_read_address;
  logic             converter_read_grant;
  logic             converter_bank_free;
  logic [95:0]      converter_read_data;

  // ---------------------------------------------------------------------------
  // Front end
  // ---------------------------------------------------------------------------

  coef_input u_coef_input (
    .clk             (core_clk),
    .scan_en         (scan_en),
    .core_reset      (core_reset),
    .coef_valid      (coef_valid),
    .coef_ready      (coef_ready),
    .coef_data       (coef_data),
    .token_valid     (token_valid),
    .token_kind      (token_kind),
    .token_block     (token_block),
    .token_pair      (token_pair),
    .credit_return   (credit_return),
    .commit_pending  (commit_pending),
    .commit_take     (commit_take),
    .commit_copy     (commit_copy),
    .weight_busy     (weight_busy),
    .block_done      (converter_block_done),
    .block_done_copy (block_done_copy),
    .abort_done      (abort_done),
    .tile_idle       (tile_idle),
    .frame_copy      (frame_copy),
    .frame_bypass    (frame_bypass),
    .error_abort     (error_abort),
    .error_strategy  (error_strategy),
    .error_beat      (error_beat),
    .error_tag       (error_tag)
  );

  dequantizer u_dequantizer (
    .clk               (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .token_valid       (token_valid),
    .token_kind        (token_kind),
    .token_block       (token_block),
    .token_pair        (token_pair),
    .dq_valid          (dq_valid),
    .dq_kind           (dq_kind),
    .dq_block          (dq_block),
    .dq_pair           (dq_pair),
    .weight_request    (weight_request),
    .weight_write      (weight_write),
    .weight_macro      (weight_macro),
    .weight_word       (weight_word),
    .weight_write_data (weight_write_data),
    .weight_done       (weight_done),
    .weight_read_data  (weight_read_data),
    .error_parity      (error_parity),
    .parity_tag        (parity_tag)
  );

  chroma_from_luma u_chroma_from_luma (
    .clk        (core_clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .dq_valid   (dq_valid),
    .dq_kind    (dq_kind),
    .dq_block   (dq_block),
    .dq_pair    (dq_pair),
    .cfl_valid  (cfl_valid),
    .cfl_kind   (cfl_kind),
    .cfl_block  (cfl_block),
    .cfl_pair   (cfl_pair)
  );

  // ---------------------------------------------------------------------------
  // Transform engine
  // ---------------------------------------------------------------------------

  transpose_store u_transpose_store (
    .clk                     (core_clk),
    .core_reset              (core_reset),
    .scan_en                 (scan_en),
    .cfl_valid               (cfl_valid),
    .cfl_kind                (cfl_kind),
    .cfl_block               (cfl_block),
    .cfl_pair                (cfl_pair),
    .credit_return           (credit_return),
    .converter_read_request  (converter_read_request),
    .converter_read_macro    (converter_read_macro),
    .converter_read_address  (converter_read_address),
    .converter_read_grant    (converter_read_grant),
    .converter_bank_free     (converter_bank_free),
    .converter_read_data     (converter_read_data),
    .lane_load_request       (lane_load_request),
    .lane_load_address       (lane_load_address),
    .lane_load_grant         (lane_load_grant),
    .lane_load_data          (lane_load_data),
    .lane_store_valid        (lane_store_valid),
    .lane_store_address      (lane_store_address),
    .lane_store_data         (lane_store_data),
    .half_free               (half_free),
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

  block_scheduler u_block_scheduler (
    .clk                     (core_clk),
    .scan_en                 (scan_en),
    .core_reset              (core_reset),
    .half_free               (half_free),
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
    .abort_pixel_half        (abort_pixel_half),
    .group_valid             (group_valid),
    .group                   (group),
    .group_ready             (group_ready),
    .slot_hold               (slot_hold),
    .row_group_done          (row_group_done),
    .row_group_done_slot     (row_group_done_slot),
    .column_group_done       (column_group_done),
    .column_group_done_slot  (column_group_done_slot),
    .unit_idle               (unit_idle),
    .converter_job_valid     (converter_job_valid),
    .converter_job           (converter_job),
    .converter_job_ready     (converter_job_ready),
    .b_strips_stored         (b_strips_stored),
    .converter_block_done    (converter_block_done),
    .abort_done              (abort_done),
    // verilator lint_off PINCONNECTEMPTY
    .engine_idle             ()
    // verilator lint_on PINCONNECTEMPTY
  );

  butterfly_unit u_butterfly_unit (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .group_valid            (group_valid),
    .group                  (group),
    .group_ready            (group_ready),
    .slot_hold              (slot_hold),
    .row_group_done         (row_group_done),
    .row_group_done_slot    (row_group_done_slot),
    .column_group_done      (column_group_done),
    .column_group_done_slot (column_group_done_slot),
    .lane_load_request      (lane_load_request),
    .lane_load_address      (lane_load_address),
    .lane_load_grant        (lane_load_grant),
    .lane_load_data         (lane_load_data),
    .lane_store_valid       (lane_store_valid),
    .lane_store_address     (lane_store_address),
    .lane_store_data        (lane_store_data),
    .pixel_write_valid      (pixel_write_valid),
    .pixel_write_macro      (pixel_write_macro),
    .pixel_write_address    (pixel_write_address),
    .pixel_write_data       (pixel_write_data),
    .unit_idle              (unit_idle)
  );

  // ---------------------------------------------------------------------------
  // Pixel store and converter
  // ---------------------------------------------------------------------------

  pixel_store u_pixel_store (
    .clk                 (core_clk),
    .core_reset          (core_reset),
    .scan_en             (scan_en),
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

  xyb_converter u_xyb_converter (
    .clk                    (core_clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .converter_job_valid    (converter_job_valid),
    .converter_job          (converter_job),
    .converter_job_ready    (converter_job_ready),
    .b_strips_stored        (b_strips_stored),
    .converter_block_done   (converter_block_done),
    .block_done_copy        (block_done_copy),
    .converter_read_request (converter_read_request),
    .converter_read_macro   (converter_read_macro),
    .converter_read_address (converter_read_address),
    .converter_read_grant   (converter_read_grant),
    .converter_bank_free    (converter_bank_free),
    .converter_read_data    (converter_read_data),
    .pixel_read_request     (pixel_read_request),
    .pixel_read_half        (pixel_read_half),
    .pixel_read_address     (pixel_read_address),
    .pixel_read_y           (pixel_read_y),
    .pixel_read_x           (pixel_read_x),
    .config_active          (config_active),
    .pix_valid              (pix_valid),
    .pix_ready              (pix_ready),
    .pix_data               (pix_data),
    .pix_last               (pix_last)
  );

  // ---------------------------------------------------------------------------
  // Configuration port
  // ---------------------------------------------------------------------------

  apb_registers u_apb_registers (
    .apb_pclk          (apb_pclk),
    .apb_reset         (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pprot         (apb_pprot),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (core_clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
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

endmodule
