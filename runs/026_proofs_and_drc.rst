..
   ==========================================================================
   026_proofs_and_drc.rst : plan-ready proof and further DRC draws
   ==========================================================================

###############################################
Run 026: plan-ready proof and further DRC draws
###############################################

Run 026 works on release 1.3.2 (``e6f9cb6``) in its working build, whose
final DEF and GDS are those of runs 024 and 025 (GDS ``fc83cd7c2030...``).
No RTL line, constraint or layout stage changed, so no layout was rebuilt and
no sign-off was run again. The property checker was brought to decide the
plan-ready proof, further DRC draws were run on the release GDS, and the
project's equivalence run was read against sign-off's RTL comparison.

1. Proofs
=========

``make formal FORMAL_JOBS=3`` ran every proof of ``tb/formal`` on copies of
release 1.3.2's RTL, beside three DRC draws, and passed (14 min 35 s):

====================  ===============================================  ===========
Run                   Result                                           Time
====================  ===============================================  ===========
fit_written.prove     successful proof by k-induction                  3 s
fit_written.mutant    successful proof by k-induction                  2 s
fit_written.cover     reached ``record_leaves`` at step 2,573          14 min 30 s
fit_written.broken    failed ``record_lane_written`` at step 1         2 s
plan_ready.prove      successful proof by k-induction, depth 24        1 min 38 s
plan_ready.mutant     successful proof by k-induction, depth 24        1 min 30 s
plan_ready.cover      reached ``plan_b_ends`` at step 24               18 s
plan_ready.broken     failed ``last_reads_apart`` at step 11           12 s
plan_ready.bare       failed ``plan_b_end_apart`` at step 20           11 s
====================  ===============================================  ===========

What changed against run 022, where the plan-ready proof was undecided:

* The small arrays of the search core (read tags, plans, neighbour vectors,
  the difference stage's tags) are mapped to registers before the proof.
  With them kept as arrays, the reach run of run 022 stopped at step 24 on
  its 20-minute limit; mapped, it reaches plan B's end at step 24 in 18 s.
* New lemmas on the reads in flight (``tb/formal/plan_ready.sv``): each read
  carries the parity of the step that sent it and every read of an earlier
  step is dead (gives no result), the reads of the present step stand no
  further than the step's age and follow one another by candidate, every
  read is dead between blocks and while a step waits for its plan, plan L is
  asked for and made within the first seven cycles of a step, and the
  candidate lists and ready plans are well formed. Trials on a model with
  more registers cut showed, before these lemmas, induction steps that start
  from states no reset reaches: a read of a finished block giving a result
  in the next block, and a last live candidate that is not the highest of
  its list. With them the induction closes at depth 24 on the model that the
  proof uses, where only the difference tree's output is cut.
* A new run, ``plan_ready.bare``, keeps the property alone on the broken copy
  (candidates of four reads) with free inputs, and fails on the property
  itself at step 20. ``plan_ready.broken`` still fails on a spacing lemma
  first.
* The reach run of the fit writes its trace with the simulator from the
  witness: the solver's own writing of the 2,573-step trace ran past the
  20-minute limit in a first try of this run, loaded by the DRC draws (cover
  reached after 12 min 46 s, trace unfinished at 20 min).

The plan-ready mutant inverts ``result_candidate != last_live`` in a term
that the plan-ready condition reads only in the cycle where plan B ends. The
proof shows that plan B never ends in the cycle of a better result while
searching, so the term is false in both forms wherever it is read, and the
mutant's ports equal the design's in every cycle. The sign-off mutant check
runs the bench alone and still counts it as a survivor, as it does the lost
reset of the fit.

2. DRC draws
============

``make drc-draw SEED=N`` ran the sign-off command's DRC check on further
windows of the release GDS, three draws side by side at four threads each, in
rounds, and wrote one record each to ``runs/drc/``. Every draw passed
with 134 windows and no marker beyond the stock rules:

=====  =====  ======  =============================
Draw   New    Time    Peak memory, largest process
=====  =====  ======  =============================
45     66     46 min  4.7 GB
46     40     44 min  4.7 GB
47     33     47 min  4.8 GB
48     24     49 min  4.7 GB
49     13     51 min  4.7 GB
50     22     48 min  4.7 GB
51     14     46 min  4.7 GB
52     11     49 min  4.7 GB
53     9      48 min  4.7 GB
54     10     39 min  4.6 GB
55     10     39 min  4.7 GB
56     12     38 min  4.7 GB
57     8      40 min  4.7 GB
58     8      42 min  4.7 GB
59     4      42 min  4.7 GB
=====  =====  ======  =============================

``make drc-coverage`` then counted 418 of the die's 667 windows: 288 of the
397 over standard cells and 130 of the 270 over macros. The sign-off command
draws windows over standard cells far more often than windows over macros
(117 and 17 in its own draw), and the same windows again and again: the
fifth round added 8, 8 and 4 new windows a draw, and the draws stopped
there. The 249 windows never drawn are listed with their places by ``make
drc-coverage``.

3. Equivalence
==============

Sign-off's RTL comparison of run 024 proves all but 698 of its 44,233 compare
points and leaves those (sums of the fill's weighting lanes among them) to
64 random runs of 20,000 cycles. ``make equiv`` ran again in this build and
passed in 84 s. The synthesized netlist against the RTL, as synthesis writes
it out for the comparison: equivalent, 2,833 compare points, the certificate
accepted by the tool's checker, registers not paired one to one, the RTL's
power-up state free, 22 macros compared at their pins, 39 s. The placed
netlist (scan outputs taken off both sides): equivalent, 2,825 compare
points, scan enable held at 0, the 8,219 tap cells left out, 42 s. Sign-off's
comparison of the final netlist with the synthesized one in run 024 proves
13,808 of 13,808 registers' next states, 132 of 132 outputs and 2,594 of
2,594 macro inputs, so the two proofs together reach the final netlist.

4. Timing models by corner
==========================

A model written in a session that holds several corners can take the slow
clock-to-output delays into the fast model. ``make views`` writes each model
in a session of its own corner; it now also runs
``scripts/check_model_corners.py`` on each grade's FF, TT and SS models: every
clock-to-output table (``rising_edge`` and ``falling_edge`` arcs, cell rise
and cell fall) must be in all three, with its smallest value rising from FF
to TT to SS, and a line the script cannot read fails it. The six models were
written again in this build with ``make build/views/corners_ogee_wpe.txt
build/views/corners_ogee_wpe_1ghz.txt``; each is byte for byte the model of
run 025's manifest (``runs/025_views_manifest.txt``). Both grades passed:
560 tables on 140 outputs, smallest values 105.48 to 389.61 ps at FF,
142.36 to 493.24 ps at TT and 208.26 to 684.99 ps at SS (the same in both
grades, since the constraints do not change the delays). The check fails on
the SS model given as FF (560 of 560 tables out of order), as
``tests/cases/model_corners_*.lib`` also show in ``make script-test``.

5. CI trial
===========

``.ci/run`` ran on a clean clone of ``abd5649`` with an empty environment
(``env -i`` with the system's path and a new home folder) and an empty
``build/``, on the machine alone, and passed in 925 s (``make test``; the
script tests include the new timing-model cases).
