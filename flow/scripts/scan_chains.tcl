# Scan chain description from a finished database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_SCRIPTS)/scan_trace.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
scan_trace [ord::get_db_block] $::env(RESULTS_DIR)/scan_chains.txt
