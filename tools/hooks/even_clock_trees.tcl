# Even out the clock trees after leaf sizing

repair_clock_tree
