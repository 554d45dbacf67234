# Insertion delay and skew of each clock at one corner, from the arrivals at every register and SRAM clock pin,
# and the sinks on each leaf of the branches that keep room for the ECO
set corner $::env(CLOCK_CORNER)
set corner_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_lib [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_${corner_lib}.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_lib}.lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    # The flow's fitted wire values of this corner, typical at the mean of slow and fast capacitance
    set rc_file [file join [file dirname [info script]] .. flow layer_rc.tcl]
    set values [dict create]
    foreach line [split [read [set channel [open $rc_file]]] "\n"] {
        if {[regexp {^set_(layer|wire)_rc -corner (slow|fast) (.*)$} $line -> kind rc_corner options]} {
            dict set values "$kind [lrange $options 0 [expr {[llength $options] - 3}]]" $rc_corner $options
        }
    }
    close $channel
    dict for {key corners} $values {
        lassign $key kind
        set options [dict get $corners slow]
        if {$corner ne "slow"} {
            set cap_index [expr {[lsearch $options -capacitance] + 1}]
            if {$cap_index > 0} {
                set fast_cap [lindex [dict get $corners fast] [expr {[lsearch [dict get $corners fast] -capacitance] + 1}]]
                set slow_cap [lindex $options $cap_index]
                set cap [expr {$corner eq "fast" ? $fast_cap : ($slow_cap + $fast_cap) / 2.0}]
                set options [lreplace $options $cap_index $cap_index $cap]
            }
        }
        set_${kind}_rc {*}$options
    }
    if {![dict size $values]} {
        error "no wire values in $rc_file"
    }
    estimate_parasitics -placement
}

# INSERTION DELAY AND SKEW
puts [format "%-6s %-5s %7s %9s %9s %9s %9s" clock corner sinks "min ns" "mean ns" "max ns" "skew ns"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set arrivals {}
    foreach pin [all_registers -clock $name -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e10} {
            lappend arrivals $arrival
        }
    }
    set arrivals [lsort -real $arrivals]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    set count [llength $arrivals]
    puts [format "%-6s %-5s %7d %9.3f %9.3f %9.3f %9.3f" $name $corner $count [lindex $arrivals 0] \
        [expr {$total / max(1, $count)}] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}

# PORT REGISTERS
# Port budgets count from the mean arrival, so registers on port paths should be clocked near it
proc register_clock_pins {} {
    set found {}
    foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$path_end is_path_delay]} {
            lappend found [[$path_end target_clk_path] pin]
        }
    }
    foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} {
                lappend found $pin
                break
            }
        }
    }
    return $found
}

puts ""
puts [format "%-6s %-5s %9s %9s %9s  %s" clock corner registers "early ns" "late ns" "furthest"]
set port_pins [register_clock_pins]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set clock_pins [all_registers -clock $name -clock_pins]
    set total 0.0
    foreach pin $clock_pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    set mean [expr {$total / max(1, [llength $clock_pins])}]
    set early 0.0
    set late 0.0
    set furthest ""
    set count 0
    foreach pin [lsort -unique $port_pins] {
        if {[lsearch -exact $clock_pins $pin] < 0} {
            continue
        }
        incr count
        set offset [expr {[get_property $pin arrival_max_rise] - $mean}]
        if {$offset < $early || $offset > $late} {
            set furthest [get_full_name $pin]
        }
        set early [expr {min($early, $offset)}]
        set late [expr {max($late, $offset)}]
    }
    puts [format "%-6s %-5s %9d %9.3f %9.3f  %s" $name $corner $count $early $late $furthest]
}

# LEAVES
# Leaf nets of the APB register and configuration capture branches, and those of the C11 registers
set block [ord::get_db_block]
proc leaf_size {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    return $sinks
}

proc branch_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set flops 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)} $master] || [string match *lgcp* $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                incr flops
            }
        }
        if {$flops} {
            lappend leaves $net
        }
    }
    return $leaves
}

