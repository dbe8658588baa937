# After detailed placement: the Vt mix, then supplies for the added cells

source $::env(FLOW_SCRIPTS)/vt_recover.tcl
global_connect
