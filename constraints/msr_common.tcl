# ----------------------------------------------------------------------------
# msr_common.tcl : clocks, ports and crossings for every mode
# ----------------------------------------------------------------------------
# The mode's SDC sets clk_period and scan_mode before sourcing this file.

# ============================================================================
# Clocks
# ============================================================================
create_clock -name clk  -period $clk_period [get_ports clk]
create_clock -name pclk -period 40.0        [get_ports pclk]

set_clock_uncertainty -setup 0.29 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================
# Scan enable is held in each mode, 0 for func and 1 for shift.
set_case_analysis $scan_mode [get_ports scan_en]

# ============================================================================
# Variation
# ============================================================================
# The SRAM has slow, typical and fast views, so it takes the cells' derates.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ============================================================================
# Port electrical
# ============================================================================
set pixel_inputs  [get_ports {in_valid in_data[*] in_frame in_line in_phase[*]}]
set pixel_outputs [get_ports {out_valid out_frame out_data[*]}]
set apb_inputs    [get_ports {psel penable pwrite paddr[*] pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs   [get_ports {prdata[*] pready pslverr}]
set bist_inputs   [get_ports {bist_men[*] bist_wen bist_ren bist_addr[*] bist_din[*] bist_bm[*] bist_sel[*]}]
set bist_outputs  [get_ports {bist_dout[*]}]
set resets        [get_ports {rst_n presetn}]

set_load 0.050 $pixel_outputs
set_load 0.020 $apb_outputs
set_load 0.020 $bist_outputs
set_load 0.020 [get_ports {scan_out[*]}]

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk pclk}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $pixel_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $apb_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $bist_inputs
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports bist_en]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {scan_en scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $resets

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge  [at_mean_arrival pclk]

# pixel input, west edge
set_input_delay {*}$core_edge -max 3.9 $pixel_inputs
set_input_delay {*}$core_edge -min 0.0 $pixel_inputs

# output stream, east edge
set_output_delay {*}$core_edge -max 4.9 $pixel_outputs
set_output_delay {*}$core_edge -min 0.0 $pixel_outputs

# APB4, north edge
set_input_delay  {*}$apb_edge -max 18.0 $apb_inputs
set_input_delay  {*}$apb_edge -min 0.0  $apb_inputs
set_output_delay {*}$apb_edge -max 18.0 $apb_outputs
set_output_delay {*}$apb_edge -min 0.0  $apb_outputs

# BIST, north edge
set_input_delay  {*}$apb_edge -max 18.0 $bist_inputs
set_input_delay  {*}$apb_edge -min 0.0  $bist_inputs
set_output_delay {*}$apb_edge -max 18.0 $bist_outputs
set_output_delay {*}$apb_edge -min 0.0  $bist_outputs

# scan, north edge; chains 0 to 6 shift on clk, chain 7 on pclk
set_input_delay  {*}$core_edge -max 18.0 [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core_edge -min 0.0  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$apb_edge  -max 18.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb_edge  -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$core_edge -max 18.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_edge -min 0.0  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$apb_edge  -max 18.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge  -min 0.0  [get_ports {scan_out[7]}]

# ============================================================================
# Crossings between clk and pclk
# ============================================================================
# The clocks are asynchronous. Each crossing below is bounded to one core
# period from launch to capture, clock latency left out, and its hold check is
# cut because the receiving side synchronizes or holds the data.
set crossing 9.71

# APB request level, address, data, strobes and direction into the register
# file's synchronizer and held-data capture
set_max_delay $crossing -ignore_clock_latency -from [get_cells u_apb/apb_*] -to [get_clocks clk]
# APB request hold check is cut, the register file waits for the synchronized level
set_false_path -hold -from [get_cells u_apb/apb_*] -to [get_clocks clk]

# Acknowledge, ready, read data and error flag back into the APB slave
set_max_delay $crossing -ignore_clock_latency -from [get_cells u_regfile/core_*] -to [get_clocks pclk]
# Response hold check is cut, the slave reads the data only after the synchronized acknowledge
set_false_path -hold -from [get_cells u_regfile/core_*] -to [get_clocks pclk]

# bist_en is given zero delay on clk only to keep its paths timed. A delay on
# pclk would be added to its crossing bound.
set_input_delay -clock clk 0.0 [get_ports bist_en]

# bist_en pin into the register file's clk synchronizer, and into the pclk
# enable count and BIST clock gate, both bounded from the pin
set_max_delay $crossing -ignore_clock_latency -from [get_ports bist_en] -to [get_cells u_regfile/u_sync/stage1*]
set_max_delay $crossing -ignore_clock_latency -from [get_ports bist_en] -to [get_cells u_bist/*]
# bist_en hold checks are cut, the pin is unclocked and changes only with BIST entry and exit
set_false_path -hold -from [get_ports bist_en]

# BIST ready level into the pclk synchronizer of msr_bist
set_max_delay $crossing -ignore_clock_latency -from [get_cells u_regfile/bist_ready*] -to [get_clocks pclk]
# BIST ready hold check is cut, the level passes a two-flop synchronizer
set_false_path -hold -from [get_cells u_regfile/bist_ready*] -to [get_clocks pclk]

# BIST go level into the register file's clk synchronizer
set_max_delay $crossing -ignore_clock_latency -from [get_cells u_bist/bist_go*] -to [get_clocks clk]
# BIST go hold check is cut, the level passes a two-flop synchronizer
set_false_path -hold -from [get_cells u_bist/bist_go*] -to [get_clocks clk]

# BIST read: during BIST each wrapper's capture register takes A_DOUT in every
# clk cycle, and the pclk read multiplexer samples it two pclk edges after the
# request. The functional read from A_CLK to the capture register is untouched.
# The capture registers are the only loads of the A_DOUT nets, and are found
# from them because synthesis names them after the wrapper's output.
set macro_read_nets   [get_nets -of_objects [get_pins u_*/u_macro/A_DOUT*]]
set bist_read_capture [get_cells -of_objects [get_pins -of_objects $macro_read_nets -filter "direction == input"]]
set bist_read_output  [get_cells u_bist/bist_dout*]
set_max_delay $crossing -ignore_clock_latency -from $bist_read_capture -to $bist_read_output
# BIST read hold check is cut, bist_dout is sampled a full pclk cycle after the capture settles
set_false_path -hold -from $bist_read_capture -to $bist_read_output

# ============================================================================
# Reset pins
# ============================================================================
# rst_n and presetn are sampled by their two-flop synchronizers on clk and
# pclk, so each is bounded to one core period from the pin. Each is given
# zero delay on its own clock only to keep its paths timed.
set_input_delay -clock clk  0.0 [get_ports rst_n]
set_input_delay -clock pclk 0.0 [get_ports presetn]
set_max_delay $crossing -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_core_reset/*]
set_max_delay $crossing -ignore_clock_latency -from [get_ports presetn] -to [get_cells u_apb_reset/*]
# Reset pin hold checks are cut, the pins are asynchronous and pass a two-flop synchronizer
set_false_path -hold -from $resets
