source [file join [file dirname [info script]] scan_swap.tcl]

# Geometry is kept in database units and printed in microns
proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc microns {value} {
    return [expr {round($value * $::dbu)}]
}

proc snap {value step} {
    return [expr {round(double($value) / $step) * $step}]
}

# Instances of one SRAM master, in name order
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    return [list [$master getWidth] [$master getHeight]]
}

proc pick {names pattern} {
    set hits [lsearch -all -inline -glob $names $pattern]
    if {[llength $hits] != 1} {
        utl::error FLW 902 "SRAM pattern $pattern matches [llength $hits] of: $names"
    }
    return [lindex $hits 0]
}

# Fixes a macro with its lower left corner at x y and keeps cells off it and its halo
proc place_sram {name x y orientation halo} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lassign $halo west south east north
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set x1 [expr {max([$box xMin] - $west, [$core xMin])}]
    set y1 [expr {max([$box yMin] - $south, [$core yMin])}]
    set x2 [expr {min([$box xMax] + $east, [$core xMax])}]
    set y2 [expr {min([$box yMax] + $north, [$core yMax])}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
    puts "SRAM $name at ([um $x] [um $y]) $orientation"
}

# Pins of one interface in a row along an edge, from start in steps of pitch
proc place_pins {names edge start pitch} {
    set die [[ord::get_db_block] getDieArea]
    set layer [expr {$edge in {north south} ? "Metal2" : "Metal3"}]
    set size [expr {$edge in {north south} ? {0.28 1.0} : {1.0 0.28}}]
    set track [expr {$edge in {north south} ? [microns 0.48] : [microns 0.42]}]
    set position [snap $start $track]
    foreach name $names {
        switch $edge {
            north { set location [list [um $position] [um [$die yMax]]] }
            south { set location [list [um $position] [um [$die yMin]]] }
            east  { set location [list [um [$die xMax]] [um $position]] }
            west  { set location [list [um [$die xMin]] [um $position]] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return $position
}

proc ports {args} {
    set names {}
    foreach pattern $args {
        set hits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend hits [$bterm getName]
            }
        }
        if {![llength $hits]} {
            utl::error FLW 903 "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $hits]
    }
    return $names
}

# CORE SIZE
# The outline is frozen with the RTL, so a synthesis setting cannot move it
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
        set site_width [$site getWidth]
        set row_height [$site getHeight]
    }
}

set margin_x [microns 13.44]
set margin_y [microns 15.12]
set core_width [microns 1858.08]
set core_height [microns 1160.46]
foreach {size pitch} [list $margin_x $site_width $core_width $site_width \
                          $margin_y $row_height $core_height $row_height] {
    if {$size % $pitch != 0} {
        error "frozen outline size [um $size] um is off the site and row grid"
    }
}
puts "Core: [um $core_width] x [um $core_height] um, die\
    [um [expr {$core_width + 2 * $margin_x}]] x [um [expr {$core_height + 2 * $margin_y}]] um"

set west $margin_x
set south $margin_y
set east [expr {$margin_x + $core_width}]
set north [expr {$margin_y + $core_height}]
initialize_floorplan \
    -die_area [list 0 0 [um [expr {$east + $margin_x}]] [um [expr {$north + $margin_y}]]] \
    -core_area [list [um $west] [um $south] [um $east] [um $north]] \
    -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SRAMS
# Pins of every SRAM are on its bottom edge: R0 faces them south, MX north
set fifos [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]
set coefficient_banks [macros_of RM_IHPSG13_1P_256x32_c2_bm_bist]
set traceback_banks [macros_of RM_IHPSG13_1P_64x64_c2_bm_bist]
if {[llength $fifos] != 2 || [llength $coefficient_banks] != 2 || [llength $traceback_banks] != 4} {
    utl::error FLW 904 "expected 2, 2 and 4 SRAMs, found $fifos, $coefficient_banks, $traceback_banks"
}

lassign [size_of [lindex $fifos 0]] fifo_width fifo_height
lassign [size_of [lindex $coefficient_banks 0]] bank_width bank_height
lassign [size_of [lindex $traceback_banks 0]] traceback_width traceback_height

set pin_halo [microns 40]
set side_halo [microns 20]
set back_gap $row_height

place_sram [pick $fifos *fifo1*] $west [expr {$north - $fifo_height}] R0 [list 0 $pin_halo $side_halo 0]
place_sram [pick $fifos *fifo0*] $west $south MX [list 0 0 $side_halo $pin_halo]

