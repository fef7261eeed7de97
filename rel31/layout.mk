# Layout settings of release 3.1

# Build the clock trees with leaf clusters of at most 28 sinks, the most that
# the control region's leaves drove in releases 2.0 and 3.0. Left to itself,
# the tree builder gave release 3.1's control region leaves of up to 40 sinks
# and a fourth level, and the balance then delayed every other region to
# match it, to 387.5 ps of insertion at SS.
REL31_CLUSTER_SIZE := 28
