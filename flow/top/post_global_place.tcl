# After global placement

# Stitch the top's own scan chains
source $::env(SCAN_STITCH_TCL)
