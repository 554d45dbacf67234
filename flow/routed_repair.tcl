# ROUTED REPAIR, one round a session
# Global routing values some nets below their detailed routes. In trial B the traceback symbol select
# (decode_pick to symbol_word) ran round the middle traceback pair 22 to 30% over its global-route estimate and
# missed setup by 0.098 ns at sign-off, one data pin drove 310 fF against 300, and six FIFO 0 read registers saw
# 157 ps of clock transition at the slow corner. After detailed routing, make runs up to three rounds of this
# script on 5_2_route.odb. Each reads the extraction of the routes as they stand (flow/extract_corners.tcl, in a
# session of its own, since extraction reorders the wires that it reads), scaled to sign-off's corner capacitance
# by scripts/corner_spef.py, and repairs:
#   clock buffers whose loads see more than 140 ps at the slow corner take the next size;
#   drivers of nets over a load or transition limit take the next size;
#   load and transition again by design repair with a margin of 5% (the 20% of the earlier stages covered
#   estimates), setup to a margin of 0.08 ns and hold to 0.05 ns, both corners loaded (sign-off of base run B2
#   read +0.023 ns of hold at fast with 0.02 ns here, against a target of +0.03 ns). A setup margin of 0.12 ns
#   stopped the repair with RSZ-0074 on a net whose global route it could not read.
# Every other cell is locked while the new and resized ones are legalized, and only the nets of new, resized,
# moved or reconnected cells are routed again, by incremental global routing and the detailed router. A round that
# changes nothing writes routed_repair_done and no database; one that changes cells writes 5_2_route.odb again,
# and the next round judges the new routes, since rerouted clock nets move the arrivals that the round repaired
# against (in the first trial a select repaired to +0.125 ns came out at +0.004 ns).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set flow_dir [file dirname [file normalize [info script]]]
set results $::env(RESULTS_DIR)
set round $::env(GAKYID_ROUND)

source $flow_dir/global_route.tcl
set_placement_padding -global -left 0 -right 0
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
foreach corner {slow fast} {
    exec python3 $flow_dir/../scripts/corner_spef.py --spef $results/5_2_route_extracted.spef --corner $corner \
        --out $results/5_2_route_$corner.spef
}
proc routed_repair_read_spef {results} {
    foreach corner {slow fast} {
        read_spef -corner $corner $results/5_2_route_$corner.spef
    }
}
routed_repair_read_spef $results
puts "Routed repair round $round, before:"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The cells as they stand: master, place and the nets of their pins
proc routed_repair_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
    }
    return $state
}
set before [routed_repair_state]

# CLOCK LEAVES
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set resized 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $sizes $master]} {
        continue
    }
    set output [$inst findITerm X]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
    }
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    if {$worst > 0.140} {
        puts "Clock buffer [$inst getName] $master to [dict get $sizes $master]: [format %.1f [expr {$worst * 1000}]] ps"
        $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
        incr resized
    }
}
puts "Clock buffers sized up: $resized"

