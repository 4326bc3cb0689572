# ==========================================================================
# synth.mk : clock gating of register banks in synthesis
# ==========================================================================
# Banks of flops that share a load enable get an integrated clock gate in
# place of their hold multiplexers (runs/015_clock_gating.rst).
#
# Least bank: 3 flops.  A one-fold gate (0.262 um2) replaces the AND-OR hold
# multiplexer of each flop (0.117 um2 or more), so a gate saves area from 3
# flops up, and its own clock pin, which toggles every cycle, costs about
# what one or two flops' clock pins cost.
# Largest bank behind one gate: 16 flops, which a gate of the kit drives
# without a tree behind it, so that every gate sits at the tree's lowest
# level and no gated branch is deeper than a free one.
export CLOCK_GATE_CELL     := ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN_BITS := 3
export CLOCK_GATE_MAX_BITS := 16

# Banks that keep their hold multiplexers: the best-cost register, loaded in
# the cycle of its own accumulate-and-compare result, and the AHB read data,
# whose enable comes from the AHB ports within the cycle.  Registers behind
# the five unit gates of the RTL get no second gate.
export CLOCK_GATE_EXCEPT   := u_search/u_sad/best_cost* u_ahb_regs/ahb_hrdata*
