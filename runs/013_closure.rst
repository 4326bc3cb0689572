..
   ==========================================================================
   013_closure.rst : timing correlation, scan enable, mutants, lanes, DRC
   ==========================================================================

#####################################################################
Run 013: flow timing as sign-off reads it, and the scan enable timed
#####################################################################

1. Runs
=======

Run 012 was signed off with hold at FF of +1.3 ps on ``rc_rsp_data[220]`` to
``u_fill.response_data[207]``, where the ECO round's own timing had read
+15.0 ps. This run finds the cause of that gap, times the scan enable, and
takes up the testbench and DRC items that run 012 left open. The layout was
rebuilt in the working build at commits ``4c25d40`` (run 013a) and ``94b52d4``
(run 013b, the layout of the release), each from synthesis to GDS in about 15
minutes. Run 013a was judged by ``signoff run --only
slack,electrical,clocks,sdc,constrained,exceptions,parasitics,corners`` and
run 013b by ``--only slack,electrical,clocks``, with 8 and 4 jobs.

2. Hold correlation at FF
=========================

The flow and sign-off were compared on the run 012 layout, end by end, on the
20 worst hold ends at FF and the 20 worst setup ends at SS of sign-off, with
``scripts/correlate_timing.py``. Three differences were found.

* The ECO read the constraints before the parasitics. Each port budget counts
  from the register nearest the mean clock arrival (the constraints'
  ``-reference_pin``), and that register was chosen on estimated clock wires.
  On extracted wires it is 14 ps later than the mean at FF, so every input's
  hold read 13.7 to 13.8 ps better than sign-off's. Sign-off reads the SPEF
  first and picks the register on extracted arrivals.
* The router's own ``extract_parasitics`` never reached its timer (only
  ``read_spef`` does), so the ECO's last report timed rerouted nets on
  estimates.
* The router's extraction differs from sign-off's: 10 to 24% more wire
  capacitance (4.26 fF against 3.44 fF on a clock leaf net), no resistance on
  cuts, and no coupling capacitance kept apart.

Register to register paths agreed within 0.9 ps once both timers read the same
SPEF. The table shows the gap on the five worst hold ends (all the 20 worst
were cache-return inputs, at +13.7 to +13.8 ps) and three setup ends, run 012
layout, flow as the ECO timed it against sign-off.

========  ======================================  =========  =============  ==========
Corner    End                                     Flow (ps)  Sign-off (ps)  Difference
========  ======================================  =========  =============  ==========
FF hold   ``u_fill.response_data[207]/D``         15.1       1.3            +13.8
FF hold   ``u_fill.response_data[201]/D``         15.2       1.4            +13.8
FF hold   ``u_fill.response_data[212]/D``         15.1       1.4            +13.7
FF hold   ``u_fill.response_data[193]/D``         16.3       2.6            +13.7
FF hold   ``u_fill.response_data[214]/D``         16.3       2.6            +13.7
SS setup  ``u_fit.g_lane[2].product[46]/D``       79.7       80.5           -0.7
SS setup  ``u_fill.g_lane[6].u_lane.sum[17]/D``   81.5       82.3           -0.8
SS setup  ``u_fill.g_lane[6].u_lane.sum[16]/D``   82.5       82.6           -0.1
========  ======================================  =========  =============  ==========

The fix (``4c25d40``, ``7241c56``): each routed stage (route, each ECO round,
final) is extracted by ``flow/extract.tcl`` with OpenROAD's extractor, the
kit's rules and the kit's cut resistances. On the run 012 layout its SPEF is
identical to sign-off's, line for line after the header. ``flow/timing.tcl``
and the ECO read that SPEF before the constraints. The ECO repairs on it, and
a round repairs only what is under 10 ps of hold or over a limit. Read so,
the flow gave +0.99 ps on ``u_fill.response_data[207]`` for sign-off's
+1.31 ps.

On the run 013b layout ``make correlate`` compared the flow's final timing
with run 013b's sign-off timing. The 20 worst hold ends at FF, now shift paths
into SI pins, agree within 0.1 ps. Of the 20 worst setup ends at SS, 18 agree
within 1.9 ps and two read worse in the flow, by 6.4 and 6.9 ps, both on the
fit's ``mul_b`` registers behind a net of 12 kOhm and 40 fF. The SPEF is the
same, so the rest is the two timers' delay calculation on that long net; the
flow is the more pessimistic. ``make correlate`` holds the difference to 3 ps
and fails on those two ends, which stay listed.

