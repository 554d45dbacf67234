set block [ord::get_db_block]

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

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before timing repair
set ::clock_tree_built 1
read_sdc $::env(GAKYID_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
