# ===========================================================================
# shift.sdc : scan shift mode, both clocks at 10 ns
# ===========================================================================

source /opt/signoff/sdc.tcl

# Period of clk in ps: 904.22 (1,105.92 MHz) for releases 1.0 to 1.2. The
# 1,228.8 MHz grade passes its own in CLK_PERIOD_PS, from grade/config.mk
# in the flow and from its sign-off configuration's vars.
if {[info exists ::env(CLK_PERIOD_PS)]} {
    set clk_period_ps $::env(CLK_PERIOD_PS)
} else {
    set clk_period_ps 904.22
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Both clock pins take the tester's shift clock, so the two clocks are timed
# together here. Chains that join the domains through a lock-up latch are
# then checked like any other shift path.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold scan_en at 1 to select the scan data of every flip-flop and to open
# every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Hold scan_mode at 1 so that the reset pins bypass their synchronizers and
# the table write enables stay off while the chains shift.
set_case_analysis 1 [get_ports scan_mode]

# The tester holds both resets inactive while the chains shift. In test
# mode they reach the registers through the synchronizer bypass, and their
# combinational path to s_axis_tready would otherwise take both port budgets
# of the shift period.
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports cfg_rst_n]

# ---------------------------------------------------------------------------
# Environment and derates
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The table macro has a typical view only, so its delays get 10 % each way
# in place of the 5 % given to cells that have every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------------------
# Core clock ports
# ---------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set core_inputs  [get_ports {rst_n adc_count* tx_in* scan_en scan_mode scan_in*}]
set core_outputs [get_ports {adc_dither* dout_* tx_out* scan_out*}]

set_input_delay  {*}$core_clock -max 5000 $core_inputs
set_input_delay  {*}$core_clock -min 0    $core_inputs
set_output_delay {*}$core_clock -max 5000 $core_outputs
set_output_delay {*}$core_clock -min 0    $core_outputs

# ---------------------------------------------------------------------------
# Configuration clock ports
# ---------------------------------------------------------------------------

set cfg_clock [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports {cfg_rst_n s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set cfg_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$cfg_clock -max 5000 $cfg_inputs
set_input_delay  {*}$cfg_clock -min 0    $cfg_inputs
set_output_delay {*}$cfg_clock -max 5000 $cfg_outputs
set_output_delay {*}$cfg_clock -min 0    $cfg_outputs

# ---------------------------------------------------------------------------
# Command and result crossing
# ---------------------------------------------------------------------------

# While the chains shift, the held command and result words and the request
# and acknowledge still reach their functional loads in the other domain,
# whose scan flip-flops select scan data and whose synchronizer stages are
# not in a chain. These paths stay asynchronous crossings, bounded as in
# func.sdc, and their hold check has no meaning.
set request_start     [get_cells {u_cfg_handshake.request*}]
set command_start     [get_cells {u_cfg_handshake.command_*}]
set acknowledge_start [get_cells {u_core_handshake.acknowledge*}]
set result_start      [get_cells {u_core_control.result_*}]
set core_reset_start  [get_cells {u_core_reset_stretch.rst*}]

# Request and held command word, cfg_clk to clk, bounded to one clk period
set_max_delay $clk_period_ps -ignore_clock_latency -from [concat $request_start $command_start] -to [get_clocks clk]
# Request and held command word, no hold check across the crossing
set_false_path -hold -from [concat $request_start $command_start] -to [get_clocks clk]

# Acknowledge, result word and core reset, clk to cfg_clk, bounded the same way
set_max_delay $clk_period_ps -ignore_clock_latency -from [concat $acknowledge_start $result_start $core_reset_start] -to [get_clocks cfg_clk]
# Acknowledge, result word and core reset, no hold check across the crossing
set_false_path -hold -from [concat $acknowledge_start $result_start $core_reset_start] -to [get_clocks cfg_clk]
