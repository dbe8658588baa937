# Top power grid, M1 to M9, for bumps on a 50 um pitch

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps for the spine's cells, M7 across the partitions, and
# the bump mesh on M8 and M9, with the bumps on every tenth strap of a
# rail (50 um). Each partition draws about 81 mA, which sign-off feeds
# into the middle of its M6 pins. With each rail's M7 straps 10.8 um apart
# and its M8 and M9 straps 50 um apart, as in top-12, the static drop read
# 5.6% on VDD and 7.0% on VSS at the partitions' centres in sign-off.
# scripts/grid_probe.tcl (the partitions and SRAMs alone, at the
# floorplan) read 5.3% and 6.8% on that grid and 1.6% on both on this one;
# scratch probes of the steps between read 3.1% and 2.2% with M8 and M9
# 10 um apart, and 2.0% and 2.2% at 5 um with M7 still 10.8 um apart.
# M8 and M9 carry no signals (MAX_ROUTING_LAYER is M7); straps of 1.5 um
# keep the 1.0 um spacing that wires over 1 um wide need.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.5 -spacing 1.0 -pitch 5 -offset 10
add_pdn_stripe -grid core -layer M9 -width 1.5 -spacing 1.0 -pitch 5 -offset 10
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Stock via arrays between these layers break the cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partition supply pins on M6, joined from the M7 straps above them
define_pdn_grid -name partition -macro -cells csm_chain -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Profile SRAM supply bars on M4, to the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeram7_256x256 -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
