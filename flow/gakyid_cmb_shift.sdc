# CLOCKS
# The tester shifts both domains at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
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
set_case_analysis 1 [get_ports scan_en]    ;# this mode only shifts the chains
set_case_analysis 1 [get_ports test_mode]  ;# the tester drives the flops' resets directly

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# PORTS ON THE CORE CLOCK
# Chains 0 to 6 hold the core clock's flops
set core_inputs [get_ports {s0_axis_tdata* s0_axis_tuser s0_axis_tvalid s1_axis_tdata* s1_axis_tuser s1_axis_tvalid
    sb_valid sb_profile* m_axis_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s0_axis_tready s1_axis_tready m_axis_tdata* m_axis_tuser m_axis_tvalid
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_clock -max 10.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 10.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# PORTS ON THE APB CLOCK
# Chain 7 holds the APB clock's flops
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* scan_in[7]}]
set apb_outputs [get_ports {prdata* pready pslverr scan_out[7]}]
set_input_delay {*}$apb_clock -max 10.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 10.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# ASYNCHRONOUS RESETS
# Both resets are asserted at any time and released through synchronizers, so their paths are bounded
# to 7 ns and have no hold check
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# test_mode routes each reset port straight to the D pin of the flop that carries that reset into the other
# domain. The tester holds both resets released while it shifts, so those pins stay at 1.
set_case_analysis 1 [get_pins {u_reset_core_pclk_retime.reset_out_n*/D u_reset_apb_clk_retime.reset_out_n*/D
    u_reset_apb_retime.reset_out_n*/D}]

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
