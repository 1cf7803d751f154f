# ===========================================================================
# func.sdc : functional mode, both clocks at speed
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

create_clock -name clk     -period $clk_period_ps [get_ports clk]
create_clock -name cfg_clk -period 2500   [get_ports cfg_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Hold scan_en at 0 because functional use never shifts. The scan muxes then
# select the functional data and the clock gates follow their own enables.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_mode at 0 because the reset bypass and the table write block are
# test features. The reset synchronizers are then the only reset path.
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Environment and derates
# ---------------------------------------------------------------------------

set driven_inputs [get_ports {clk cfg_clk rst_n cfg_rst_n scan_* adc_count* tx_in* s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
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
# Converter, clk
# ---------------------------------------------------------------------------

set core_clock [at_mean_arrival clk]

set_input_delay  {*}$core_clock -max 360 [get_ports adc_count*]
set_input_delay  {*}$core_clock -min 0   [get_ports adc_count*]
set_output_delay {*}$core_clock -max 360 [get_ports adc_dither*]
set_output_delay {*}$core_clock -min 0   [get_ports adc_dither*]

# ---------------------------------------------------------------------------
# Down-converter, clk
# ---------------------------------------------------------------------------

set_output_delay {*}$core_clock -max 410 [get_ports dout_*]
set_output_delay {*}$core_clock -min 0   [get_ports dout_*]

# ---------------------------------------------------------------------------
# Transmit bus, clk
# ---------------------------------------------------------------------------

set_input_delay  {*}$core_clock -max 450 [get_ports tx_in*]
set_input_delay  {*}$core_clock -min 0   [get_ports tx_in*]
set_output_delay {*}$core_clock -max 410 [get_ports tx_out*]
set_output_delay {*}$core_clock -min 0   [get_ports tx_out*]

# ---------------------------------------------------------------------------
# Configuration streams, cfg_clk
# ---------------------------------------------------------------------------

set cfg_clock [at_mean_arrival cfg_clk]

set stream_inputs  [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast}]

set_input_delay  {*}$cfg_clock -max 1250 $stream_inputs
set_input_delay  {*}$cfg_clock -min 0    $stream_inputs
set_output_delay {*}$cfg_clock -max 1250 $stream_outputs
set_output_delay {*}$cfg_clock -min 0    $stream_outputs

# ---------------------------------------------------------------------------
# Scan ports and lock-up latch
# ---------------------------------------------------------------------------

# The chains are stitched after placement. Until then scan_in drives nothing
# and scan_out is tied low, so the exceptions below would match no path.
set scan_loads [get_fanout -flat -endpoints_only -from [get_ports scan_in*]]

if {[llength $scan_loads]} {
    # scan_in reaches only scan data pins, which nothing reads while scan_en
    # is 0. Treat it as an asynchronous pin here and bound it to one clk
    # period. Its shift budget is checked in shift.sdc.
    set_max_delay $clk_period_ps -ignore_clock_latency -from [get_ports scan_in*]
    set_false_path -hold -from [get_ports scan_in*]

    # scan_out is not read in functional use, and is bounded the same way.
    set_max_delay $clk_period_ps -ignore_clock_latency -to [get_ports scan_out*]
    set_false_path -hold -to [get_ports scan_out*]
}

set lockup_outputs [get_pins -quiet scan_lockup_*/Q]

if {[llength $lockup_outputs]} {
    # A lock-up latch joins the configuration flip-flops of a chain to the
    # core ones, so its hop crosses between the asynchronous clocks. It
    # carries shift data only, but is bounded like the other crossings.
    set_max_delay $clk_period_ps -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_n is asynchronous. It clears the two-stage synchronizers of the core
# reset in both clock domains, whose outputs fall with the pin. Those reach
# only the one-bit load and output registers of each domain's stretcher, and
# no port: s_axis_tready falls from the registered core reset, after a
# cfg_clk edge. Bound the pin within one period of each clock, so a fall is
# sampled at the first or second edge, and drop hold, because the
# synchronizers take up any removal miss.
set_max_delay $clk_period_ps -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks clk]
set_max_delay 2500 -ignore_clock_latency -from [get_ports rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n clears the configuration side's synchronizer in the same way.
# It is the stream interfaces' own reset, and its output also reaches the
# request input's valid bit and, through gates, drops s_axis_tready and
# m_axis_tvalid at once.
set_max_delay 2500 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_ports cfg_rst_n]

# ---------------------------------------------------------------------------
# Command and result crossing
# ---------------------------------------------------------------------------

# Synthesis may name a register after its output port, so the patterns
# below take both forms (request_q or request).
set request_start     [get_cells {u_cfg_handshake.request*}]
set command_start     [get_cells {u_cfg_handshake.command_*}]
set acknowledge_start [get_cells {u_core_handshake.acknowledge*}]
set result_start      [get_cells {u_core_control.result_*}]
set core_reset_start  [get_cells {u_core_reset_stretch.rst*}]

# The request and the held command word go from cfg_clk to clk. Bound every
# path to one clk period without clock latency, so the word has settled
# before the synchronized request lets the core sample it. The two clocks
# are asynchronous, so the hold check of these paths has no meaning.
set_max_delay $clk_period_ps -ignore_clock_latency -from [concat $request_start $command_start] -to [get_clocks clk]
set_false_path -hold -from [concat $request_start $command_start] -to [get_clocks clk]

# The acknowledge, the held result word and the core reset go back from clk
# to cfg_clk, with the same bound and for the same reason.
set_max_delay $clk_period_ps -ignore_clock_latency -from [concat $acknowledge_start $result_start $core_reset_start] -to [get_clocks cfg_clk]
set_false_path -hold -from [concat $acknowledge_start $result_start $core_reset_start] -to [get_clocks cfg_clk]
