set block [ord::get_db_block]

# ROOT BUFFER
# The tree builder puts its first buffer at the middle of the core, about 800 um from the clock pin, so the
# port's own driver would charge that whole wire. A buf_16 in the free strip under the pin drives it instead.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_root_clk]
set root_net [odb::dbNet_create $block clk_root]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $root_net
    }
}
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm X] connect $root_net
set pin_box [$clock_port getBBox]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
$root_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 3 * $row_height}]
$root_buffer setPlacementStatus PLACED

# FANOUT
# On a small gated net the tree's first buffer drives every cluster, up to 16 of them. Loads beyond the kit's
# limit of 8 are shared out, in order across the core, to copies of that buffer placed among them.
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    set size [expr {([llength $loads] + $groups - 1) / $groups}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "[$inst getName]_split$group"
        set buffer [odb::dbInst_create $block [$inst getMaster] $name]
        set branch [odb::dbNet_create $block "[$net getName]_split$group"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set x 0
        set y 0
        foreach member $members {
            lassign $member load_x load_y iterm
            $iterm disconnect
            $iterm connect $branch
            incr x $load_x
            incr y $load_y
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    puts "Clock buffer [$inst getName]: [llength $loads] loads shared out to $groups copies"
}
global_connect

# SRAM CLOCKS
# Each SRAM clock pin joins the nearest leaf of its own clock net's tree that has room, so that the SRAM is
# clocked with the registers around it. C11's leaves are passed over, since they keep room for the ECO.
proc tree_leaves {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } elseif {[string match sg13g2_*df* $master]} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc leaf_sinks {net} {
    set count 0
    set ecos 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
            if {[string match u_error.c11_* [[$iterm getInst] getName]]} {
                incr ecos
            }
        }
    }
    return [list $count $ecos]
}

