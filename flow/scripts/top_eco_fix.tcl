# Block top fix ECO on the routed database

source $::env(FLOW_SCRIPTS)/top_wrap.tcl
source $::env(FLOW_SCRIPTS)/eco_fix.tcl
