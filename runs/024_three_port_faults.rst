..
   ==========================================================================
   024_three_port_faults.rst : three port faults mended in one new layout
   ==========================================================================

##################################################################
Run 024: three port faults mended, one new layout in both grades
##################################################################

Release 1.3.1 (``8ffaf31``) showed three faults at its ports: a continuing
job took another quadrant's and reference's stored bottom row as its strip
above, DONE was set while the job's last records were still in the output
stage, and STRIP_CYCLES and JOB_CYCLES read 0 after a core reset once the
next job started. Commit ``25c0bb6`` mends all three in the RTL and the first
in the reference model. The layout was built again from synthesis on this
machine with an empty ``build/`` at commit ``473737c`` (which adds a further
bench case to ``25c0bb6``, section 2), and ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_JOBS=12`` judged it in both grades and wrote
``runs/signoff.csv``. Nothing in ``constraints/`` or the flow changed.

1. Faults, mends and tests
==========================

The locked testbench and cases were taken with the usual copy of the locked
files (commit ``34b7506``). The three new runs were added to ``design.json``
and ``design_1ghz.json`` (twelve runs each) and run first on release 1.3.1's
RTL (``signoff run --only lock,design,bench``); each failed:

::

    fail run/case=context_above: BENCH FAIL at 48000.204 ns: job 2 record 0 is 11c03d7d09be0000, expected 11c03cfd083a0000
    fail run/case=done_held: BENCH FAIL at 67081.550 ns: core reset during a job: STATUS stayed 00000012
    fail run/case=counters_kept: BENCH FAIL at 45734.050 ns: before the abort: JOB_CYCLES of the last completed job: register 01c reads 00000000, expected 00008b1b

On ``25c0bb6`` all twelve runs pass in both grades (16 of 16 bench items at
1.176 ns and at 1.000 ns), with ``bench_strip_cycles`` 57,557 and the exact
job counts of ``case=search`` unchanged.

