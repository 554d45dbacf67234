set block [ord::get_db_block]

# DATAPATH GATE BY REGION
# The step gate's registers spread over the whole core, and its tree sets the insertion delay that every other
# branch is padded to. The taps and the traceback get copies of the gate on the same enable, clock and test
# enable, so that each region has a short tree of its own; the loop keeps the original gate.
if {[env_var_exists_and_non_empty GAKYID_STEP_REGIONS]} {
    set step_gate [$block findInst u_gate_step.u_cell]
    set step_net [[$step_gate findITerm GCLK] getNet]
    foreach {region pattern} $::env(GAKYID_STEP_REGIONS) {
        set gate [odb::dbInst_create $block [$step_gate getMaster] u_gate_step_${region}.u_cell]
        foreach pin {CLK GATE SCE} {
            [$gate findITerm $pin] connect [[$step_gate findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block clk_step_${region}]
        $net setSigType CLOCK
        [$gate findITerm GCLK] connect $net
        set moved 0
        foreach iterm [$step_net getITerms] {
            if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
                $iterm disconnect
                $iterm connect $net
                incr moved
            }
        }
        $gate setLocation {*}[$step_gate getLocation]
        $gate setPlacementStatus PLACED
        puts "Step gate copy for $region: $moved sinks"
    }
    global_connect
}

# SRAM SIDES
# The tree builder moves a branch point that falls on an SRAM to the nearest free site, so a branch of a group with
# registers on both sides of a bank drives the far side through several hundred microns of wire. In release 1.1
# the loop's branches across the middle traceback pair saw up to 260 ps at the slow corner and arrived 0.2 ns
# after the near side. A root gate whose loads lie north and south of an SRAM therefore gets a copy on the same
# enable, clock and test enable for the side with fewer loads, so that each side has a tree of its own and the
# builder balances them as root gates. Only the north-south sense is checked, since every bank is far wider than
# tall.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc split_by_sides {gate boxes depth} {
    set block [ord::get_db_block]
    set net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }

    # The bank with the most loads on its lesser side, and at least two leaves' worth on each side. An SRAM clock
    # pin faces the logic on its own side of its bank, so a pin whose side has fewer than that is split off with
    # them all the same (the last-good bank's clock came 0.25 ns late from a leaf across its bank in release 1.1).
    set best ""
    set best_count 0
    foreach box $boxes {
        lassign $box x_min y_min x_max y_max
        set count [dict create north 0 south 0]
        set pins [dict create north 0 south 0]
        foreach load $loads {
            lassign $load x y iterm
            if {$x < $x_min || $x > $x_max} {
                continue
            }
            set side [expr {2 * $y > $y_min + $y_max ? "north" : "south"}]
            dict incr count $side
            if {[[[$iterm getInst] getMaster] isBlock]} {
                dict incr pins $side
            }
        }
        set fewer [expr {[dict get $count north] < [dict get $count south] ? "north" : "south"}]
        set lesser [dict get $count $fewer]
        if {($lesser >= 12 || [dict get $pins $fewer] && $lesser) && $lesser > $best_count} {
            set best $box
            set best_count $lesser
            set north_larger [expr {$fewer eq "south"}]
        }
    }
    if {$best eq ""} {
        return
    }

    # The copy takes the side with fewer loads
    lassign $best x_min y_min x_max y_max
    set middle [expr {($y_min + $y_max) / 2}]
    set side [expr {$north_larger ? "south" : "north"}]
    set name [string range [$gate getName] 0 end-7]_$side.u_cell
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set branch [odb::dbNet_create $block [$net getName]_$side]
    $branch setSigType CLOCK
    [$copy findITerm GCLK] connect $branch
    set moved 0
    foreach load $loads {
        lassign $load x y iterm
        if {($y > $middle) == ($side eq "north")} {
            $iterm disconnect
            $iterm connect $branch
            incr moved
        }
    }
    $copy setLocation {*}[$gate getLocation]
    $copy setPlacementStatus PLACED
    puts [format "Gate copy %s for %d loads %s of the SRAM at y %.0f um" $name $moved $side \
        [expr {$middle / double([$block getDbUnitsPerMicron])}]]
    if {$depth < 2} {
        split_by_sides $gate $boxes [expr {$depth + 1}]
        split_by_sides $copy $boxes [expr {$depth + 1}]
    }
}

foreach gate [$block getInsts] {
    if {[string match *lgcp* [[$gate getMaster] getName]] && [llength [[[$gate findITerm CLK] getNet] getBTerms]]} {
        split_by_sides $gate $sram_boxes 1
    }
}
global_connect

# CLOCK GATES
# Each clock gate moves to the middle of the box around the sinks that it feeds, where the tree builder puts the
# first buffer below it, so that the tree below it is short and a port register's clock arrives near the mean.
# The kit's only gate (sg13g2_slgcp_1) cannot drive a long wire: a shadow word gate left where placement put it
# saw 360 ps at that buffer's input at the slow corner in release 1.1.
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} {
        continue
    }
    set xs {}
    set ys {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found sink_x sink_y
            lappend xs $sink_x
            lappend ys $sink_y
        }
    }
    if {[llength $xs]} {
        set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
        set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
        $inst setLocation $x $y
        puts [format "Clock gate %s amid its %d sinks" [$inst getName] [llength $xs]]
    }
}

# GATE OUTPUT BUFFERS
# A root gate that also feeds other clock gates gets two trees from the tree builder, one for its registers
# beside it and one for the gates below, whose root can stand 750 um away. The gate is the kit's only size
# (sg13g2_slgcp_1), and on that wire its output took 0.9 ns with a 1 ns slew. A buf_16 beside the gate now
# drives both trees, and the tree builder balances through it.
foreach gate [$block getInsts] {
    if {![string match u_gate_*.u_cell [$gate getName]]} {
        continue
    }
    set net [[$gate findITerm GCLK] getNet]
    set feeds_gates 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match *lgcp* [[[$iterm getInst] getMaster] getName]]} {
            set feeds_gates 1
        }
    }
    if {!$feeds_gates} {
        continue
    }
    set group [string range [$gate getName] 7 end-7]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_gate_$group]
    set branch [odb::dbNet_create $block clk_gate_$group]
    $branch setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $branch
        }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation {*}[$gate getLocation]
    $buffer setPlacementStatus PLACED
    puts "Gate output buffer [$buffer getName] after [$gate getName]"
}
global_connect

# SRAM READ REGISTERS
# The macros' clock to output leaves little of the cycle and their outputs drive at most 64 fF, so the first
# load of each data pin, a read register or a buffer that placement put in front of one, moves to the edge of
# the keep-out straight across from the pin
set keep_out [expr {41 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        if {![string match *DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $keep_out : [$box yMax] + $keep_out}]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {[$load isInputSignal] && [regexp {^sg13g2_(sdf|buf_)} [[$flop getMaster] getName]]} {
                $flop setLocation [expr {$x - [[$flop getMaster] getWidth] / 2}] $y
                incr moved
            }
        }
    }
}
puts "SRAM read loads beside their pins: $moved"
detailed_placement

# SRAM CLOCKS
# The tree builder would put the SRAMs on a macro tree of their own, clocked apart from their registers, so
# their clock pins leave the tree here and post_cts.tcl hangs them on its leaves
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin {A_CLK B_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
            $iterm disconnect
        }
    }
}
puts "SRAM clock pins off the tree: [llength $::sram_clock_pins]"