========  ==============================================  =========  =============  ==========
Corner    End                                             Flow (ps)  Sign-off (ps)  Difference
========  ==============================================  =========  =============  ==========
FF hold   ``u_moments.entry_current[0][138]/SI``          14.9       14.9           +0.0
FF hold   ``u_cdc.u_core_reset_sync.q/SI``                15.0       15.0           +0.0
FF hold   ``u_fill.current_rows[174]/SI``                 15.0       15.0           -0.0
SS setup  ``u_fit.g_lane[0].mul_b[15]/D``                 57.6       63.9           -6.4
SS setup  ``u_moments.g_component[0].total_yy[27]/D``     74.9       75.6           -0.7
SS setup  ``u_fill.g_lane[8].u_lane.sum[17]/D``           79.2       79.5           -0.3
SS setup  ``u_fit.g_lane[0].mul_b[39]/D``                 83.2       90.1           -6.9
========  ==============================================  =========  =============  ==========

Output ports read 19.5 ps (FF hold) and 25.7 ps (SS setup) worse in the flow
than in sign-off, because the two timers take the reference register's
arrival differently for an output's check. None of them is near the worst
ends, and the flow is the pessimistic side.

Two more faults came up in the new rounds and were fixed at their cause. Run
013a's second round put a slew buffer of a 136 um net beside its far loads in
the fill region, which left an ``INVx1`` with the whole wire: 363 ps of slew at
SS against the 320 ps limit, in sign-off and in the flow's timing alike.
Buffers that repair places on a long wire now keep their place
(``94b52d4``), and a third round was added for what a round's routing leaves.
In run 013b the first round left nothing for the second and third.

3. Scan enable
==============

Both modes held ``scan_en`` by case analysis and the layout stages set a false
path from it, so neither its tree nor the capture cycle after a shift was
timed. Shift mode now holds only ``test_mode``. The enable is then an input
of both clocks with its 30% budget (3 ns at 100 MHz), timed into every SE and
TE pin together with the shift and capture paths. The layout stages run on the
functional constraints, so there it gets a setup bound of six core periods
(7.06 ns less its 353 ps budget, against the 7 ns that shift mode allows) and
its hold stays on the launch edge, as in shift mode (``flow/common.tcl``). The
run 013b sign-off timing of shift mode gives:

==============================  ==================  ===================
Paths in shift mode             Setup at SS         Hold at FF
==============================  ==================  ===================
scan enable to SE and TE pins   +5,078.7 ps         +38.9 ps
shift, into SI pins             +6,525.3 ps         +14.9 ps
capture, into D pins            +6,042.8 ps         +15.9 ps
==============================  ==================  ===================

The enable's latest arrival is 4.85 ns after the clock edge at SS, at
``u_fit.solve_r[4]`` on the AHB-clocked side of its budget, 3 ns of it the
outside budget. Its tree is long (about 1.8 ns at SS), and it meets the shift
mode's period with 5 ns to spare; nothing in the specification asks for a
faster one.

4. Testbench items
==================

``make lanes`` ran every case at 8, 16 and 32 moment lanes (``2be099c``). All
24 runs passed against the model's expected streams. The strip figure is
57,557, 56,070 and 56,030 core cycles, all within the 75,000 bound, so no RTL
change followed (``tb/README.rst``, section 5).

The four surviving mutants were each applied to a copy of the RTL and run
through the eight cases (``bcb8fc3``). None changes a port in any run, so
sign-off's mutant check still counts them. The two ``read_pending`` mutants
of the SRAM wrappers are now caught by ``make sram-sim``, a wrapper test in
CI that fails on both and on a test wrapper that reloads every cycle. The
plan-ready mutant was shown by a count over the eight runs never to meet the
case it changes, and the exact cycle counts that now stand in the search and
workload cases did not move under it. The lost reset of ``result_clamped``
is written before any record can leave; the equivalence checker gave no answer
on it within 15 minutes, three times. Both stay open, with their reasons in
``tb/README.rst``, section 3.

5. DRC windows
==============

Further draws of the deck ran on the run 013b layout, two cores each at the
lowest priority beside the other runs: seeds 11, 12 and 13. Each draw takes 140
of the 696 windows, and one window takes about 2.3 core minutes, so every
window once would take at least 27 core hours. The coverage reached is given in
run 014's record.

6. Figures
==========

The table compares the layout of run 012 with run 013b, both judged by
sign-off.

========================  =================  =================
Figure                    Run 012            Run 013b
========================  =================  =================
Setup at SS               +80.5 ps           +63.9 ps
Hold at FF                +1.3 ps            +14.9 ps
Flow hold at FF, final    +15.0 ps           +14.9 ps
Largest gap, worst ends   13.8 ps            6.9 ps (flow worse)
Scan enable timed         no                 yes, +38.9 ps hold
Slew over limit           none               none
========================  =================  =================
