# Chains follow the global placement, and the checks see the stitched design.
source flow/scan/stitch.tcl
source flow/hooks/placed_check.tcl
