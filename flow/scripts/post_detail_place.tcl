estimate_parasitics -placement

# Setup is repaired here already, since placed timing is judged against 893 ps. Hold waits for the tree.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
