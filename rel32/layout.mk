# Layout settings of release 3.2

# Release 3.2 changes one gate term of the slot grid's step logic and adds
# one register to the servo, so it keeps release 3.1's leaf clusters of at
# most 28 sinks, which gave the clock trees three levels within the
# insertion limit (release 3.1's layout settings)
REL32_CLUSTER_SIZE := 28
