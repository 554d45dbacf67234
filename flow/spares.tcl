# Spare cells for changes after the base masks (specification, section Spare cells). Each group is a block of
# rows with its flops at the row ends and two free sites beside every cell. Gate inputs and flop data inputs are
# tied low by tie cells of the group, gate outputs stay open, and the flops are sinks of their group's clock
# with the reset and scan enable of a reference register, so that the tree builder and the scan stitching
# below take them like any other flop.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::spare_gap 2
set ::tie_fanout 8

proc spare_microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# GROUP CONTENTS
# Cell counts per type, from the known change mapped onto these types with room to spare (C11 and APB groups),
# and a general set for changes not yet known
set c11_cells {
    inv_1 35 nand2_1 37 nor2_1 33 a21oi_1 20 a22oi_1 17 o21ai_1 42 xor2_1 2 xnor2_1 7 mux2_1 3
    buf_2 6 buf_4 4 dlygate4sd3_1 8 antennanp 6
}
set apb_cells {
    inv_1 30 nand2_1 27 nor2_1 23 a21oi_1 26 a22oi_1 2 o21ai_1 26 xor2_1 2 xnor2_1 2 mux2_1 34
    buf_2 10 buf_4 2 dlygate4sd3_1 6 antennanp 4
}
set cfg_cells {buf_2 8 buf_4 2 dlygate4sd3_1 2 antennanp 2}
set general_cells {
    inv_1 2 nand2_1 2 nor2_1 2 a21oi_1 1 o21ai_1 1 xor2_1 1 xnor2_1 1 mux2_1 1 buf_2 1 buf_4 1
    dlygate4sd3_1 2 antennanp 1
}

# PLACED REGISTERS
proc registers_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]] && [$inst findITerm SCD] ne "NULL"} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        utl::error FLW 920 "no register matches $pattern"
    }
    return $found
}

proc centre_of {insts} {
    set x 0
    set y 0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# ROWS
# Free stretches of each row: rows are cut round the SRAMs, and placed fixed cells are taken out
set ::site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
# SRAMs keep a band of 60 um clear of spares, where their read and write registers stand
set ::taken {}
set sram_band [spare_microns 60]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend ::taken [list [expr {[$box xMin] - $sram_band}] [expr {[$box yMin] - $sram_band}] \
            [expr {[$box xMax] + $sram_band}] [expr {[$box yMax] + $sram_band}]]
    } elseif {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set ::row_ys [lsort -integer [dict keys $::rows]]

proc row_orient {y x1 x2} {
    foreach stretch [dict get $::rows $y] {
        lassign $stretch low high orient
        if {$low <= $x1 && $x2 <= $high} {
            return $orient
        }
    }
    return ""
}

proc rectangle_free {x1 y1 x2 y2} {
    foreach box $::taken {
        lassign $box a b c d
        if {$a < $x2 && $x1 < $c && $b < $y2 && $y1 < $d} {
            return 0
        }
    }
    foreach y $::row_ys {
        if {$y >= $y1 && $y < $y2 && [row_orient $y $x1 $x2] eq ""} {
            return 0
        }
    }
    return 1
}

# The nearest free rectangle of the group's size, searched in rings of 10 um round the anchor
proc group_origin {anchor_x anchor_y width height} {
    set step [spare_microns 10]
    set core [[ord::get_db_block] getCoreArea]
    for {set ring 0} {$ring < 60} {incr ring} {
        for {set dx -$ring} {$dx <= $ring} {incr dx} {
            for {set dy -$ring} {$dy <= $ring} {incr dy} {
                if {max(abs($dx), abs($dy)) != $ring} {
                    continue
                }
                set x [expr {$anchor_x - $width / 2 + $dx * $step}]
                set x [expr {[$core xMin] + ($x - [$core xMin]) / $::site_width * $::site_width}]
                set y [expr {$anchor_y - $height / 2 + $dy * $step}]
                set index [lsearch -sorted -integer -bisect $::row_ys $y]
                if {$index < 0} {
                    continue
                }
                set y [lindex $::row_ys $index]
                set rows_up [lrange $::row_ys $index [expr {$index + $height / $::row_height - 1}]]
                if {[llength $rows_up] < $height / $::row_height || [lindex $rows_up end] != $y + $height - $::row_height} {
                    continue
                }
                if {$x >= [$core xMin] && $x + $width <= [$core xMax] && [rectangle_free $x $y [expr {$x + $width}] [expr {$y + $height}]]} {
                    return [list $x $y]
                }
            }
        }
    }
    utl::error FLW 921 "no room for a spare group near [expr {$anchor_x / [[ord::get_db_block] getDbUnitsPerMicron]}] um, [expr {$anchor_y / [[ord::get_db_block] getDbUnitsPerMicron]}] um"
}

# CELLS
proc master_of {type} {
    set master [[ord::get_db] findMaster sg13g2_$type]
    if {$master eq "NULL"} {
        utl::error FLW 922 "no cell sg13g2_$type"
    }
    return $master
}

proc input_count {master} {
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
            incr count
        }
    }
    return $count
}

