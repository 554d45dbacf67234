# Metal2 carries the cells' pin access and crowds first, so global routing leaves it more room
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# Signals stay off Metal4 and Metal5 over the SRAMs. Metal4 there holds the SRAMs' supply pins and Metal5 the
# stripes that join them, and wires in the gaps between them shorted to both in detailed routing.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set region [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        set_global_routing_region_adjustment $region -layer Metal4 -adjustment 1.0
        set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
    }
}
