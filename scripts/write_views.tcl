# Hand-off views of the routed block: abstract LEF, netlist, SPEF, resolved SDC and one Liberty timing model per corner
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set corner_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_${corner_lib}.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_lib}.lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc flow/gakyid_cmb_func.sdc

# TIMING MODEL
# The model is written without the SDC's port drivers, since the integrating level applies its own and a
# driver counted here would be counted twice in every arc
set_drive 0 [all_inputs]
write_timing_model -library_name gakyid_cmb_${corner} $views/gakyid_cmb_${corner}.lib

# ONE-CORNER VIEWS
# The corner-free views are written once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/gakyid_cmb.lef
    write_verilog $views/gakyid_cmb.v
    write_sdc -no_timestamp $views/gakyid_cmb_func.sdc
}
