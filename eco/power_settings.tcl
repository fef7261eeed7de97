# Settings of the power recovery (release 1.2), in ps. The plan's section
# "Power recovery of release 1.2" derives each value.

# Recovery margin: a cell goes up one threshold only while every path through
# it keeps this setup slack at SS in the recovery session. Release 1.1's
# worst setup at SS is +10.1 ps in sign-off. On release 1.1's database the
# flow read up to 8.8 ps more slack than sign-off on a path from a port (5.5
# on a path from a register), and a path slowed by a swap read 9.6 ps more
# on the first trial; 25 ps keeps such a path above 15 ps in sign-off.
set recovery_setup_margin 25.0

# Hold: a swap may not bring the hold slack through a cell below this value,
# or below its value before the swap if that was lower. Release 1.1's worst
# hold is +9.9 ps at FF in sign-off and +10.3 ps here.
set recovery_hold_margin 12.0

# The recovery session times the SRAMs, which have a typical view only, as
# the kit's slowest cells scale from TT to SS (x1.47, AO21x1 RVT) and its
# fastest from TT to FF (x0.72), each with the SDC's 5% on-chip variation,
# in place of the SDC's 1.10 and 0.90. Their setup and hold constraints
# scale alike.
set recovery_sram_late 1.55
set recovery_sram_early 0.68

# Electrical margin: a changed cell may not bring a pin over 90% of the
# kit's 320 ps slew limit in the recovery session, nor over a capacitance
# limit. Sign-off read up to 2.5% more slew than the flow on the first trial.
set recovery_max_slew 288

# Headroom schedule: round N swaps the cells whose worst setup slack keeps
# the margin plus this headroom. Large headroom first lets deep paths take
# only what they can spare; cells that went back try again in the later
# rounds, the last two of which let them settle at the margin.
set recovery_headroom {240 160 100 60 40 25 15 8 4 0 0 0}

# Downsizing after the swaps: a cell of the same function and threshold one
# size smaller, only where every routed connection keeps landing on the
# smaller cell's pins, so that nothing is routed again
set downsize_headroom {60 30 15 0}
