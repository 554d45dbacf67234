# The spare groups' blockages (flow/spares.tcl) end here, so that fillers close the sites round the spares. They
# alone are one row high. The floorplan's keep-outs at the SRAMs stay, or fillers beside a bank break the well
# spacing rule NW.b1.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set removed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft] && [[$blockage getBBox] getDY] == $row_height} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Spare group blockages removed: $removed"
