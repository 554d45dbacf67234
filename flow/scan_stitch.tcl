# Scan flops are stitched by placement after global placement: each clock domain is walked in 20 um columns,
# up one column and down the next, and the walk is cut into chains of equal length. The core clock takes
# scan_in[0] to scan_in[6], the APB clock scan_in[7].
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
    set walk {}
    foreach inst [dict get $domains $clock] {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? -$y : $y}]
        lappend walk [list $column $along $x $inst]
    }
    set walk [lsort -integer -index 2 $walk]
    set walk [lsort -integer -index 1 $walk]
    set walk [lsort -integer -index 0 $walk]
    set flops [lmap step $walk {lindex $step 3}]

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
