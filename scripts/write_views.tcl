# Hand-off views of the routed block in one mode and corner: whichever of VIEW_SDC, VIEW_NETLIST, VIEW_ABSTRACT
# and VIEW_LIBERTY is set is written
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set corner_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_liberty $platform/lib/sg13g2_stdcell_${corner_lib}.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_lib}.lib
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc flow/gakyid_cmb_${mode}.sdc
read_spef $::env(VIEW_SPEF)

# PARASITICS
# A SPEF from another layout only warns and leaves nets without parasitics, so the session stops at any driver
# with loads that has none. Unread inputs, unused SRAM outputs and the tree's dummy loads drive nothing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set driver [get_pins -quiet $name]
    set net [expr {$driver eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $driver]}]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "$::env(VIEW_SPEF) leaves [llength $unannotated] loaded drivers without parasitics: [lrange $unannotated 0 4]"
}

# CONSTRAINTS, NETLIST AND ABSTRACT
if {[info exists ::env(VIEW_SDC)]} {
    write_sdc -no_timestamp $::env(VIEW_SDC)
}
if {[info exists ::env(VIEW_NETLIST)]} {
    write_verilog $::env(VIEW_NETLIST)
}
if {[info exists ::env(VIEW_ABSTRACT)]} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
}

# TIMING MODEL
# The model is written without the SDC's port drivers, since the integrating level applies its own and a
# driver counted here would be counted twice in every arc
if {[info exists ::env(VIEW_LIBERTY)]} {
    set_drive 0 [all_inputs]
    write_timing_model -library_name gakyid_cmb_${corner} $::env(VIEW_LIBERTY)
}
