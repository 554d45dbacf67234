# Wires that go round the traceback banks come out longer after detailed routing than global routing
# estimated, so slew, capacitance, setup and hold are repaired once more on extracted parasitics and
# the design is routed again
set block [ord::get_db_block]

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_repair.spef
read_spef $::env(RESULTS_DIR)/5_2_route_repair.spef

# PORT REGISTER CLOCKS
# Port budgets count from the mean clock arrival. A root gate whose port registers come out late after
# routing (the output buffer's, whose clock goes round the traceback banks) takes its clock from further up
# the tree builder's delay chain, so that its registers are back near the mean.
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / max(1, [llength $pins])}]
}

proc root_gate {iterm} {
    set gate ""
    set net [$iterm getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL" && ![llength [$net getBTerms]]} {incr depth} {
        set inst [[$net getFirstOutput] getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            set gate [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $gate
}

set mean [mean_arrival [all_registers -clock clk -clock_pins]]
set port_clocks [dict create]
foreach to_ports {0 1} {
    # Each search frees the paths of the one before, so each is read in turn
    if {$to_ports} {
        set path_ends [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1 \
            -unique_paths_to_endpoint]
    } else {
        set path_ends [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 \
            -endpoint_path_count 1 -unique_paths_to_endpoint]
    }
    foreach path_end $path_ends {
        if {[$path_end is_path_delay] || [get_name [$path_end target_clk]] ne "clk"} {
            continue
        }
        foreach pin [[$path_end path] pins] {
            if {[get_property $pin is_register_clock]} {
                dict set port_clocks [get_full_name $pin] $pin
                break
            }
        }
    }
}
set groups [dict create]
dict for {name pin} $port_clocks {
    dict lappend groups [root_gate [sta::sta_to_db_pin $pin]] $pin
}
dict for {gate pins} $groups {
    if {$gate eq "" || ![string match u_gate_* $gate]} {
        continue
    }
    set late [expr {[mean_arrival $pins] - $mean}]
    puts [format "Port registers under %s: %d, %.3f ns from the mean" $gate [llength $pins] $late]
    if {$late < 0.25} {
        continue
    }
    set clock_pin [[$block findInst $gate] findITerm CLK]
    set arrival [get_property [get_pins $gate/CLK] arrival_max_rise]
    set net [$clock_pin getNet]
    set source $net
    while {[$net getFirstOutput] ne "NULL"} {
        set driver [[$net getFirstOutput] getInst]
        if {![regexp {^(delaybuf|clkbuf)_} [$driver getName]]} {
            break
        }
        set net [[$driver findITerm A] getNet]
        if {[get_property [get_pins [$driver getName]/A] arrival_max_rise] < $arrival - $late + 0.05} {
            break
        }
        set source $net
    }
    set saved [expr {$arrival - [get_property [get_pins [[[$source getFirstOutput] getInst] getName]/X] arrival_max_rise]}]
    $clock_pin disconnect
    $clock_pin connect $source
    puts [format "Port registers under %s: %.3f ns after the mean, gate clocked %.3f ns earlier from %s" \
        $gate $late $saved [$source getName]]
}

# REPAIR
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

# ROUTING
# Every signal wire is routed again. After an incremental global route, the wires that the resizer had cut
# at its new buffers were left askew, and the detailed router stopped on them (DRT-1010).
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] global_route.tcl]
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -droute_end_iter 64 -verbose 1
repair_antennas
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_repair.rpt -droute_end_iter 64 -verbose 1
