# CLOCKS
create_clock -name clk -period 7.042 [get_ports clk]
create_clock -name pclk -period 20.0 [get_ports pclk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The specification's limit at every clock tree pin, which make clock-slew measures because OpenSTA holds
# propagated clock pins to the data path limit alone
set_max_transition -clock_path 0.150 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST PINS
# The flow leaves both free so that repair also sees the scan paths; sign-off holds them low
if {![info exists ::env(GAKYID_FLOW_SDC)]} {
    set_case_analysis 0 [get_ports scan_en]    ;# functional use never shifts
    set_case_analysis 0 [get_ports test_mode]  ;# functional use keeps the reset synchronizers
}

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# The flow repairs hold on input ports 0.2 ns beyond the specification's minimum delay, because routing moves
# the port registers' clock against the mean after the last hold repair
set input_min [expr {[info exists ::env(GAKYID_FLOW_SDC)] ? -0.2 : 0.0}]

# BRANCH STREAMS
set stream_inputs [get_ports {s0_axis_tdata* s0_axis_tuser s0_axis_tvalid s1_axis_tdata* s1_axis_tuser s1_axis_tvalid}]
set stream_ready [get_ports {s0_axis_tready s1_axis_tready}]
set_input_delay {*}$core_clock -max 2.8 $stream_inputs
set_input_delay {*}$core_clock -min $input_min $stream_inputs
set_output_delay {*}$core_clock -max 2.8 $stream_ready
set_output_delay {*}$core_clock -min 0.0 $stream_ready

# PROFILE SIDEBAND
set sideband [get_ports {sb_valid sb_profile*}]
set_input_delay {*}$core_clock -max 3.5 $sideband
set_input_delay {*}$core_clock -min $input_min $sideband

# DECISION STREAM
set decisions [get_ports {m_axis_tdata* m_axis_tuser m_axis_tvalid}]
set_input_delay {*}$core_clock -max 3.2 [get_ports m_axis_tready]
set_input_delay {*}$core_clock -min $input_min [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 3.2 $decisions
set_output_delay {*}$core_clock -min 0.0 $decisions

# APB
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min $input_min $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# SCAN PORTS
# The chains are idle in this mode, but each scan_in still reaches a scan data pin and each scan_out is
# driven by a flop, so the ports keep half a period of their chain's clock on each side
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 3.5 $core_scan_in
set_input_delay {*}$core_clock -min $input_min $core_scan_in
set_output_delay {*}$core_clock -max 3.5 $core_scan_out
set_output_delay {*}$core_clock -min 0.0 $core_scan_out
set_input_delay {*}$apb_clock -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_clock -min $input_min [get_ports {scan_in[7]}]
set_output_delay {*}$apb_clock -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS RESETS
# Both resets are asserted at any time and released through synchronizers, so their paths are bounded
# to 7 ns and have no hold check
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# CLOCK CROSSINGS
# Paths from pclk end on a synchronizer's first stage or on a core register that is loaded only after
# a synchronized toggle (configuration bus, core access request), so each is bounded to 7 ns
# and has no hold check
set into_core [get_pins {u_apb_regs.u_config_sync.stage1*/D u_apb_regs.u_access_sync.stage1*/D
    u_apb_regs.cfg_*/D u_apb_regs.access_bank*/D u_apb_regs.access_address*/D
    u_apb_regs.bank_request*/D u_apb_regs.bank_write*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks pclk] -to $into_core
set_false_path -hold -from [get_clocks pclk] -to $into_core

# Paths from clk end on a synchronizer's first stage or on the read data register, which is loaded only
# after the synchronized acknowledge, so each is bounded to 7 ns and has no hold check
set into_apb [get_pins {u_apb_regs.u_config_ack_sync.stage1*/D u_apb_regs.u_reload_sync.stage1*/D
    u_apb_regs.u_access_ack_sync.stage1*/D u_apb_regs.prdata*/D}]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk] -to $into_apb
set_false_path -hold -from [get_clocks clk] -to $into_apb
