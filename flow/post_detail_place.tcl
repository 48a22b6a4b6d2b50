# setup repair before the clock tree
# The placed netlist misses setup only where the resizer left a register driving a
# long net (run 4: 16 endpoints, -80.3 ps). Repairing here, with placement
# parasitics, keeps those cells sized before the tree is built on them.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
