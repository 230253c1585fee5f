# ============================================================================
# grt_constraints.tcl : port delays against the estimated tree
# ============================================================================
# The stage reads its constraints before any wire is estimated, and the
# output delays take the tree's arrivals as they are read, so they are read
# again with the placed wires before global routing and its repair.
estimate_parasitics -placement
read_sdc $::env(TREE_SDC_FILE)
estimate_parasitics -placement
