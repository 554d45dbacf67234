# Setup at the slow corner of a placed database, with the functional SDC as sign-off reads it
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(TIMING_ODB)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3

# The C11 stage keeps 2 ns of setup slack for the later marginal-decision check
report_checks -path_delay max -to [get_pins u_error.c11_*/D] -format end -group_path_count 5
report_checks -path_delay max -from [get_pins u_error.c11_*/CLK] -format end -group_path_count 5