foreach entry $::sram_clock_pins {
    lassign $entry name pin root_name
    set iterm [[$block findInst $name] findITerm $pin]
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves [$block findNet $root_name]] {
        lassign [leaf_sinks $leaf] count ecos
        if {$count >= 7 || $ecos} {
            continue
        }
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            set distance 0
        } else {
            lassign [[$driver getInst] getLocation] leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        }
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        set best [$block findNet $root_name]
    }
    $iterm connect $best
    puts [format "SRAM clock %s/%s on %s, %.0f um from its driver" $name $pin [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# FAR SINKS
# A sparse group such as the ungated registers can leave one sink of a leaf hundreds of microns from its
# buffer, whose clock edge then misses the clock-pin slew limit. Such a sink moves to the nearest leaf of the
# same tree whose buffer is less than half as far and that has room, C11's leaves aside.
proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

set far [expr {150 * [$block getDbUnitsPerMicron]}]
set roots {}
foreach port {clk pclk} {
    lappend roots [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    if {[string match u_gate_*.u_cell [$inst getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
set moved 0
foreach root $roots {
    set leaves [tree_leaves $root]
    foreach leaf $leaves {
        set driver [$leaf getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [location_of $driver] driver_x driver_y
        foreach iterm [$leaf getITerms] {
            if {![$iterm isInputSignal] || [regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [location_of $iterm] x y
            set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            if {$distance <= $far} {
                continue
            }
            set best ""
            set best_distance [expr {$distance / 2}]
            foreach other $leaves {
                lassign [leaf_sinks $other] count ecos
                set other_driver [$other getFirstOutput]
                if {$other eq $leaf || $count >= 6 || $ecos || $other_driver eq "NULL"} {
                    continue
                }
                lassign [location_of $other_driver] other_x other_y
                set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
                if {$other_distance < $best_distance} {
                    set best $other
                    set best_distance $other_distance
                }
            }
            if {$best ne ""} {
                $iterm disconnect
                $iterm connect $best
                incr moved
                puts [format "Clock sink %s/%s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
                    [[$iterm getMTerm] getName] [$leaf getName] [expr {$distance / double([$block getDbUnitsPerMicron])}] \
                    [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
            }
        }
    }
}
puts "Far clock sinks moved to nearer leaves: $moved"

# SRAM CROSSINGS
# A clock buffer with loads on both sides of an SRAM is split by side (flow/clock_sizes.tcl)
source [file join [file dirname [info script]] clock_sizes.tcl]
split_across_srams
# A copy whose own loads still lie on both sides of an SRAM is split again. In trial B the copy that took the
# traceback gate and a delay buffer across the middle traceback pair drove 179 fF of wire round the pair, and the
# gate's clock pin saw 195 to 405 ps at the slow corner after routing.
split_across_srams

# LEAF SIZES
# Leaves and repeaters are buf_4. One whose loads see more than 130 ps of transition at the slow corner, a
# long or heavy leaf, takes the next size up, so that every clock pin stays within the 150 ps limit with the
# routed wire.
estimate_parasitics -placement
set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
for {set pass 1} {$pass <= 2} {incr pass} {
    set resized 0
    foreach cell [get_cells clkbuf_*] {
        set inst [sta::sta_to_db_inst $cell]
        set master [[$inst getMaster] getName]
        if {![dict exists $sizes $master]} {
            continue
        }
        set worst 0.0
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            if {[get_property $pin direction] eq "input"} {
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
        if {$worst > 0.130} {
            $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
            incr resized
        }
    }
    puts "Clock buffers sized up in pass $pass: $resized"
    if {!$resized} {
        break
    }
    estimate_parasitics -placement
}

# BRANCH BALANCE
# The tree builder pads the smaller branches to the datapath branch with chains of delay buffers, by its own
# estimate of that branch, and trial trees came out with those branches 0.3 to 0.5 ns late at the slow corner.
# A chain gives back as many buffers as its registers' mean arrival lies beyond the mean of the registers that
# no chain reaches, counted in the chain's own delay per buffer. Only outermost chains change in a pass, since
# a chain inside another moves with it.
proc is_delay_buffer {inst} {
    return [string match delaybuf_* [$inst getName]]
}

proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc chain_from {first} {
    set chain [list $first]
    while {1} {
        set loads [loads_of [[[lindex $chain end] findITerm X] getNet]]
        if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} {
            return $chain
        }
        lappend chain [[lindex $loads 0] getInst]
    }
}

# Register clock pins below a net, and the delay chains met on the way
proc below {net arrivals} {
    set sinks {}
    set chains {}
    set nets [list $net]
    while {[llength $nets]} {
        set here [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [loads_of $here] {
            set inst [$iterm getInst]
            set key "[$inst getName] [[$iterm getMTerm] getName]"
            if {[dict exists $arrivals $key]} {
                lappend sinks $key
                continue
            }
            if {[is_delay_buffer $inst]} {
                lappend chains [$inst getName]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
    return [list $sinks $chains]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set arrivals [dict create]
    foreach pin [all_registers -clock clk -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival < 1e10} {
            set iterm [sta::sta_to_db_pin $pin]
            dict set arrivals "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" $arrival
        }
    }
    set chains [dict create]
    set outer [dict create]
    set padded [dict create]
    foreach inst [$block getInsts] {
        if {![is_delay_buffer $inst]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        if {$driver ne "NULL" && [is_delay_buffer [$driver getInst]]} {
            continue
        }
        set chain [chain_from $inst]
        lassign [below [[[lindex $chain end] findITerm X] getNet] $arrivals] sinks nested
        dict set chains [$inst getName] [list $chain $sinks]
        foreach name $nested {
            dict lappend outer $name [$inst getName]
        }
        foreach key $sinks {
            dict set padded $key 1
        }
    }
    set target [mean_of [lmap key [dict keys $arrivals] {
        expr {[dict exists $padded $key] ? [continue] : [dict get $arrivals $key]}
    }]]
    set removed 0
    set changed {}
    foreach name [lsort -command {apply {{a b} {
        upvar outer outer
        expr {[llength [expr {[dict exists $outer $a] ? [dict get $outer $a] : {}}]] - \
              [llength [expr {[dict exists $outer $b] ? [dict get $outer $b] : {}}]]}
    }}} [dict keys $chains]] {
        lassign [dict get $chains $name] chain sinks
        set containing [expr {[dict exists $outer $name] ? [dict get $outer $name] : {}}]
        if {![llength $sinks] || [llength [lmap other $containing {expr {$other in $changed ? 1 : [continue]}}]]} {
            continue
        }
        set late [expr {[mean_of [lmap key $sinks {dict get $arrivals $key}]] - $target}]
        set start [get_property [get_pins $name/A] arrival_max_rise]
        set end [get_property [get_pins [[lindex $chain end] getName]/X] arrival_max_rise]
        set step [expr {max(0.01, ($end - $start) / [llength $chain])}]
        set count [expr {min([llength $chain], int(floor($late / $step + 0.5)))}]
        if {$count > 0} {
            lappend changed $name
        }
        for {set index 0} {$index < $count} {incr index} {
            set buffer [lindex $chain end-$index]
            set input [[$buffer findITerm A] getNet]
            set output [[$buffer findITerm X] getNet]
            foreach iterm [loads_of $output] {
                $iterm disconnect
                $iterm connect $input
            }
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $output
            incr removed
        }
        if {$count > 0} {
            puts [format "Delay chain at %s: %.3f ns late, %d of %d buffers of %.3f ns removed" $name $late $count \
                [llength $chain] $step]
        }
    }
    puts [format "Branch balance pass %d: target %.3f ns, %d delay buffers removed" $pass $target $removed]
    if {!$removed} {
        break
    }
}

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(GAKYID_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
