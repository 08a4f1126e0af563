# Setup is repaired once on the legal placement, so that the placed design
# shows the timing that the clock tree stage starts from.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
