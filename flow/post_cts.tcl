set block [ord::get_db_block]

# ROOT BUFFERS
# The tree builder puts its first buffer at the middle of the core, about 800 um from the clock pin, so the
# port's own driver would charge that whole wire. A buf_16 in the free strip under each clock pin drives it instead.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach port {clk pclk} {
    set clock_port [$block findBTerm $port]
    set port_net [$clock_port getNet]
    set root_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_root_$port]
    set root_net [odb::dbNet_create $block ${port}_root]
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
    $root_buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - 3 * $row_height}]
    $root_buffer setPlacementStatus PLACED

    # A second buf_16 amid the tree's first buffers where they lie far from the pin
    set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set x 0
    set y 0
    foreach iterm $loads {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    lassign [$root_buffer getLocation] root_x root_y
    if {abs($x - $root_x) + abs($y - $root_y) > 400 * [$block getDbUnitsPerMicron]} {
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_root_${port}_1]
        set branch [odb::dbNet_create $block ${port}_root_1]
        $branch setSigType CLOCK
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        [$repeater findITerm A] connect $root_net
        [$repeater findITerm X] connect $branch
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
    }
}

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
# Nets below a root down to the next clock gates, as leaves (registers only) and branches (other tree cells)
proc tree_nets {root} {
    set leaves {}
    set branches {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set registers 0
        set branch 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                        set branch 1
                    }
                }
            } elseif {[string match *lgcp* $master]} {
                set branch 1
            } elseif {[string match sg13g2_*df* $master]} {
                incr registers
            }
        }
        if {$branch} {
            lappend branches $net
        } elseif {$registers} {
            lappend leaves $net
        }
    }
    return [list $leaves $branches]
}

proc tree_leaves {root} {
    return [lindex [tree_nets $root] 0]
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
    # A pin whose gate feeds nothing else gets a leaf of its own, since the gate cannot drive the pin's load
    if {$best eq ""} {
        set root [$block findNet $root_name]
        set number 0
        while {[$block findInst clkbuf_sram_$number] ne "NULL"} {
            incr number
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_sram_$number]
        set best [odb::dbNet_create $block clknet_sram_$number]
        $best setSigType CLOCK
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $best
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
    $iterm connect $best
    puts [format "SRAM clock %s/%s on %s, %.0f um from its driver" $name $pin [$best getName] \
        [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# FAR AND DIRECT SINKS
# A sparse group such as the ungated registers can leave one sink of a leaf hundreds of microns from its
# buffer, whose clock edge then misses the clock-pin slew limit. Such a sink moves to the nearest leaf of the
# same tree whose buffer is less than half as far and that has room, C11's leaves aside. The tree builder also
# hangs a lone sink on a branch net, one buffer earlier than the rest of its group (0.2 to 0.3 ns in the loop
# group in release 1.1), and such a sink moves to the nearest leaf with room.
proc location_of {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

proc nearest_leaf {leaves x y limit exclude} {
    set best ""
    set best_distance $limit
    foreach other $leaves {
        lassign [leaf_sinks $other] count ecos
        set other_driver [$other getFirstOutput]
        if {$other eq $exclude || $count >= 6 || $ecos || $other_driver eq "NULL"} {
            continue
        }
        lassign [location_of $other_driver] other_x other_y
        set other_distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$best_distance eq "" || $other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
        }
    }
    return [list $best $best_distance]
}

proc move_sink {iterm from to from_distance to_distance} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $iterm disconnect
    $iterm connect $to
    puts [format "Clock sink %s/%s from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
        [[$iterm getMTerm] getName] [$from getName] [expr {$from_distance / double($dbu)}] \
        [$to getName] [expr {$to_distance / double($dbu)}]]
}

set far [expr {150 * [$block getDbUnitsPerMicron]}]
set roots {}
foreach port {clk pclk} {
    lappend roots [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
    if {[string match *lgcp* [[$inst getMaster] getName]]} {
        lappend roots [[$inst findITerm GCLK] getNet]
    }
}
set moved 0
set direct 0
foreach root $roots {
    lassign [tree_nets $root] leaves branches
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
            lassign [nearest_leaf $leaves $x $y [expr {$distance / 2}] $leaf] best best_distance
            if {$best ne ""} {
                move_sink $iterm $leaf $best $distance $best_distance
                incr moved
            }
        }
    }
    foreach branch $branches {
        set driver [$branch getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [location_of $driver] driver_x driver_y
        foreach iterm [$branch getITerms] {
            if {![$iterm isInputSignal] || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
                continue
            }
            lassign [location_of $iterm] x y
            lassign [nearest_leaf $leaves $x $y "" $branch] best best_distance
            if {$best ne ""} {
                move_sink $iterm $branch $best [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $best_distance
                incr direct
            }
        }
    }
}
puts "Far clock sinks moved to nearer leaves: $moved"
puts "Clock sinks on branch nets moved to leaves: $direct"

# SRAM CROSSINGS
# A clock buffer with loads on both sides of an SRAM is split by side (flow/clock_sizes.tcl)
source [file join [file dirname [info script]] clock_sizes.tcl]
split_across_srams
# A copy whose own loads still lie on both sides of an SRAM is split again. In trial B the copy that took the
# traceback gate and a delay buffer across the middle traceback pair drove 179 fF of wire round the pair, and the
# gate's clock pin saw 195 to 405 ps at the slow corner after routing.
split_across_srams

# LEAF SIZES
# Leaves and repeaters are buf_4. One whose loads see more than 115 ps of transition at the slow corner, a
# long or heavy leaf, takes the next size up, so that every clock pin stays within the 150 ps limit with the
# routed wire. Global routes read up to 25% above this placement estimate on branch nets in release 1.1. A larger
# buffer loads its parent more, so the passes go on until no buffer changes. Every buffer is judged before any
# changes in a pass, since a changed load drops its net's estimate until the next one.
proc clock_pins_over {limit} {
    estimate_parasitics -placement
    set over [dict create]
    set cells [get_cells {clkbuf_* delaybuf_*}]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            lappend cells [get_cells [$inst getName]]
        }
    }
    foreach cell $cells {
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output]] {
            if {[get_property $pin direction] eq "input" && [get_property $pin slew_max] > $limit} {
                dict lappend over [[sta::sta_to_db_inst $cell] getName] [sta::sta_to_db_pin $pin]
            }
        }
    }
    return $over
}