=====================  ===================================================  ===================================
Fault                  Mend (``25c0bb6``)                                   Test
=====================  ===================================================  ===================================
Strip above from       ``wpe_vector_store`` keeps the quadrant and          ``case=context_above``; model:
another quadrant or    reference of the held bottom row beside its strip,   ``test_strip_above_of_another_``
reference              and ``wpe_search_ctrl`` uses the row only when all   ``target``; ``above_gaps`` (section
                       three match. The model's ``Engine.strip_above``      2)
                       returns no row unless it is the strip directly
                       above in the same quadrant and reference, and a
                       weighted job of no strips keeps the stored row
DONE before the last   ``wpe_out`` reports its output stage empty, and      ``case=done_held``
records left           ``wpe_job_ctrl`` waits in a new state after handing
                       over the job record until then, and only then ends
                       the job
Cycle registers        ``wpe_job_ctrl`` marks ``strip_cycles`` and          ``case=counters_kept``
cleared by a core      ``job_cycles`` counted once a strip pass or a job
reset                  completes after its reset, the marks cross with the
                       report, and ``wpe_cdc`` copies a register only when
                       its mark is set
=====================  ===================================================  ===================================

``model/expected.py --check`` passes on all 13 scenarios with the mended
model and fails on ``context_above`` with the model of release 1.3.1; the new
unit test fails on the old model and passes on the new one. The mends add
ten flops: six for the held row's quadrant and reference, two counted marks
and their two report copies, which join the qualified crossing of the
counter snapshots in ``signoff/ogee_wpe_block.toml``.

Of the old runs, only ``case=edges`` moved: 66,952 core cycles against
66,914. Its jobs take the same cycles from START (44,106 and 21,396); the
testbench waits for DONE before the next job, and DONE now comes a few cycles
later, after the job record has been transferred, so its wait ends one AHB
poll later.

2. A mutant that the twelve runs miss at 850 MHz
=================================================

The mutant check draws from each expression's own text, so the new registers
changed the draw. Its mutant 16 inverts the output of ``held_quadrant[1]``.
Since the register then reloads its own inverted output while it holds, the
held bit is right only in every other cycle, and a continuing strip keeps or
loses its strip above with the parity of the wait. ``make function`` on
``25c0bb6`` caught 25 of 30 (83.3%, under the bar of 85%) with it among the
survivors. A copy of the RTL with the same fault made by hand passed every
run at 1.176 ns, failed ``case=dr1_resets`` and ``case=context_above`` at
1.000 ns, and failed four runs when the bit was inverted at the comparison
alone.

``tests/cases/above_gaps.scn`` (commit ``473737c``) stores a row and
continues from it after none to three jobs of no strips, in quadrants 0 and
3; the hand-made copy fails it at its second job. The lock fills the twelve
runs that the sign-off command allows a bench, so the case runs as a further
bench of the same testbench (``[[extra_bench]]``). The command counts that
bench in a sign-off run and not at a release. In this run the check caught 26
of 30 at 850 MHz (86.7%; 83.3% by the twelve runs alone) and 26 of 30 at
1,000 MHz, where the twelve runs alone catch it too.

3. Verdicts
===========

::

    PASS  size         2 of 2 items passed, 71 s
            (cells: 54003 cells (at most 78000), buffers and ties aside; 52000 planned)
    PASS  mutants      2 of 2 items passed, 1411 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ogee_wpe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each grade's run took about an hour with 12 jobs, most of it in the routing
check. The record check is not applicable in a run that writes the record. The size check reads the
locked bound of 52,000 planned cells, of which the synthesized netlist may
hold 1.5 times: 54,003 cells without buffers and ties (sign-off's
``synth_cells`` 54,166), against at most 78,000.

The project's own checks all passed on the same build:

::

    check_no_slvt: build/signoff/full_1ghz/layout/final.v: pass (L 23138, R 50784)
    check_reserved_tracks: build/final/ogee_wpe.def: pass (14293 M7 segments, every 3 tracks reserved)
    targets of ogee_wpe
    pass  clock skew: 38.5 ps against 60 ps
    pass  clock insertion delay: 321.2 ps against 400 ps
    targets of ogee_wpe_1ghz
    pass  clock skew: 38.5 ps against 50 ps
    pass  clock insertion delay: 321.2 ps against 400 ps
    pass  port registers near their ports: 445 ports, farthest rc_req_row[9] to u_fill.request\[16\]$_DFFE_PP_ at 61.3 um
    spare_distance: pass, 57 whole islands, 13808 registers, median 11.6 um, farthest 22.9 um, 0 beyond 25 um
    scan gate fault: pass, failing chains 1
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles
    largest difference 0.7 ps over 40 register ends
    largest difference 39.9 ps over 6 output ports
    every output port reads no better in the flow than in sign-off

4. Figures
==========

The table gives sign-off's figures of release 1.3 (run 020) and of this run.
Setup is at SS, hold at FF unless named.

==========================  ==================  ==================  ==================
Figure                      1.3 at 850 MHz      This run, 850 MHz   This run, 1,000 MHz
==========================  ==================  ==================  ==================
Setup, func                 +169.5 ps           +225.7 ps           +61.1 ps
Hold, func, FF / SS         +15.0 / +28.8 ps    +15.0 / +40.5 ps    +15.0 / +40.5 ps
Setup, shift, SS            +5.13 ns            +5.31 ns            +5.31 ns
Mean insertion, SS          326.8 ps            321.2 ps            321.2 ps
Arrival spread              40.9 ps             38.5 ps             38.5 ps
Clock slew at TT            29.8 ps             28.8 ps             28.8 ps
Cells synthesized           54,050              54,166              54,166
Cells placed                72,762              73,922              73,922
Cell area                   10,970 um2          11,000 um2          11,000 um2
Wire                        886,981 um          864,713 um          864,713 um
IR drop, VDD / VSS          1.16% / 1.63%       1.16% / 1.63%       1.36% / 1.91%
Power, workload TT          154.15 mW           154.27 mW           181.03 mW
Strip                       57,557 cycles       57,557 cycles       57,557 cycles
DRC beyond stock            0                   0                   0
Coverage, lines / branches  99.5% / 98.5%       99.6% / 98.7%       99.6% / 98.8%
Mutants, all / control      26 of 30 / 19 of    26 of 30 / 19 of    26 of 30 / 19 of
                            20                  20 (25 of 30 by     20 (26 of 30 by
                                                the twelve runs)    the twelve runs)
==========================  ==================  ==================  ==================

The worst setup path at 850 MHz is the ``res_ready`` input into the output
register (+225.7 ps), and at 1,000 MHz ``u_fill.beat_weight[1]`` into the
weighting lane's sum of lane 15 (+61.1 ps); the worst hold at FF is a scan-in path between two
return-buffer entries (+15.0 ps), the margin that the ECO rounds keep. The
die, core and pins are release 1.3's. The spare islands number 57 (53 on the
32.4 um grid and 4 for far registers, 855 spare cells) against 58 at release
1.3, and every register lies within 22.9 um of an island centre.
