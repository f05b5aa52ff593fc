Spare cells: first builds
=========================

Both levels were built with the spare cells at release 1.0's outlines
(commit d84757a, THREADS=4), and checked with the sign-off's layout and
timing groups, the structure and equivalence groups, the chain description,
the targets report and the final-netlist simulations. No whole sign-off was
run.

The first build left all 71 spare flip-flops unclocked. The kit marks a
flip-flop's ``CLK`` pin as a clock pin, and the script connected only signal
pins, so the top's sign-off failed its constrained check::

  10 register clock pins have no clock

The script now connects the clock pin to the level's ``clk`` before the tree
is built, so the tree builder reaches the spare flip-flops (commit bfe2591).
The rebuilt levels passed every check named above, with 1,043 spare cells in
the partition (61 flip-flops, 1.04% of its own cell area) and 178 at the
top (10 flip-flops, 1.03%), in 21 clusters each.

The top's pins moved by up to 16 um along their edges in that build,
because the partition's new views changed the top's synthesis, and its setup
fell from +63.9 to +45.5 ps. No control build without the spare cells was
made, so neither change is separated from the rebuild's own variation. No
metal-only change was tried on the spares.
