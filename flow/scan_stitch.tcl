# Scan flops are stitched by placement after global placement: each clock domain is walked one gated group after
# another, each group in 20 um columns, up one column and down the next, and the walk is cut into chains of equal
# length. The core clock takes scan_in[0] to scan_in[6], the APB clock scan_in[7].
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {20 * $dbu}]
set chain_ports {clk {0 1 2 3 4 5 6} pclk {7}}

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# GATED GROUPS
# A hop between two gated groups sees the skew of two branches, which the repair at global route judged 0.1 to
# 0.6 ns off the extraction, and most of the thinnest hold paths of release 1.0 were such hops. A flop's group is
# the nearest clock gate above it, and the datapath gate's flops are parted by the regions that the tree stage
# gives gates of their own (GAKYID_STEP_REGIONS).
proc clock_group {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ungated
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            return [$inst getName]
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ungated
        }
    }
    return ungated
}

proc region_of {flop group} {
    if {$group eq "u_gate_step.u_cell" && [info exists ::env(GAKYID_STEP_REGIONS)]} {
        foreach {region pattern} $::env(GAKYID_STEP_REGIONS) {
            if {[string match $pattern [$flop getName]]} {
                return "$group $region"
            }
        }
    }
    return $group
}

# A chain may pass through a synchronizer but must not end on its first stage, nor on a reset synchronizer
proc chain_may_end {inst} {
    set name [$inst getName]
    return [expr {![string match *stage1* $name] && ![string match u_reset_* $name]}]
}

# PORT BUFFERS
# The scan ports were unread or tied in the netlist, so port buffering left them alone
proc port_buffer {name input_net output_net x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm X] connect $output_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc port_location {bterm} {
    set box [$bterm getBBox]
    set core [[ord::get_db_block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
    return [list $x $y]
}

# FLOPS BY DOMAIN
set domains [dict create clk {} pclk {}]
set unknown {}
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data eq "NULL"} {
        continue
    }
    set source [clock_source [[$inst findITerm CLK] getNet]]
    if {[dict exists $domains $source]} {
        dict lappend domains $source $inst
    } else {
        lappend unknown [$inst getName]
    }
}
if {[llength $unknown]} {
    utl::error FLW 910 "[llength $unknown] scan flops have no clock port behind them: [lrange $unknown 0 4]"
}

# STITCHING
set ::scan_chains {}
dict for {clock ports} $chain_ports {
    set groups [dict create]
    foreach inst [dict get $domains $clock] {
        dict lappend groups [region_of $inst [clock_group [[$inst findITerm CLK] getNet]]] $inst
    }

    # Groups follow one another from west to east by their middle, each walked in its own columns
    set order {}
    dict for {group members} $groups {
        set x 0
        foreach inst $members {
            incr x [lindex [$inst getLocation] 0]
        }
        lappend order [list [expr {$x / [llength $members]}] $group]
    }
    set flops {}
    foreach entry [lsort -integer -index 0 [lsort -index 1 $order]] {
        set walk {}
        foreach inst [dict get $groups [lindex $entry 1]] {
            lassign [$inst getLocation] x y
            set column [expr {$x / $column_width}]
            set along [expr {$column % 2 ? -$y : $y}]
            lappend walk [list $column $along $x $inst]
        }
        set walk [lsort -integer -index 2 $walk]
        set walk [lsort -integer -index 1 $walk]
        set walk [lsort -integer -index 0 $walk]
        lappend flops {*}[lmap step $walk {lindex $step 3}]
    }
    puts "Scan walk on $clock: [dict size $groups] gated groups"

    set count [llength $ports]
    set total [llength $flops]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set members [lrange $flops $first $last]

        # A forbidden last flop changes places with the nearest one before it that may end the chain
        set end [expr {[llength $members] - 1}]
        set position $end
        while {$position > 0 && ![chain_may_end [lindex $members $position]]} {
            incr position -1
        }
        if {$position != $end} {
            set held [lindex $members $position]
            set members [lreplace $members $position $position [lindex $members $end]]
            set members [lreplace $members $end $end $held]
        }
        if {![chain_may_end [lindex $members end]]} {
            utl::error FLW 911 "scan chain $chain ends on [[lindex $members end] getName]"
        }

        set port [lindex $ports $chain]
        set scan_in [$block findBTerm "scan_in\[$port\]"]
        set scan_out [$block findBTerm "scan_out\[$port\]"]

        # Scan input through a buffer at its pin
        set chain_in [odb::dbNet_create $block "scan_in_chain$port"]
        lassign [port_location $scan_in] x y
        port_buffer "scan_in_buffer$port" [$scan_in getNet] $chain_in $x $y

        set previous $chain_in
        foreach inst $members {
            set scan_data [$inst findITerm SCD]
            $scan_data disconnect
            $scan_data connect $previous
            set previous [[$inst findITerm Q] getNet]
        }

        # The tie cell that held the scan output low goes
        set out_net [$scan_out getNet]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
            }
        }
        lassign [port_location $scan_out] x y
        port_buffer "scan_out_buffer$port" $previous $out_net $x $y

        lappend ::scan_chains [list $port $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}

# CHAIN REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# Generated by flow/scan_stitch.tcl"
puts $report [format "%-5s %-5s %6s  %-48s %s" chain clock length "first flop" "last flop"]
foreach chain $::scan_chains {
    lassign $chain port clock length first last
    puts $report [format "%-5s %-5s %6d  %-48s %s" $port $clock $length $first $last]
    puts [format "Scan chain %d on %s: %d flops, %s to %s" $port $clock $length $first $last]
}
close $report