proc spare_inst {master name x y orient} {
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 923 "spare $name exists already"
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    # global_connect passes over do-not-touch cells, so the supplies are joined here
    foreach iterm [$inst getITerms] {
        switch [$iterm getSigType] {
            POWER {$iterm connect [[ord::get_db_block] findNet VDD]}
            GROUND {$iterm connect [[ord::get_db_block] findNet VSS]}
        }
    }
    lappend ::taken [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
    return $inst
}

set ::spare_count [dict create]
set ::spare_area 0

proc master_area {master} {
    return [expr {wide([$master getWidth]) * [$master getHeight]}]
}

proc spare_tie {name x y orient} {
    set master [master_of tielo]
    set tie [spare_inst $master $name $x $y $orient]
    # The net must not share the cell's name, which a Verilog netlist cannot hold
    set net [odb::dbNet_create [ord::get_db_block] ${name}_lo]
    [$tie findITerm L_LO] connect $net
    $tie setDoNotTouch 1
    dict incr ::spare_count tielo
    set ::spare_area [expr {$::spare_area + [master_area $master]}]
    return $net
}

# One group: rows of the given width from the nearest free place to the anchor. Flops take the row ends, the
# gates fill the rows in the order given, and a tie cell stands before the gates that it serves.
proc spare_group {prefix anchor width cells flops reference} {
    global spare_gap tie_fanout site_width row_height spare_count spare_area
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set gap $spare_gap
    set tie_master [master_of tielo]
    set flop_master [master_of sdfrbpq_1]
    # One of each type in turn, so that every part of the group offers every type
    set gates {}
    set left $cells
    while {[dict size $left]} {
        dict for {type count} $left {
            lappend gates [list $type [expr {[dict get $cells $type] - $count}]]
            if {$count > 1} {
                dict set left $type [expr {$count - 1}]
            } else {
                dict unset left $type
            }
        }
    }

    set width [expr {$width / $site_width * $site_width}]

    # Rows: each holds its flops, its gates and the ties for all of their inputs, counted as they are placed below
    set row_sites [expr {$width / $site_width}]
    set flop_sites [expr {[$flop_master getWidth] / $site_width + $gap}]
    set tie_sites [expr {[$tie_master getWidth] / $site_width + $gap}]
    set layout {}
    set flops_left $flops
    while {[llength $gates] || $flops_left > 0} {
        set row_flops [expr {min(2, $flops_left)}]
        incr flops_left -$row_flops
        set used [expr {$row_flops * $flop_sites}]
        set tie_loads $tie_fanout
        set row_gates {}
        while {[llength $gates]} {
            lassign [lindex $gates 0] type number
            set master [master_of $type]
            set inputs [input_count $master]
            set need [expr {[$master getWidth] / $site_width + $gap}]
            set new_tie [expr {$tie_loads + $inputs > $tie_fanout}]
            if {$new_tie} {
                incr need $tie_sites
            }
            if {$used + $need > $row_sites} {
                break
            }
            if {$new_tie} {
                set tie_loads [expr {[llength $row_gates] ? 0 : $row_flops}]
            }
            incr tie_loads $inputs
            incr used $need
            lappend row_gates [lindex $gates 0]
            set gates [lrange $gates 1 end]
        }
        if {![llength $row_gates] && ($row_flops == 0 || $used + $tie_sites > $row_sites)} {
            utl::error FLW 924 "spare group $prefix: a row of [expr {$width / double($dbu)}] um is too narrow"
        }
        lappend layout [list $row_flops $row_gates]
    }
    set height [expr {[llength $layout] * $row_height}]
    lassign [group_origin {*}$anchor $width $height] origin_x origin_y

    # Reference register's clock, reset and scan enable
    set nets [dict create]
    foreach pin {CLK RESET_B SCE} {
        dict set nets $pin [[$reference findITerm $pin] getNet]
    }

    set y $origin_y
    set flop_number 0
    set tie_number 0
    foreach row $layout {
        lassign $row row_flops row_gates
        set orient [row_orient $y $origin_x [expr {$origin_x + $width}]]
        set loads {}
        set x $origin_x
        set right_x [expr {$origin_x + $width - [$flop_master getWidth]}]
        for {set side 0} {$side < $row_flops} {incr side} {
            set flop_x [expr {$side ? $right_x : $x}]
            set flop [spare_inst $flop_master ${prefix}_flop_$flop_number $flop_x $y $orient]
            foreach pin {CLK RESET_B SCE} {
                [$flop findITerm $pin] connect [dict get $nets $pin]
            }
            set q [odb::dbNet_create $block ${prefix}_flop_${flop_number}_q]
            [$flop findITerm Q] connect $q
            [$flop findITerm SCD] connect $q
            lappend loads [$flop findITerm D]
            incr flop_number
            dict incr spare_count sdfrbpq_1
            set spare_area [expr {$spare_area + [master_area $flop_master]}]
        }
        if {$row_flops} {
            set x [expr {$x + $flop_sites * $site_width}]
        }

        # Gates, each tie cell placed ahead of the gates that it serves
        set tie_loads $tie_fanout
        set tie_net NULL
        foreach gate $row_gates {
            lassign $gate type number
            set master [master_of $type]
            if {$tie_loads + [input_count $master] > $tie_fanout} {
                set tie_net [spare_tie ${prefix}_tie_$tie_number $x $y $orient]
                incr tie_number
                set x [expr {$x + $tie_sites * $site_width}]
                set tie_loads 0
                # The row's flops take their data from its first tie
                foreach load $loads {
                    $load connect $tie_net
                    incr tie_loads
                }
                set loads {}
            }
            set inst [spare_inst $master ${prefix}_${type}_$number $x $y $orient]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                    incr tie_loads
                }
            }
            $inst setDoNotTouch 1
            set x [expr {$x + ([$master getWidth] / $site_width + $gap) * $site_width}]
            dict incr spare_count $type
            set spare_area [expr {$spare_area + [master_area $master]}]
        }

        # A row of flops alone gets a tie of its own
        if {[llength $loads]} {
            set tie_net [spare_tie ${prefix}_tie_$tie_number $x $y $orient]
            incr tie_number
            foreach load $loads {
                $load connect $tie_net
            }
            set x [expr {$x + $tie_sites * $site_width}]
        }

        # Other cells keep out of the row's free end and of two sites beside the group, so that every spare
        # keeps its free sites; the blockages go before the fillers (flow/fill.tcl)
        set row_end [expr {$origin_x + $width - ($row_flops == 2 ? [$flop_master getWidth] + $gap * $site_width : 0)}]
        if {$row_end > $x} {
            odb::dbBlockage_create $block $x $y $row_end [expr {$y + $row_height}]
        }
        odb::dbBlockage_create $block [expr {$origin_x - $gap * $site_width}] $y $origin_x [expr {$y + $row_height}]
        odb::dbBlockage_create $block [expr {$origin_x + $width}] $y [expr {$origin_x + $width + $gap * $site_width}] \
            [expr {$y + $row_height}]
        set y [expr {$y + $row_height}]
    }
    lappend ::taken [list [expr {$origin_x - $gap * $site_width}] $origin_y [expr {$origin_x + $width + $gap * $site_width}] \
        [expr {$origin_y + $height}]]
    puts [format "Spare group %s: %d rows at %.1f %.1f um, %d flops, %d ties" $prefix [llength $layout] \
        [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] $flop_number $tie_number]
    lappend ::spare_groups [list $prefix [expr {$origin_x / double($dbu)}] [expr {$origin_y / double($dbu)}] \
        [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] $flop_number $tie_number]
}

