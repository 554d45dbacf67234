# Setup and hold of a database at one corner, with one mode's SDC as sign-off reads it.
# TIMING_CORNER is slow (the default) or fast; TIMING_SPEF gives extracted parasitics, else placement estimates.
# A database with a clock tree (TIMING_TREE=1) is timed with propagated clocks.
set corner [expr {[info exists ::env(TIMING_CORNER)] ? $::env(TIMING_CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
read_db $::env(TIMING_ODB)
if {[info exists ::env(TIMING_TREE)] && $::env(TIMING_TREE)} {
    set ::clock_tree_built 1
}

# The SDC sets the port delays from the mean clock arrival, so the parasitics are read before it, as sign-off
# does. They are read again after it, because a load that the SDC sets later misses nets already reduced.
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
}
read_sdc $::env(TIMING_SDC)
if {[info exists ::env(TIMING_SPEF)]} {
    read_spef $::env(TIMING_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# SETUP
report_tns
report_wns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 3

# HOLD
report_tns -min
report_wns -min
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end
report_checks -path_delay min -group_path_count 2 -fields {fanout capacitance slew} -digits 3

# C11
# The C11 stage keeps 2 ns of setup slack for the later marginal-decision check
report_checks -path_delay max -to [get_pins u_error.c11_*/D] -format end -group_path_count 5
report_checks -path_delay max -from [get_pins u_error.c11_*/CLK] -format end -group_path_count 5
