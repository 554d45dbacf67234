# A placed database and settings that the floorplan check must reject: the north-east traceback bank turned
# to face the die edge, the first decision pin moved to the north edge, signals allowed on TopMetal2, one spare
# group removed and a spare of another left free to move
read_db $::env(CHECK_IN)
set block [ord::get_db_block]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        lappend banks [list [[$inst getBBox] yMin] $inst]
    }
}
set corner_bank [lindex [lsort -integer -decreasing -index 0 $banks] 0 1]
set location [$corner_bank getLocation]
$corner_bank setPlacementStatus PLACED
$corner_bank setOrient MX
$corner_bank setLocation {*}$location
$corner_bank setPlacementStatus FIRM

set die [$block getDieArea]
place_pin -pin_name {m_axis_tdata[0]} -layer Metal2 -force_to_die_boundary \
    -location [list [expr {([$die xMin] + [$die xMax]) / 2000.0}] [expr {[$die yMax] / 1000.0}]]

foreach inst [$block getInsts] {
    if {[string match spare_0_0_* [$inst getName]]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
[$block findInst u_error.c11_spare_inv_1_0] setPlacementStatus PLACED

file mkdir [file dirname $::env(CHECK_OUT)]
write_db $::env(CHECK_OUT)

set settings [open $::env(CHECK_CONFIG)]
set text [read $settings]
close $settings
set settings [open [file rootname $::env(CHECK_OUT)].mk w]
puts -nonewline $settings [regsub -line {^export MAX_ROUTING_LAYER = .*$} $text {export MAX_ROUTING_LAYER = TopMetal2}]
close $settings
