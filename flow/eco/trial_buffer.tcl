# One buffer on a two-pin net of u_error, as a trial of the ECO's placement and routing steps
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    if {[llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0 && [string match *u_error* [$net getName]]} {
        set target $net
        break
    }
}
foreach iterm [$target getITerms] {
    if {![$iterm isOutputSignal]} {
        set load $iterm
    }
}
puts "trial: buffer on [$target getName] before [[$load getInst] getName]"

# NETLIST EDIT
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] eco_trial_buffer]
set new_net [odb::dbNet_create $block eco_trial_net]
$load disconnect
$load connect $new_net
[$buffer findITerm A] connect $target
[$buffer findITerm X] connect $new_net

# PLACEMENT
# Fillers within 10 um of the load make room; every base cell is locked while the new one is legalized
lassign [[$load getInst] getLocation] x y
set window [expr {10 * $dbu}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $window && [$box xMin] < $x + $window && [$box yMax] > $y - $window && [$box yMin] < $y + $window} {
        odb::dbInst_destroy $inst
    }
}
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
    if {$inst ne $buffer && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHANGED NETS
odb::dbWire_destroy [$target getWire]
set out $::env(ECO_WORK)
set handle [open $out/changed_nets.txt w]
puts $handle [$target getName]
puts $handle [$new_net getName]
close $handle
set handle [open $out/new_cells.txt w]
puts $handle [$buffer getName]
close $handle
write_db $out/patched.odb

# The scratch session reads DEF, which cannot carry soft partial placement blockages; routing needs none
foreach blockage [$block getBlockages] {
    odb::dbBlockage_destroy $blockage
}
write_def $out/scratch.def
