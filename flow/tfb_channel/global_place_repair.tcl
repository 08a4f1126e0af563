# ELECTRICAL REPAIR
# Timing-driven placement sizes and buffers only in its own estimate, so the
# saved placement gets the same repair of slew, load and fanout before its
# timing is read.
repair_design
estimate_parasitics -placement
