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

# ROOT GATES
# Each root gate moves to the middle of the group that it feeds, so that the tree below it is short and a
# port register's clock arrives near the mean
foreach inst [$block getInsts] {
    if {![string match u_gate_*.u_cell [$inst getName]]} {
        continue
    }
    set x 0
    set y 0
    set sinks 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            incr x $sink_x
            incr y $sink_y
            incr sinks
        }
    }
    if {$sinks} {
        $inst setLocation [expr {$x / $sinks}] [expr {$y / $sinks}]
        puts [format "Root gate %s beside its %d sinks" [$inst getName] $sinks]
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
