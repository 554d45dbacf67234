# Partial blockages cap the placer's density in a region; a budget is the region's cell area over its free area.
# They are made after the macro placement step, whose area check would count them as full blockages, and they
# are soft, because the detailed placer takes every hard blockage as full and then cannot legalize the cells
# that global placement left inside.
# The placer overshoots a soft cap by a few points (0.363 in a region capped at 0.35), so each cap is
# set a tenth under its budget.
proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc density_budget {name x1 y1 x2 y2 budget} {
    set block [ord::get_db_block]
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
    $blockage setMaxDensity [expr {min(100.0, 90.0 * $budget / $::env(PLACE_DENSITY))}]
    odb::dbStringProperty_create $block "density_budget $name" "$x1 $y1 $x2 $y2 $budget"
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Density budget %s: %.1f %.1f %.1f %.1f um at most %.2f" $name \
        [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}] $budget]
}

set block [ord::get_db_block]
set core [$block getCoreArea]
set side_halo [microns 20]
set traceback_west [$core xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
        set traceback_west [expr {min($traceback_west, [[$inst getBBox] xMin])}]
    }
}

# LOOP
# The loop fills the middle west of the traceback banks; its budget leaves room for the tree and repair
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
density_budget loop [expr {[$core xMin] + round(0.36 * [$core dx])}] [expr {$centre_y - round(0.3 * [$core dy])}] \
    [expr {$traceback_west - $side_halo}] [expr {$centre_y + round(0.3 * [$core dy])}] 0.50

# ECO AREAS
# C11 near the centre and the APB decode below the APB pins take the later ECO's cells, so both stay
# below the core's average. The C11 box keeps clear of the middle traceback pair's west end.
set eco_size [microns 160]
set centre_x [expr {min($centre_x, $traceback_west - $side_halo - $eco_size / 2 - [microns 10])}]
density_budget c11 [expr {$centre_x - $eco_size / 2}] [expr {$centre_y - $eco_size / 2}] \
    [expr {$centre_x + $eco_size / 2}] [expr {$centre_y + $eco_size / 2}] 0.35

# CLOCK ROOT
# The strip below the clock pins stays nearly free for the root of the tree
set clock_west [$core xMax]
set clock_east [$core xMin]
foreach port {clk rst_n pclk presetn} {
    set pin [[$block findBTerm $port] getBBox]
    set clock_west [expr {min($clock_west, [$pin xMin])}]
    set clock_east [expr {max($clock_east, [$pin xMax])}]
}
density_budget clock_root [expr {$clock_west - [microns 30]}] [expr {[$core yMax] - [microns 120]}] \
    [expr {$clock_east + [microns 30]}] [$core yMax] 0.20
density_budget apb_decode [expr {$clock_east + [microns 30]}] [expr {[$core yMax] - [microns 160]}] \
    [expr {$traceback_west - $side_halo}] [$core yMax] 0.35
