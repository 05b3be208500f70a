# cliffrose_acm, functional mode

source /opt/signoff/sdc.tcl

# Speed grade
# One file serves both grades of clk_core, 8.333 ns (120 MHz) and 7.5 ns
# (133.3 MHz). The period comes from CORE_PERIOD, which each sign-off mode and
# the flow set. The bounds on crossings, resets and scan controls use the
# faster grade's period in both grades: a Gray pointer launched on clk_core
# steps every core cycle, so its bits must land within 7.5 ns.
if {[info exists ::CORE_PERIOD]} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
} else {
    error "CORE_PERIOD is not set: 8.333 or 7.5"
}
set fast_core_period 7.5

# Clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_mw -period 10.0 [get_ports clk_mw]
set_clock_uncertainty -setup 0.25 [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_mw]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_mw}]

# Scan controls
# The flow reads this file through flow.sdc, which sets scan_controls_free, so
# that shift paths get hold repair as well. Sign-off reads it directly, with
# both controls held at 0.
if {![info exists ::scan_controls_free]} {
    # Scan shift is off in functional mode.
    set_case_analysis 0 [get_ports scan_en]
    # Internal resets come from their synchronizers in functional mode.
    set_case_analysis 0 [get_ports test_mode]
}

# Drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# E-band streams, reports and commands (clk_core)
set eband_inputs [get_ports {eb0_* eb1_* eb_rpt_*}]
set_input_delay {*}[at_mean_arrival clk_core] -max 5.4 $eband_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $eband_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 5.4 [get_ports eb_cmd_*]
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports eb_cmd_*]

# Egress AXI4-Stream (clk_core)
set_input_delay {*}[at_mean_arrival clk_core] -max 3.3 [get_ports m_axis_tready]
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 [get_ports m_axis_tready]
set egress_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]
set_output_delay {*}[at_mean_arrival clk_core] -max 3.3 $egress_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $egress_outputs

# Configuration packets (clk_core)
set config_inputs [get_ports {cfg_in_valid cfg_in_data[*] cfg_in_last cfg_out_ready}]
set config_outputs [get_ports {cfg_in_ready cfg_out_valid cfg_out_data[*] cfg_out_last}]
set_input_delay {*}[at_mean_arrival clk_core] -max 3.3 $config_inputs
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $config_inputs
set_output_delay {*}[at_mean_arrival clk_core] -max 3.3 $config_outputs
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $config_outputs

# Microwave streams, reports and commands (clk_mw)
set microwave_inputs [get_ports {mw0_* mw1_* mw_rpt_*}]
set_input_delay {*}[at_mean_arrival clk_mw] -max 4.5 $microwave_inputs
set_input_delay {*}[at_mean_arrival clk_mw] -min 0.0 $microwave_inputs
set_output_delay {*}[at_mean_arrival clk_mw] -max 4.5 [get_ports mw_cmd_*]
set_output_delay {*}[at_mean_arrival clk_mw] -min 0.0 [get_ports mw_cmd_*]

# Scan ports
# Chains 0 to 6 run on clk_core and chain 7 on clk_mw. The outside gets 40% of
# the clock's period, as in shift mode. These ports carry nothing in this mode,
# so the figure only keeps their paths short.
set core_scan_budget [expr {0.4 * $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}[at_mean_arrival clk_core] -max $core_scan_budget $core_scan_in
set_input_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_in
set_output_delay {*}[at_mean_arrival clk_core] -max $core_scan_budget $core_scan_out
set_output_delay {*}[at_mean_arrival clk_core] -min 0.0 $core_scan_out
set_input_delay {*}[at_mean_arrival clk_mw] -max 4.0 [get_ports {scan_in[7]}]
set_input_delay {*}[at_mean_arrival clk_mw] -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}[at_mean_arrival clk_mw] -max 4.0 [get_ports {scan_out[7]}]
set_output_delay {*}[at_mean_arrival clk_mw] -min 0.0 [get_ports {scan_out[7]}]

# Resets
# rst_core_n and rst_mw_n reach only their reset synchronizers (all flops in
# test_mode). rst_core_n is asserted asynchronously, and rst_mw_n is sampled
# by its synchronizer's first flop. Each counts from its own clock.
set_input_delay {*}[at_mean_arrival clk_core] 0.0 [get_ports rst_core_n]
set_input_delay {*}[at_mean_arrival clk_mw] 0.0 [get_ports rst_mw_n]
# Bounded by the shortest period, so that an assertion lands within one cycle of either clock.
set_max_delay $fast_core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_mw_n}]
# Both pins are asynchronous to the clocks, so we time no hold or removal from them.
set_false_path -hold -from [get_ports {rst_core_n rst_mw_n}]

# Scan controls in the flow
# scan_en and test_mode switch only between shift and capture, with the clocks
# at the shift rate. Where the flow leaves them free, they are bounded like the
# resets instead of being held to a functional budget.
if {[info exists ::scan_controls_free]} {
    set scan_controls [get_ports {scan_en test_mode}]
    set_input_delay {*}[at_mean_arrival clk_core] 0.0 $scan_controls
    # One core period from the pins to any register, as for the resets.
    set_max_delay $fast_core_period -ignore_clock_latency -from $scan_controls
    # The controls are static while the clocks run, in either mode.
    set_false_path -hold -from $scan_controls
}

# Clock crossings
# clk_core and clk_mw are asynchronous. Every crossing is a Gray-coded pointer
# or held data behind a toggle, on two-flop synchronizers. We bound each path by
# the shortest period (7.5 ns), so that the bits of a pointer are sampled within
# one cycle of each other and held data settles before its toggle is seen.
set_max_delay $fast_core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mw]
# Same bound, microwave to core.
set_max_delay $fast_core_period -ignore_clock_latency -from [get_clocks clk_mw] -to [get_clocks clk_core]
# Unrelated clocks have no hold relation across a synchronizer.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mw]
# Same, microwave to core.
set_false_path -hold -from [get_clocks clk_mw] -to [get_clocks clk_core]
