# SRAM CROSSINGS
# The tree builder clusters sinks without regard to the SRAMs, and a cluster with sinks on both sides of a bank
# routes round it (a FIFO 0 read leaf reached 226 ps at slow that way). Such a leaf is split by side after the
# tree is built: a copy on the same input net takes the loads past the SRAM. Branches are left alone, since a
# copy placed among far branch buffers drives them through a long wire and arrives late (up to 0.4 ns in release
# 1.1); groups on both sides of a bank get a tree for each side before the tree is built instead.
proc middle_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found load_x load_y
        incr x $load_x
        incr y $load_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A copy of the buffer on the same input net takes the far loads, and each of the two moves to the middle of its
# own loads. Only a buffer may drive the two, since a gate or a port would then charge the wire to both, and the
# input net keeps the fanout limit of 8.
proc split_loads {inst near far} {
    set block [ord::get_db_block]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    set driver [$input getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        return 0
    }
    set input_loads [llength [lmap iterm [$input getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    if {![llength $near] || ![llength $far] || $input_loads >= 8} {
        return 0
    }

    # A buffer can be split again in a later pass, so each copy takes a number of its own
    set number 0
    while {[$block findInst [$inst getName]_split$number] ne "NULL" || [$block findNet [$output getName]_split$number] ne "NULL"} {
        incr number
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$number]
    set branch [odb::dbNet_create $block [$output getName]_split$number]
    $branch setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm X] connect $branch
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch
    }
    $inst setLocation {*}[middle_of $near]
    $copy setLocation {*}[middle_of $far]
    $copy setPlacementStatus PLACED
    return 1
}

# Loads of a buffer at their pins, since an SRAM's clock pin lies on the edge that faces its logic
proc clock_loads {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $x $y $iterm]
        }
    }
    return $loads
}

proc split_across_srams {} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set split 0
    set left {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set loads [clock_loads $inst]
        set branch 0
        foreach load $loads {
            set load_inst [[lindex $load 2] getInst]
            set master [[$load_inst getMaster] getName]
            if {[string match *lgcp* $master]} {
                set branch 1
            }
            if {[regexp {^sg13g2_(buf|inv)_} $master]} {
                foreach output [$load_inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        set branch 1
                    }
                }
            }
        }
        if {$branch} {
            continue
        }
        foreach box $boxes {
            lassign $box x_min y_min x_max y_max
            set sides [dict create]
            foreach load $loads {
                lassign $load x y iterm
                if {$x >= $x_min && $x <= $x_max} {
                    dict lappend sides [expr {$y > ($y_min + $y_max) / 2 ? "vertical high" : "vertical low"}] $iterm
                }
                if {$y >= $y_min && $y <= $y_max} {
                    dict lappend sides [expr {$x > ($x_min + $x_max) / 2 ? "horizontal high" : "horizontal low"}] $iterm
                }
            }
            set found 0
            foreach axis {vertical horizontal} {
                if {[dict exists $sides "$axis high"] && [dict exists $sides "$axis low"]} {
                    set far [dict get $sides "$axis high"]
                    set near [lmap load $loads {expr {[lindex $load 2] in $far ? [continue] : [lindex $load 2]}}]
                    if {[split_loads $inst $near $far]} {
                        incr split
                    } else {
                        lappend left [$inst getName]
                    }
                    set found 1
                    break
                }
            }
            if {$found} {
                break
            }
        }
    }
    puts "Clock buffers split at an SRAM: $split"
    foreach name $left {
        puts "Clock buffer with loads on both sides of an SRAM, not split: $name"
    }
}
