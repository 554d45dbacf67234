# Every flop becomes its scan twin here, before the power grid: OpenROAD's scan_replace crashes on IHP once
# the grid exists. Until the chains are stitched, SCE follows scan_en and SCD takes the flop's own Q. Taking
# D instead would copy every path onto SCD, crossings between the clocks too, where no exception covers it.
set block [ord::get_db_block]
set scan_twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives no net, so scan flops have no enable"
}

set flops {}
foreach inst [$block getInsts] {
    if {[dict exists $scan_twins [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set swapped [dict create]
foreach inst $flops {
    set name [$inst getName]
    set twin [[ord::get_db] findMaster [dict get $scan_twins [[$inst getMaster] getName]]]
    set nets [dict create]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "${name}_q"]
        [$scan_flop findITerm Q] connect [dict get $nets Q]
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    [$scan_flop findITerm SCD] connect [dict get $nets Q]
    dict incr swapped [$twin getName]
}

dict for {master count} $swapped {
    puts "Scan swap: $count instances of $master"
}

# The exceptions that named the replaced flops have lost their -to pins and would now cover every path from
# their clock, so they are removed and the flow's SDC is read again over the new flops
unset_path_exceptions -from [all_clocks]
unset_path_exceptions -from [all_inputs]
read_sdc $::env(GAKYID_SDC)