set ::spare_groups {}

# C11 GROUP
# At the C10 error registers, which the compare reads, so that only its result travels to the C11 enable;
# its flops are on the loop's datapath clock
set c11_reference [lindex [registers_matching u_error.c11_update*] 0]
spare_group u_error.c11_spare [centre_of [registers_matching u_error.c10_error_*]] [spare_microns 80] \
    $c11_cells 12 $c11_reference

# APB AND CONFIGURATION GROUPS
set apb_reference [lindex [registers_matching u_apb_regs.ctrl_adapt*] 0]
set apb_registers [concat [registers_matching u_apb_regs.prdata*] [registers_matching u_apb_regs.pready*] \
    [registers_matching u_apb_regs.wait_config*] [registers_matching u_apb_regs.finished*]]
spare_group u_apb_regs.apb_spare [centre_of $apb_registers] [spare_microns 80] $apb_cells 12 $apb_reference

set cfg_reference [lindex [registers_matching u_apb_regs.cfg_adapt*] 0]
spare_group u_apb_regs.cfg_spare [centre_of [registers_matching u_apb_regs.cfg_*]] [spare_microns 45] $cfg_cells 12 \
    $cfg_reference

# GENERAL GROUPS
# A grid of 6 by 4 over the core. A group with a register of the ungated clock within 100 um takes a flop on
# that register's leaf, so that the tree builder need not reach it from far away.
set clock_net [[$block findBTerm clk] getNet]
set ungated {}
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend ungated [$iterm getInst]
    }
}
if {![llength $ungated]} {
    utl::error FLW 925 "the clock port drives no register directly"
}
set core [$block getCoreArea]
set columns 6
set grid_rows 4
set flop_reach [spare_microns 100]
for {set column 0} {$column < $columns} {incr column} {
    for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
        set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {round([$core yMin] + ($grid_row + 0.5) * [$core dy] / $grid_rows)}]
        set nearest [lindex $ungated 0]
        set best inf
        foreach inst $ungated {
            lassign [$inst getLocation] inst_x inst_y
            set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
            if {$distance < $best} {
                set best $distance
                set nearest $inst
            }
        }
        spare_group spare_${column}_$grid_row [list $x $y] [spare_microns 30] $general_cells \
            [expr {$best <= $flop_reach}] $nearest
    }
}

# SPARE REPORT
set report [open $::env(REPORTS_DIR)/spares.txt w]
puts $report "# Generated by flow/spares.tcl"
puts $report [format "%-28s %9s %9s %7s %7s %5s %4s" group x_um y_um width height flops ties]
foreach group $::spare_groups {
    puts $report [format "%-28s %9.1f %9.1f %7.1f %7.1f %5d %4d" {*}$group]
}
puts $report ""
puts $report [format "%-16s %6s" type count]
dict for {type count} $::spare_count {
    puts $report [format "%-16s %6d" $type $count]
}
puts $report [format "area %.1f um2" [expr {$::spare_area / double($dbu * $dbu)}]]
close $report
puts [format "Spare cells: %.1f um2" [expr {$::spare_area / double($dbu * $dbu)}]]
