# =============================================================================
# sandperch_mf_shift.sdc : scan shift mode constraints, 100 MHz
# =============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# =============================================================================
# Clock
# =============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# Scan enable is timed as an input rather than held high. With SE held at 1,
# OpenSTA passes no clock edge through the clock gates and leaves their
# registers untimed, so capture paths are timed here too, at the shift period.

# =============================================================================
# Port electrical environment
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical view, so they take twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]

# =============================================================================
# Port budgets from the mean clock arrival
# =============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Scan chains, north. The tester side takes 40% of the shift period each way.
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$outside -max 4000 $scan_inputs
set_input_delay  {*}$outside -min 0    $scan_inputs
set_output_delay {*}$outside -max 4000 $scan_outputs
set_output_delay {*}$outside -min 0    $scan_outputs

# Functional ports keep their functional budgets, so no endpoint is left
# unconstrained while the chains shift.
set stream_in_inputs  [get_ports {in_tdata[*] in_tkeep[*] in_tlast in_tvalid}]
set stream_in_outputs [get_ports in_tready]
set_input_delay  {*}$outside -max 550 $stream_in_inputs
set_input_delay  {*}$outside -min 0   $stream_in_inputs
set_output_delay {*}$outside -max 550 $stream_in_outputs
set_output_delay {*}$outside -min 0   $stream_in_outputs

set stream_out_inputs  [get_ports {seq_tready lit_tready}]
set stream_out_outputs [get_ports {seq_tdata[*] seq_tlast seq_tvalid lit_tdata[*] lit_tkeep[*] lit_tlast lit_tvalid}]
set_input_delay  {*}$outside -max 400 $stream_out_inputs
set_input_delay  {*}$outside -min 0   $stream_out_inputs
set_output_delay {*}$outside -max 400 $stream_out_outputs
set_output_delay {*}$outside -min 0   $stream_out_outputs

set register_inputs  [get_ports {cfg_req cfg_we cfg_addr[*] cfg_wdata[*] rst_n}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay  {*}$outside -max 500 $register_inputs
set_input_delay  {*}$outside -min 0   $register_inputs
set_output_delay {*}$outside -max 500 $register_outputs
set_output_delay {*}$outside -min 0   $register_outputs