puts ""
puts [format "%-28s %6s %8s %8s" branch leaves "largest" "over 6"]
foreach {branch gate} {apb_registers u_gate_apb.u_cell config_capture u_gate_cfg.u_cell} {
    set leaves [branch_leaves [[[$block findInst $gate] findITerm GCLK] getNet]]
    set sizes [lmap leaf $leaves {leaf_size $leaf}]
    set over [llength [lmap size $sizes {expr {$size > 6 ? $size : [continue]}}]]
    puts [format "%-28s %6d %8d %8d" $branch [llength $leaves] [tcl::mathfunc::max 0 {*}$sizes] $over]
}
set c11_leaves [dict create]
foreach inst [$block getInsts] {
    if {[string match u_error.c11_* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        set net [[$inst findITerm CLK] getNet]
        dict set c11_leaves [$net getName] [leaf_size $net]
    }
}
set sizes [dict values $c11_leaves]
set over [llength [lmap size $sizes {expr {$size > 6 ? $size : [continue]}}]]
puts [format "%-28s %6d %8d %8d" c11_registers [dict size $c11_leaves] [tcl::mathfunc::max 0 {*}$sizes] $over]

# GATED GROUPS
# Each register and SRAM clock pin belongs to the nearest clock gate above it, or to its clock's root; a gate's
# index (traceback row, shadow word) is dropped so that each kind of gate is one group
proc group_of {iterm} {
    set levels 0
    set net [$iterm getNet]
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set bterms [$net getBTerms]
            set root [expr {[llength $bterms] ? [[lindex $bterms 0] getName] : [$net getName]}]
            return [list "ungated $root" $levels]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *lgcp* $master]} {
            regsub -all {\\?\[[0-9]+\\?\]} [$inst getName] {[*]} group
            return [list $group $levels]
        }
        incr levels
        set input ""
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL"} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} {
            return [list "unknown" $levels]
        }
        set net [$input getNet]
    }
}

set groups [dict create]
foreach clock [all_clocks] {
    foreach pin [all_registers -clock [get_name $clock] -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival >= 1e10} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [group_of $iterm] group levels
        dict lappend groups $group [list $arrival $levels]
    }
}
puts ""
puts [format "%-44s %6s %8s %8s %8s %8s %7s" group sinks "min ns" "mean ns" "max ns" "skew ns" buffers]
foreach group [lsort [dict keys $groups]] {
    set entries [dict get $groups $group]
    set arrivals [lsort -real [lmap entry $entries {lindex $entry 0}]]
    set levels [lsort -integer [lmap entry $entries {lindex $entry 1}]]
    set total 0.0
    foreach arrival $arrivals {
        set total [expr {$total + $arrival}]
    }
    puts [format "%-44s %6d %8.3f %8.3f %8.3f %8.3f %3d-%-3d" $group [llength $arrivals] [lindex $arrivals 0] \
        [expr {$total / [llength $arrivals]}] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
        [lindex $levels 0] [lindex $levels end]]
}

# CLOCK PIN SLEW
# Worst transition at every load pin of the clock nets: registers, SRAMs, clock gates and the tree's own cells
set worst [dict create]
set over_limit [dict create]
foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            set kind SRAM
        } elseif {[string match *lgcp* [$master getName]]} {
            set kind "clock gate"
        } elseif {[get_property $pin is_register_clock]} {
            set kind register
        } else {
            set kind "tree cell"
        }
        set slew [get_property $pin slew_max]
        if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slew [get_full_name $pin]]
        }
        if {$slew > 0.150} {
            dict incr over_limit $kind
        }
    }
}
puts ""
puts [format "%-12s %-5s %9s %6s  %s" "clock pins" corner "worst ps" "over" "pin"]
foreach kind {register SRAM "clock gate" "tree cell"} {
    if {[dict exists $worst $kind]} {
        lassign [dict get $worst $kind] slew pin
        set count [expr {[dict exists $over_limit $kind] ? [dict get $over_limit $kind] : 0}]
        puts [format "%-12s %-5s %9.1f %6d  %s" $kind $corner [expr {$slew * 1e3}] $count $pin]
    }
}
