# Extracts a routed database in a session of its own and writes the extraction at nominal capacitance.
# The routed repair (post_detail_route.tcl) reads it scaled to sign-off's corners; extraction reorders the wires
# of the database that it reads, so the session that goes on to route never extracts.
read_db $::env(GAKYID_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(GAKYID_EXTRACT_SPEF)
