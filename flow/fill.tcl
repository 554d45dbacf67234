# The spare groups' blockages (flow/spares.tcl) end here, so that fillers close the sites round the spares
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        odb::dbBlockage_destroy $blockage
        incr removed
    }
}
puts "Spare group blockages removed: $removed"
