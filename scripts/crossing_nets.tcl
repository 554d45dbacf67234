# Nets with pins on both sides of a traceback bank, or of a back-to-back pair, within its x span
read_db $::env(CROSSING_ODB)
set block [ord::get_db_block]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# Banks less than 10 um apart count as one pair
set walls {}
foreach box [lsort -integer -index 1 $boxes] {
    if {[llength $walls] && [lindex $box 1] - [lindex $walls end 3] < 10000} {
        set wall [lindex $walls end]
        lset wall 3 [lindex $box 3]
        lset walls end $wall
    } else {
        lappend walls $box
    }
}

set dbu [$block getDbUnitsPerMicron]
foreach wall $walls {
    lassign $wall x1 y1 x2 y2
    set crossing 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set above 0
        set below 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found && $x >= $x1 && $x <= $x2} {
                if {$y >= $y2} {
                    set above 1
                }
                if {$y <= $y1} {
                    set below 1
                }
            }
        }
        if {$above && $below} {
            incr crossing
        }
    }
    puts [format "bank or pair %.0f %.0f to %.0f %.0f um: %d crossing nets" \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $crossing]
}