proc size_clock_buffers {} {
    set block [ord::get_db_block]
    set sizes {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
    for {set pass 1} {$pass <= 5} {incr pass} {
        set resized 0
        foreach name [dict keys [clock_pins_over 0.115]] {
            set inst [$block findInst $name]
            set master [[$inst getMaster] getName]
            if {[string match clkbuf_* $name] && [dict exists $sizes $master]} {
                $inst swapMaster [[ord::get_db] findMaster [dict get $sizes $master]]
                incr resized
            }
        }
        puts "Clock buffers sized up in pass $pass: $resized"
        if {!$resized} {
            break
        }
    }
}

size_clock_buffers

# LONG WIRES
# The builder's top levels and the copies split off at SRAMs can leave a load hundreds of microns from its driver
# (918 um from a delay buffer to the core access gate, 210 ps at its clock pin at the slow corner), where a larger
# driver gains little. A load more than 400 um from its driver, or more than 250 um and seeing over 115 ps, gets
# a buf_8 halfway, shared with the other such loads within 100 um of it, and the sizes are judged again. The
# distance alone decides beyond 400 um, since the placement estimate missed such wires by up to 50 ps. A clock gate
# has one small size only, so any slow load of a gate gets one.
proc loads_of {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set dbu [$block getDbUnitsPerMicron]
set near [expr {100 * $dbu}]
set slow_loads [clock_pins_over 0.115]
set repeaters 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set gate [string match *lgcp* [[$inst getMaster] getName]]
    if {!$gate && ![string match clkbuf_* $name] && ![string match delaybuf_* $name]} {
        continue
    }
    set driver [$inst getFirstOutput]
    if {$driver eq "NULL" || [$driver getNet] eq "NULL"} {
        continue
    }
    set net [$driver getNet]
    lassign [location_of $driver] driver_x driver_y
    set slow [expr {[dict exists $slow_loads $name] ? [dict get $slow_loads $name] : {}}]
    set far_loads {}
    foreach iterm [loads_of $net] {
        lassign [location_of $iterm] x y
        set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$distance > 400 * $dbu || ($iterm in $slow && ($gate || $distance > 250 * $dbu))} {
            lappend far_loads [list $x $y $iterm]
        }
    }
    while {[llength $far_loads]} {
        lassign [lindex $far_loads 0] first_x first_y
        set group {}
        set rest {}
        foreach load $far_loads {
            lassign $load x y
            if {abs($x - $first_x) + abs($y - $first_y) <= $near} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far_loads $rest
        set repeater [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] clkbuf_wire_$repeaters]
        set branch [odb::dbNet_create $block clknet_wire_$repeaters]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach load $group {
            lassign $load load_x load_y iterm
            $iterm disconnect
            $iterm connect $branch
            incr x $load_x
            incr y $load_y
        }
        [$repeater findITerm A] connect $net
        [$repeater findITerm X] connect $branch
        set x [expr {($driver_x + $x / [llength $group]) / 2}]
        set y [expr {($driver_y + $y / [llength $group]) / 2}]
        $repeater setLocation $x $y
        $repeater setPlacementStatus PLACED
        incr repeaters
    }
}
global_connect
puts "Clock repeaters on long wires: $repeaters"
size_clock_buffers

