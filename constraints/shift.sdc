# -----------------------------------------------------------------------------
# shift.sdc : scan shift mode constraints of yatton_idct
# -----------------------------------------------------------------------------
# Units are the kit's Liberty units, ps and fF.

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk apb_pclk}]

# Shift mode: every scan flop takes SI and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

# =============================================================================
# On-chip variation
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have a typical view only, so they take twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_2048x39 */fakeram_256x128}]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# =============================================================================
# Port budgets, counted from the mean clock arrival at the registers
# =============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

# core domain: data ports and chains 0 to 15
set core_inputs [get_ports {coef_valid coef_data[*] pix_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {coef_ready pix_valid pix_data[*] pix_last scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay  {*}$core -max 4000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs

# APB domain: configuration port and chain 16
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*] scan_in[16]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[16]}]
set_input_delay  {*}$apb -max 4000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# =============================================================================
# Asynchronous inputs and clock-domain crossings
# =============================================================================

# The resets are asynchronous at the port and are taken only by the
# two-flop synchronizers, so they are bounded to one functional core period
# instead of being timed against a clock.
set_max_delay 943 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
# Hold: asynchronous reset input, see the bound above.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# The chains never cross between the clocks. The functional crossings are
# bounded to one functional core period, as in func mode.
set_max_delay 943 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Crossing from APB to core, bounded as above.
set_max_delay 943 -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Hold: asynchronous crossing from core to APB, bounded above.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Hold: asynchronous crossing from APB to core, bounded above.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]
