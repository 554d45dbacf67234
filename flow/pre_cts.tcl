set block [ord::get_db_block]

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
