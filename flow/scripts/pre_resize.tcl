# Before the placement's repair: output drivers to their pins, then spares
source $::env(FLOW_SCRIPTS)/port_drivers.tcl
source $::env(FLOW_SCRIPTS)/spare_cells.tcl