# Each coefficient bank faces its FIFO across a shared pin channel, flush with the FIFO's east end, so that
# the north and south edges east of the FIFOs stay free for the outer traceback banks. The channel opens to
# the stream pins on the west and to the taps on the east, and has 40 um of rows between the keep-outs for
# the registers at both macros' pins.
set channel [expr {2 * $pin_halo + [microns 40]}]
set bank_x [expr {$west + $fifo_width - $bank_width}]
set bank_x [expr {$bank_x - $bank_x % $site_width}]
set fifo1_bottom [expr {$north - $fifo_height}]
set converged_y [expr {$fifo1_bottom - $channel - $bank_height}]
set converged_y [expr {$converged_y - ($converged_y - $south) % $row_height}]
place_sram [pick $coefficient_banks *conv*] $bank_x $converged_y MX \
    [list $side_halo $side_halo $side_halo $pin_halo]
set fifo0_top [expr {$south + $fifo_height}]
set last_good_y [expr {$fifo0_top + $channel}]
set last_good_y [expr {$last_good_y + ($row_height - ($last_good_y - $south) % $row_height) % $row_height}]
place_sram [pick $coefficient_banks *good*] $bank_x $last_good_y R0 \
    [list $side_halo $pin_halo $side_halo $side_halo]

# The traceback banks stand against the east edge: one in each corner with its pins toward the middle, and
# a back-to-back pair across the middle. Every bank then faces one of two open strips, each bounded by an
# SRAM on two sides only, and no logic sits behind a bank that it must reach around the bank's 784 um.
# The pair stands 100 um off the east edge, so that nets between the strips pass at both of its ends and not
# only over it on TopMetal1.
set traceback_x [expr {$east - $traceback_width}]
set middle [expr {($south + $north) / 2}]
set pair_bottom [expr {$middle - $traceback_height - $back_gap / 2}]
set pair_bottom [expr {$pair_bottom - ($pair_bottom - $south) % $row_height}]
set passage [microns 100]
set pair_x [expr {$traceback_x - $passage}]
set pair_x [expr {$pair_x - $pair_x % $site_width}]
lassign $traceback_banks bank0 bank1 bank2 bank3
place_sram $bank0 $traceback_x [expr {$north - $traceback_height}] R0 [list $side_halo $pin_halo 0 0]
place_sram $bank1 $pair_x [expr {$pair_bottom + $traceback_height + $back_gap}] MX \
    [list $side_halo $back_gap $side_halo $pin_halo]
place_sram $bank2 $pair_x $pair_bottom R0 [list $side_halo $pin_halo $side_halo $back_gap]
place_sram $bank3 $traceback_x $south MX [list $side_halo 0 0 $pin_halo]

# PINS
set fifo_clearance [expr {$fifo_height + $pin_halo + [microns 10]}]

set stream_pitch [microns 4.2]
set stream0 [ports s0_axis_tdata* s0_axis_tuser s0_axis_tvalid s0_axis_tready]
place_pins $stream0 west [expr {$south + $fifo_clearance}] $stream_pitch
set stream1 [lreverse [ports s1_axis_tdata* s1_axis_tuser s1_axis_tvalid s1_axis_tready]]
place_pins $stream1 west [expr {$north - $fifo_clearance - ([llength $stream1] - 1) * $stream_pitch}] $stream_pitch

# Decisions leave on the east edge in the upper strip, beside the output buffer
set strip_bottom [expr {$pair_bottom + 2 * $traceback_height + $back_gap + $pin_halo}]
set strip_top [expr {$north - $traceback_height - $pin_halo}]
set decisions [ports m_axis_tdata* m_axis_tuser m_axis_tvalid m_axis_tready]
place_pins $decisions east [expr {($strip_bottom + $strip_top) / 2 - [llength $decisions] * $stream_pitch / 2}] $stream_pitch

# Clocks and resets sit just east of the branch 1 FIFO, with a free strip below for the tree's root
set clock_x [snap [expr {$west + $fifo_width + $side_halo + [microns 20]}] $site_width]
set clock_pitch [microns 9.6]
set clock_end [place_pins [ports clk rst_n pclk presetn] north $clock_x $clock_pitch]

# APB and sideband fill the north edge between the clock pins and the corner traceback bank
set apb [ports sb_valid sb_profile* psel penable pwrite paddr* pwdata* prdata* pready pslverr]
set apb_start [snap [expr {$clock_end + [microns 10]}] $site_width]
set apb_pitch [expr {min([microns 4.8], ($traceback_x - $side_halo - $apb_start) / [llength $apb] / $site_width * $site_width)}]
place_pins $apb north $apb_start $apb_pitch

set scan [ports scan_en test_mode scan_in* scan_out*]
place_pins $scan south [snap [expr {$west + $fifo_width + $side_halo + [microns 20]}] $site_width] [microns 9.6]