# BRANCH BALANCE
# The tree builder pads the smaller branches to the datapath branch with chains of delay buffers, by its own
# estimate of that branch, and trial trees came out with those branches 0.3 to 0.5 ns late at the slow corner.
# Every branch is brought to the mean arrival of its clock's registers at the slow corner, from which the port
# budgets also count. A chain gives back as many buffers as its registers' mean arrival lies beyond it, counted
# in the chain's own delay per buffer. Only outermost chains change in a pass, since a chain inside another moves
# with it.
proc is_delay_buffer {inst} {
    return [string match delaybuf_* [$inst getName]]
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

# Register clock pins of each clock and their arrival at the slow corner, and the clock of each
proc register_arrivals {} {
    set arrivals [dict create]
    foreach clock {clk pclk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e10} {
                set iterm [sta::sta_to_db_pin $pin]
                dict set arrivals "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" $arrival
                dict set ::clock_of "[[$iterm getInst] getName] [[$iterm getMTerm] getName]" $clock
            }
        }
    }
    return $arrivals
}

# Mean arrival of each clock's registers, and the one that a group of sinks is brought to
proc clock_means {arrivals} {
    set groups [dict create]
    dict for {key arrival} $arrivals {
        dict lappend groups [dict get $::clock_of $key] $arrival
    }
    return [dict map {clock values} $groups {mean_of $values}]
}

proc target_of {sinks} {
    return [dict get $::targets [dict get $::clock_of [lindex $sinks 0]]]
}

proc mean_of {values} {
    return [expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}]
}

for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set chains [dict create]
    set outer [dict create]
    foreach inst [$block getInsts] {
        if {![is_delay_buffer $inst]} {
            continue
        }
        # A chain starts below any cell but a delay buffer with this one as its only load, so that a chain that
        # branches off another one is trimmed too (in release 1.1 the output buffer's chain hung on the
        # traceback gate's and stayed 0.4 ns late)
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [is_delay_buffer [$driver getInst]] && [llength [loads_of $input]] == 1} {
            continue
        }
        set chain [chain_from $inst]
        lassign [below [[[lindex $chain end] findITerm X] getNet] $arrivals] sinks nested
        dict set chains [$inst getName] [list $chain $sinks]
        foreach name $nested {
            dict lappend outer $name [$inst getName]
        }
    }
    if {$pass == 1} {
        set ::targets [clock_means $arrivals]
    }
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
        set late [expr {[mean_of [lmap key $sinks {dict get $arrivals $key}]] - [target_of $sinks]}]
        set start [get_property [get_pins $name/A] arrival_max_rise]
        set end [get_property [get_pins [[lindex $chain end] getName]/X] arrival_max_rise]
        set step [expr {max(0.01, ($end - $start) / [llength $chain])}]
        set count [expr {min([llength $chain], int(floor($late / $step + 0.5)))}]
        if {$count > 0} {
            lappend changed $name
        }
        set chain_driver [[[[lindex $chain 0] findITerm A] getNet] getFirstOutput]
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

        # The builder spreads a chain along its wire, so the buffers left are spread again from the chain's
        # driver to its loads, to keep each piece of wire short
        set kept [lrange $chain 0 end-$count]
        if {$count > 0 && [llength $kept] && $chain_driver ne "NULL"} {
            lassign [location_of $chain_driver] from_x from_y
            set loads [loads_of [[[lindex $kept end] findITerm X] getNet]]
            set to_x 0
            set to_y 0
            foreach iterm $loads {
                lassign [location_of $iterm] x y
                incr to_x $x
                incr to_y $y
            }
            set to_x [expr {$to_x / [llength $loads]}]
            set to_y [expr {$to_y / [llength $loads]}]
            set pieces [expr {[llength $kept] + 1}]
            for {set index 0} {$index < [llength $kept]} {incr index} {
                set fraction [expr {($index + 1) / double($pieces)}]
                [lindex $kept $index] setLocation [expr {int($from_x + $fraction * ($to_x - $from_x))}] \
                    [expr {int($from_y + $fraction * ($to_y - $from_y))}]
            }
        }
        if {$count > 0} {
            puts [format "Delay chain at %s: %.3f ns late, %d of %d buffers of %.3f ns removed" $name $late $count \
                [llength $chain] $step]
        }
    }
    puts [format "Branch balance pass %d: clk %.3f ns, pclk %.3f ns, %d delay buffers removed" $pass \
        [dict get $::targets clk] [dict get $::targets pclk] $removed]
    if {!$removed} {
        break
    }
}

