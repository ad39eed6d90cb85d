# Wire parasitics for estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# Estimate clock wires as M5
# The platform's clock figure is 51 ohm/um, while the tree is routed on M5
# at about 19 ohm/um, so the stock estimate overstates insertion delay.
set_wire_rc -clock -layer M5
