# ==============================================================================
# eco_extract.tcl : extraction of a routed database in a session of its own
# ==============================================================================

# eco_hold.tcl runs this in a separate OpenROAD process on the database that it
# has just written. Extraction inside the editing session drops the router's
# patches (min-area fills) from the wires in memory, and the router then marks
# them everywhere, so that session could only route the whole block again; the
# engine's ECO round of run hit-index-4 did so and ran out of the machine's
# memory. Reading the SPEF back keeps the editing session's wires intact.

read_db $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF)
file delete $::env(DESIGN_NAME).totCap