# LOAD AND TRANSITION LIMITS
# Design repair sizes a driver by its own estimate of the net, which here lies under the extraction (in trial B a
# buf_1 drove 310 fF against its 300 fF limit, and repair_design left it). The driver of each net with a pin over
# its load or transition limit on the extraction takes the next size of its kind. A driver that has none, such as
# a hold delay cell before an SRAM pin, gets a buf_2 in front of the pins over their limit: design repair left
# such a pin at 0.64 ns against 0.60 in make signoff run 15.
proc next_size {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem size]} {
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            set name [$candidate getName]
            if {[string first $stem $name] != 0 || ![regexp {^\d+$} [string range $name [string length $stem] end]]} {
                continue
            }
            set other [string range $name [string length $stem] end]
            set usable 1
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern $name]} {
                    set usable 0
                }
            }
            if {$usable && $other > $size && ($best eq "" || $other < [lindex $best 0])} {
                set best [list $other $candidate]
            }
        }
    }
    return [lindex $best 1]
}
with_output_to_variable limits {report_check_types -max_slew -max_capacitance -violators}
set drivers [dict create]
foreach line [split $limits "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            error "routed repair: cannot find pin $name of the limit report"
        }
        set net [get_nets -of_objects $pin]
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
            dict lappend drivers [get_name [get_cells -of_objects $driver]] $name
        }
    }
}
set resized_drivers 0
set buffered_drivers 0
foreach name [dict keys $drivers] {
    set inst [[ord::get_db_block] findInst $name]
    set larger [next_size [$inst getMaster]]
    if {$larger ne ""} {
        puts "Driver $name [[$inst getMaster] getName] to [$larger getName]: over a load or transition limit"
        $inst swapMaster $larger
        incr resized_drivers
        continue
    }
    set loads [lsearch -all -inline -not [lsort -unique [dict get $drivers $name]] $name/*]
    if {![llength $loads]} {
        error "routed repair: [$inst getName] ([[$inst getMaster] getName]) has no larger size and no load over its limit"
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    puts "Driver $name [[$inst getMaster] getName] has no larger size: buf_2 in front of $loads"
    # Without names the command crashes while it names the buffer
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $loads] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name limit_buffer_${round}_$buffered_drivers -net_name limit_net_${round}_$buffered_drivers
    incr buffered_drivers
}
puts "Drivers sized up: $resized_drivers, buffered: $buffered_drivers"
# Nets that the repair changes are estimated on their global routes, the others keep the extraction. The sizes
# above come first: after the estimate, any edit outside the repair commands leaves parasitics that they refuse
# (EST-0104). The buffers' new nets have no global route yet, so a round that adds one estimates on placement,
# and the next round reads the extraction of its routes.
if {$buffered_drivers} {
    estimate_parasitics -placement
} else {
    estimate_parasitics -global_routing
}
routed_repair_read_spef $results

# DATA REPAIR
# The incremental global routes can miss a pin of a net that a repair would buffer, and the repair then stops
# (RSZ-0074: a route to 7 of 8 pins, on base run B3). Such a net is left as it stands and the repair runs again.
proc routed_repair {args} {
    set log $::env(RESULTS_DIR)/routed_repair_command.log
    for {set attempt 0} {$attempt < 5} {incr attempt} {
        if {![catch {tee -file $log $args} message]} {
            return
        }
        # The error itself carries only the message's number, so the net is read from the log
        set handle [open $log]
        set text [read $handle]
        close $handle
        if {$message ne "RSZ-0074" || ![regexp {RSZ-0074\][^\n]*net '([^']+)'} $text -> net_name]} {
            error $message
        }
        puts "Routed repair: $net_name has no full global route and is left as it stands"
        set_dont_touch [get_nets $net_name]
    }
    error "routed repair: [lindex $args 0] stopped five times on nets without a full global route"
}
routed_repair repair_design -slew_margin 5 -cap_margin 5 -verbose
routed_repair repair_timing -setup -setup_margin 0.08 -skip_buffer_removal -verbose
routed_repair repair_timing -hold -hold_margin 0.05 -skip_buffer_removal -verbose
puts "Routed repair round $round, after (extraction, and global routes on the nets that the repair changed):"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

# LEGALIZATION
# Only the new and resized cells move
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
set after [routed_repair_state]
set changed_cells 0
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
        error "routed repair: cell $name was removed"
    }
}
if {!$changed_cells} {
    puts "Routed repair round $round: nothing to change"
    close [open $results/routed_repair_done w]
    exit
}
set rerouted 0
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "Routed repair round $round: $changed_cells cells new, resized, moved or reconnected; [dict size $nets] nets\
    routed again ($rerouted had wires left by the edits)"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_routed_repair_$round.rpt

# The detailed router's arguments as the flow's detailed routing gives them (scripts/detail_route.tcl of the flow)
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc_repair_$round.rpt -verbose 1] $arguments]
detailed_route {*}$route_args
for {set pass 1} {[check_antennas] && $pass <= 3} {incr pass} {
    repair_antennas
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas_repair_$round.log
if {![design_is_routed]} {
    error "routed repair: nets left unrouted in round $round"
}
orfs_write_db $results/5_2_route.odb
