# Top after resizing

# Connect the supplies of the buffers that resizing added
source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl

# Split wires over 100 um
# The control and reset nets were buffered for slew on the placement
# estimate only, and their routed hops of 150 um and more cost the routed
# top 335 ps at SS. The spine nets are do-not-touch and keep their repeaters.
estimate_parasitics -placement
repair_design -max_wire_length $::env(ICX_MAX_WIRE) -verbose

# Repair setup with ideal clocks
# The BIST controller's busy register selects the request data of all eight
# spill slices, 1,100 loads spread over the die. Design repair buffers it
# for slew only, and the chain it builds misses by 64 ps at the slow corner.
# Timing repair here rebuffers such nets for delay before the tree is built;
# the spine and reset repeaters stay do-not-touch, and no gate is cloned
# onto their nets (reset_tree.tcl). Buffer removal is off: it took
# out three of the four buffers that design repair had put on a 300 um
# wire to a split hold register and left a BUFx24 driving it all (1.1 ns
# of slew and -86.2 ps after the tree in icx_c1).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_buffer_percent 20 -skip_buffer_removal \
  -skip_gate_cloning -verbose
source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl
