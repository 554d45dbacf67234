set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set limit $::env(CLOCK_SLEW_LIMIT)
set cell_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_${cell_corner}.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_${sram_corner}.lib
}
read_db $::env(CLOCK_ODB)
set ::clock_tree_built 1

# The extraction is read before the SDC, as sign-off reads it, and again after it, because a load that the SDC
# sets later misses nets already reduced
read_spef $::env(CLOCK_SPEF)
read_sdc $::env(CLOCK_SDC)
read_spef $::env(CLOCK_SPEF)

# CLOCK TREE PINS
# Every pin that the timer traces a clock through, and every pin on a net that the tree builder marked as a
# clock, so that a branch cut off by case analysis or a disabled arc is still read
set tree_pins [dict create]
foreach pin [get_pins *] {
    if {[sta::is_clock $pin]} {
        dict set tree_pins $pin 1
    }
}
foreach net [get_nets *] {
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
        foreach pin [get_pins -quiet -of_objects $net] {
            dict set tree_pins $pin 1
        }
    }
}
set tree_ports {}
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
        lappend tree_ports $port
    }
}

proc pin_kind {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    if {[$master isBlock]} {
        return sram
    } elseif {[string match *lgcp* [$master getName]]} {
        return gate_$direction
    } elseif {[get_property $pin is_register_clock]} {
        return register
    } elseif {[string match *antenna* [$master getName]]} {
        return diode
    }
    return tree_$direction
}

# Net, driver, loads, wire capacitance and pin span of a failing pin
set microns [[ord::get_db_block] getDbUnitsPerMicron]
proc net_detail {net} {
    global microns
    if {$net eq ""} {
        return [list - - - 0 0.0 0]
    }
    set driver -
    set driver_cell -
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
            set driver_cell [get_property [get_cells -of_objects $pin] ref_name]
        } else {
            incr loads
        }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set driver [get_full_name $port]
            set driver_cell port
        } else {
            incr loads
        }
    }
    set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set span [expr {round(([$box dx] + [$box dy]) / double($microns))}]
    return [list [get_full_name $net] $driver $driver_cell $loads $wire $span]
}

# SLEW
set kinds {clock_port register sram gate_input gate_output tree_input tree_output diode}
set readings {}
foreach pin [dict keys $tree_pins] {
    lappend readings [list [get_property $pin slew_max] [pin_kind $pin] [get_full_name $pin] \
        [get_property [get_cells -of_objects $pin] ref_name] [get_nets -quiet -of_objects $pin]]
}
foreach port $tree_ports {
    lappend readings [list [get_property $port slew_max] clock_port [get_full_name $port] port \
        [get_nets -quiet [get_full_name $port]]]
}
set readings [lsort -real -decreasing -index 0 $readings]

puts [format "%-12s %-6s %-6s %6s %9s %6s  %s" kind corner mode pins "worst ps" over "worst pin"]
foreach kind $kinds {
    set found [lsearch -all -inline -exact -index 1 $readings $kind]
    set over [llength [lmap reading $found {expr {[lindex $reading 0] > $limit ? 1 : [continue]}}]]
    if {[llength $found]} {
        lassign [lindex $found 0] slew - name
        puts [format "%-12s %-6s %-6s %6d %9.1f %6d  %s" $kind $corner $mode [llength $found] [expr {$slew * 1e3}] $over $name]
    } else {
        puts [format "%-12s %-6s %-6s %6d %9s %6d" $kind $corner $mode 0 - 0]
    }
}

# OVER THE LIMIT
puts ""
puts [format "%-4s %-5s %-5s %6s  %-11s %-56s %-14s %-50s %-52s %-14s %5s %7s %7s" "" corner mode "ps" kind pin cell net \
    driver "driver cell" loads "wire fF" "span um"]
set failed 0
foreach reading $readings {
    lassign $reading slew kind name cell net
    if {$slew <= $limit} {
        break
    }
    incr failed
    lassign [net_detail $net] net_name driver driver_cell loads wire span
    puts [format "%-4s %-5s %-5s %6.1f  %-11s %-56s %-14s %-50s %-52s %-14s %5d %7.1f %7d" FAIL $corner $mode \
        [expr {$slew * 1e3}] $kind $name $cell $net_name $driver $driver_cell $loads $wire $span]
}

# VERDICT
# A kind that reads no pin means that the tree was not found, which fails like a slow pin
puts ""
foreach kind {register sram gate_input gate_output tree_input tree_output clock_port} {
    if {[lsearch -exact -index 1 $readings $kind] < 0} {
        puts "FAIL no $kind pin read at $corner in $mode"
        incr failed
    }
}
set limit_ps [expr {round($limit * 1e3)}]
if {$failed} {
    puts "CLOCK SLEW FAIL at $corner in $mode: $failed of [llength $readings] clock tree pins fail against $limit_ps ps"
    exit 1
}
puts [format "CLOCK SLEW PASS at %s in %s: %d clock tree pins within %d ps, worst %.1f ps at %s" $corner $mode \
    [llength $readings] $limit_ps [expr {[lindex $readings 0 0] * 1e3}] [lindex $readings 0 2]]
