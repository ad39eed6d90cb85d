# Top wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as the extracted trunk
# Extracted, the trunk of top-route-fee504d carries 20.5 ohm/um and
# 0.121 fF/um with its pins, about 0.095 fF/um of wire. Taken as M5 of the
# platform's table (19.3 ohm/um, 0.172 fF/um), a stage of one pitch read
# about 55 ps against 27 routed, and the balance pass set the tiles and
# the groups below the trunk 40 to 100 ps later than they came.
set_wire_rc -clock -resistance 0.0205 -capacitance 0.095
