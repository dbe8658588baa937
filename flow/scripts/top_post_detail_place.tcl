# After detailed placement: the partition's steps, then sizing of the top

source $::env(FLOW_SCRIPTS)/post_detail_place.tcl

# Synthesis maps without timing (-noabc) and the tree stage skips timing
# repair, so a weak driver of a wide fanout stays until global route. One
# sizing pass on the placement parasitics (no buffers, no moves beyond
# legalising) brings placed setup near what the tree will see: in the
# first two-lane run with tails stitched toward their ports, an INVx1
# driving eight loads in the profile averaging left -60.4 ps.
estimate_parasitics -placement
repair_timing -setup -sequence sizeup,swap -setup_margin 0 -verbose
detailed_placement
check_placement -verbose
global_connect