# Clock gates above a gate, up to the clock's root
proc gates_above {gate} {
    set above {}
    set net [[$gate findITerm CLK] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} {
            lappend above [$inst getName]
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    return $above
}

# A chain of delay buffers beside a pin, between it and its present net
proc delay_before {iterm count location} {
    set block [ord::get_db_block]
    for {set index 0} {$index < $count} {incr index} {
        set number 0
        while {[$block findInst delaybuf_balance_$number] ne "NULL"} {
            incr number
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] delaybuf_balance_$number]
        set net [odb::dbNet_create $block delaynet_balance_$number]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        [$buffer findITerm X] connect $net
        $buffer setLocation {*}$location
        $buffer setPlacementStatus PLACED
    }
}

# EARLY BRANCHES
# A branch whose registers come early by more than half a delay buffer gets delay buffers, either at the end of
# the outermost chain above them or in front of its clock gate. A gate below another one that changed waits for
# the next pass.
set step 0.105
for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    set arrivals [register_arrivals]
    set added 0
    set moved [dict create]

    # Registers behind the builder's chains
    foreach inst [$block getInsts] {
        if {![is_delay_buffer $inst]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set driver [$input getFirstOutput]
        if {$driver ne "NULL" && [is_delay_buffer [$driver getInst]] && [llength [loads_of $input]] == 1} {
            continue
        }
        set chain [chain_from $inst]
        set output [[[lindex $chain end] findITerm X] getNet]
        lassign [below $output $arrivals] sinks nested
        set loads [loads_of $output]
        if {![llength $sinks] || [llength $nested] || [llength $loads] != 1} {
            continue
        }
        set early [expr {[target_of $sinks] - [mean_of [lmap key $sinks {dict get $arrivals $key}]]}]
        set count [expr {int(floor($early / $step + 0.5))}]
        if {$count > 0} {
            foreach key $sinks {
                dict set moved $key 1
            }
            delay_before [lindex $loads 0] $count [[lindex $chain end] getLocation]
            incr added $count
            puts [format "Delay chain at %s: %.3f ns early, %d buffers added" [$inst getName] $early $count]
        }
    }

    # Gates
    set changed {}
    foreach gate [$block getInsts] {
        if {![string match *lgcp* [[$gate getMaster] getName]]} {
            continue
        }
        if {[llength [lmap name [gates_above $gate] {expr {$name in $changed ? 1 : [continue]}}]]} {
            continue
        }
        lassign [below [[$gate findITerm GCLK] getNet] $arrivals] sinks
        if {![llength $sinks] || [dict exists $moved [lindex $sinks 0]]} {
            continue
        }
        set early [expr {[target_of $sinks] - [mean_of [lmap key $sinks {dict get $arrivals $key}]]}]
        set count [expr {int(floor($early / $step + 0.5))}]
        if {$count > 0} {
            delay_before [$gate findITerm CLK] $count [$gate getLocation]
            lappend changed [$gate getName]
            incr added $count
            puts [format "Gate %s: %.3f ns early, %d delay buffers added" [$gate getName] $early $count]
        }
    }
    puts [format "Early branches pass %d: %d delay buffers added" $pass $added]
    if {!$added} {
        break
    }
}

# Delay buffers change the loads of the nets that they join, so the sizes are judged once more
size_clock_buffers

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(GAKYID_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
