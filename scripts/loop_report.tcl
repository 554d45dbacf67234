set corner [expr {[info exists ::env(LOOP_CORNER)] ? $::env(LOOP_CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
read_db $::env(LOOP_ODB)
set ::clock_tree_built 1
read_sdc $::env(LOOP_SDC)

# Every search repeats the warning that clk and pclk share no period, though each crossing has its own bound
suppress_message STA 1010
if {[info exists ::env(LOOP_SPEF)]} {
    read_spef $::env(LOOP_SPEF)
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

# STAGES
# Registers by instance name in the flat netlist. The error unit's symbol line holds y(n) from C1 to C9.
set stages {
    C0          {u_combiner.y_* u_combiner.c0_*}
    C1          {u_slicer.c1_*}
    C2          {u_branch_metric.c2_*}
    C3          {u_acs.path_metric*}
    C4-C9       {u_survivor.survivor* u_survivor.best_state*}
    C1-C9_line  {u_error.line_*}
    C10         {u_error.c10_*}
    C11         {u_error.c11_*}
    C12         {u_error.c12_*}
    C13_branch0 {u_ffe0.c13_*}
    C13_branch1 {u_ffe1.c13_*}
    C14_branch0 {u_ffe0.taps*}
    C14_branch1 {u_ffe1.taps*}
}
set eco [expr {[info exists ::env(LOOP_VARIANT)] && $::env(LOOP_VARIANT) eq "eco"}]
# The ECO's frame copy of MARGIN, the threshold, is held in the C11 group's spare flops
if {$eco} {
    lappend stages C11_threshold {u_error.c11_spare_flop_*}
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm D] ne "NULL"} {
        lappend flops $inst
    }
}

# A renamed register must not leave a stage empty
proc registers {label patterns} {
    set found {}
    foreach inst $::flops {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    if {![llength $found]} {
        puts stderr "loop_report: no register of $label matches $patterns"
        exit 1
    }
    return $found
}

set registers [dict create]
foreach {stage patterns} $stages {
    dict set registers $stage [registers $stage $patterns]
}

proc pins_of {insts pin} {
    set found {}
    foreach inst $insts {
        lappend found [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin"]
    }
    return $found
}

proc worst_path {label args} {
    set worst ""
    foreach path_end [find_timing_paths {*}$args -path_delay max -group_path_count 1 -sort_by_slack] {
        if {$worst eq "" || [$path_end slack] < [$worst slack]} {
            set worst $path_end
        }
    }
    if {$worst eq ""} {
        puts stderr "loop_report: no constrained path into $label"
        exit 1
    }
    return $worst
}

# The path's pins run back from the endpoint through the launch clock tree
proc start_name {path_end} {
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin is_register_clock]} {
            return [get_full_name [$pin instance]]
        }
    }
    return [get_full_name [lindex [[$path_end path] pins] end]]
}

# PLACES AND SETUP SLACK
puts "Loop registers, setup at $corner"
puts [format "%-13s %5s  %-31s %-15s %9s  %s" stage flops "box x0 y0 x1 y1 (um)" "centroid (um)" "slack ns" "worst from / to"]
foreach {stage patterns} $stages {
    set insts [dict get $registers $stage]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set count [llength $insts]
    set path_end [worst_path $stage -to [pins_of $insts D]]
    puts [format "%-13s %5d  %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f %9.3f  %s / %s" $stage $count \
        [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
        [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}] [sta::time_sta_ui [$path_end slack]] \
        [start_name $path_end] [get_full_name [[$path_end path] pin]]]
}

# BETWEEN STAGES
puts ""
puts [format "%-26s %9s  %s" "from stage to stage" "slack ns" "worst from / to"]
set pairs {
    "C10 to C11"               {u_error.c10_*}       {u_error.c11_*}
    "C12 to C13 branch 0"      {u_error.c12_*}       {u_ffe0.c13_*}
    "C12 to C13 branch 1"      {u_error.c12_*}       {u_ffe1.c13_*}
}

# The ECO's compare puts the C10 error in front of the C11 enable, which the base does not connect
if {$eco} {
    lappend pairs "C10 error to C11 enable" {u_error.c10_error_*} {u_error.c11_update*}
    lappend pairs "threshold to C11 enable" {u_error.c11_spare_flop_*} {u_error.c11_update*}
}
foreach {label from to} $pairs {
    set path_end [worst_path $label -from [pins_of [registers $label $from] CLK] -to [pins_of [registers $label $to] D]]
    puts [format "%-26s %9.3f  %s / %s" $label [sta::time_sta_ui [$path_end slack]] [start_name $path_end] \
        [get_full_name [[$path_end path] pin]]]
}

# C14 loads through each branch's tap gate, so the update enable ends on the gate's enable pin.
# Synthesis may keep one copy of the C13 update and generation flops for both branches.
set enables [registers "C13 enable" {u_ffe*.c13_update* u_ffe*.c13_gen*}]
foreach branch {0 1} {
    set label "C13 to C14 gate branch $branch"
    set path_end [worst_path $label -from [pins_of $enables CLK] -to [get_pins u_ffe${branch}.u_tap_gate.u_cell/GATE]]
    puts [format "%-26s %9.3f  %s / %s" $label [sta::time_sta_ui [$path_end slack]] [start_name $path_end] \
        [get_full_name [[$path_end path] pin]]]
}
