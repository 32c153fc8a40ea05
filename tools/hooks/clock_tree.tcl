# =============================================================================
# clock_tree.tcl  laypnr options of the clock tree builder
# =============================================================================

# Without a skew limit laypnr spends skew on the data paths, which spread the
# bank's flops 30 ps in place of 24. A limit of 0 spends none, and later
# repairs then leave the tree alone.
set ::clock_tree_options {-max_skew 0}
