# Top repair on the routed database
#
# The top skips the repair after global routing (see setup.tcl), so its long nets reach the routed
# database unbuffered, and hold is repaired only on the placement estimate at the clock tree stage.
# Both are repaired here on the extracted wires. The nets that the repair changes are routed again
# after it, and their new wires are not known while it runs: over run G's routed database, margins
# of 0.05 ns for hold and none for setup left setup at -0.14 ns and hold at -0.10 ns on the finish
# stage's extraction, where a resized driver sped up a hold path. The margins below cover that.

# Setup and hold margins above the flow's extraction at both corners (ns)
set post_route_setup_margin 0.15
set post_route_hold_margin 0.15

# Slew and capacitance margin below the limits (percent)
set post_route_electrical_margin 20

# Clock pin slew at the slow corner above which registers get a leaf buffer of their own (ns). The
# target is 150 ps at the typical corner; the slow corner's clock slews ran 1.32 times the typical
# ones at the worst pin of run H (0.213 against 0.162 ns), and 0.180 ns leaves a margin of 9%.
set post_route_clock_slew 0.180

# Route length from which a net that the repair strengthens also gets a buffer halfway along it
# (um): four times the 500 um repeater spacing of the placement repair
set post_route_long_route [expr {4 * $max_wire_length}]

# Flip-flop outputs on failing setup paths whose pins spread over this many um get a buffer beside
# the flip-flop. In run K u_segment.recip[5] spread over 447 um and drove 306 fF of detoured route.
set post_route_output_spread 200

# Failing setup paths read at each endpoint for the flip-flops that start them
set post_route_output_paths 20
