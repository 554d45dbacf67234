set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(FAULT_IN)
set ::clock_tree_built 1
read_spef $::env(FAULT_SPEF)
read_sdc $::env(FAULT_SDC)
read_spef $::env(FAULT_SPEF)

# CANDIDATES
# Clock nets driven by a buffer whose loads are buffer and inverter inputs alone, none of them over 100 ps as
# built, so that only the weakened driver can put them over the check's limit
set candidates {}
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK" || [llength [get_ports -quiet -of_objects $net]]} {
        continue
    }
    set driver ""
    set loads {}
    foreach pin [get_pins -of_objects $net] {
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[get_property $pin direction] eq "output"} {
            set driver [list $pin $cell]
        } elseif {[regexp {^sg13g2_(buf|inv)_} $cell]} {
            lappend loads $pin
        } else {
            set loads {}
            break
        }
    }
    if {[llength $loads] < 2 || ![string match sg13g2_buf_* [lindex $driver 1]]} {
        continue
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max}]]
    if {$worst < 0.100} {
        set load [expr {[$net pin_capacitance [sta::cmd_scene] max] + [$net wire_capacitance [sta::cmd_scene] max]}]
        lappend candidates [list $load $worst [get_full_name $net] {*}$driver]
    }
}
if {![llength $candidates]} {
    error "no clock buffer drives buffers alone under 100 ps"
}

# WEAKEN
# The heaviest candidate gets the smallest buffer, whose pins match, so the extraction still fits
lassign [lindex [lsort -real -decreasing -index 0 $candidates] 0] load worst net_name pin cell
set inst [[sta::sta_to_db_pin $pin] getInst]
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
write_db $::env(FAULT_OUT)
set channel [open $::env(FAULT_NET) w]
puts $channel $net_name
close $channel
puts [format "weakened %s from %s to sg13g2_buf_1, driving %s (%.1f fF, %.1f ps at slow as built)" \
    [get_full_name $pin] $cell $net_name [expr {$load * 1e15}] [expr {$worst * 1e3}]]
