# Router clock tree balancing

# Even out the built tree with the router's own tree repair, judged by worst slack, before the macros
# and clk_cfg's delay are hung on it. The limit is below the tree builder's, whose estimate leaves
# the gated branches up to 30 ps apart.
repair_clock_tree -max_skew 20 -rounds 4
