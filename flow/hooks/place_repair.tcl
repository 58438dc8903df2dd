# Setup repair on placement wires, ahead of legalization. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
