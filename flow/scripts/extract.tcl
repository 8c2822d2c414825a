# Extraction in a session of its own
# Extraction drops the detailed router's patches from the database in memory, so a stage that goes on
# to change and route the layout reads parasitics from this session's SPEF instead. Nothing is written
# back to the database.

source $::env(FLOW_SCRIPTS)/open.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
