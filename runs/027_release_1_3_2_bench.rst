..
   ==========================================================================
   027_release_1_3_2_bench.rst : release 1.3.2 with the extended locked case
   ==========================================================================

###################################################################
Run 027: release 1.3.2 with the extended locked case context_above
###################################################################

The locked case ``tests/cases/context_above.scn`` and its expected stream
were copied from the locked files (``75a721e``). The case now ends with
fourteen jobs: in quadrant 0 reference 5, and then in quadrant 3 reference
2, a row is stored and continued from after none, one, two and three jobs of
no strips. The further bench case ``above_gaps``, whose jobs these are, left
both grades' configuration (``1b33362``), and the testbench notes took the
new cycle counts (``5522f6f``). No RTL line, constraint, flow script or
layout input changed.

Release 1.3.2 is commit ``5522f6f``. A clone of ``1b33362`` with an empty
``build/``, beside a copy of the locked files as CI's checkout has them, built
the layout with ``make gds``. The clone was then moved forward to
``5522f6f``, whose changes from ``1b33362`` are ``README.rst`` and
``tb/README.rst`` alone; ``make -q gds`` reported everything up to date, so
the clone's tree was a clean checkout of ``5522f6f``. On it ran, side by
side, with seven threads each:

* ``signoff run signoff/ogee_wpe.toml --release -j 7 --out
  build/signoff/release``, the 850 MHz grade with the release bars;
* ``signoff run signoff/ogee_wpe_1ghz.toml --release -j 7 --out
  build/signoff/release_1ghz``, the 1,000 MHz grade with the release bars;

and then ``make views``. A release run runs every check of a plain sign-off
run, with the record check; the project's own checks of ``make signoff`` were
not run again, since no input of the layout changed (runs 024 and 025).

1. Bench
========

In the working build, the sign-off command's lock, design and bench checks
(``--only lock,design,bench``) passed in both grades with the copied case.
``case=context_above`` took 24 jobs and 537,358 core cycles at 1.176 ns; the
other eleven runs printed the core cycles of run 024, and the strip figure
stayed 57,557. ``model/expected.py --check`` passed on all 12 scenarios.

A copy of release 1.3.2's RTL with mutant 16 made by hand (the output of
``held_quadrant[1]`` in ``wpe_vector_store`` inverted, the register loading
its inverted output) failed ``case=context_above`` in the bench check at
both core periods:

::

    1.176 ns: BENCH FAIL at 345738.708 ns: job 11 record 4 is 11c13c000df00000, expected 11c13b010bf40000
    1.000 ns: BENCH FAIL at 212048.500 ns: job 9 record 4 is 1541380203310000, expected 15413804024a0000

2. Layout
=========

The clean build rebuilt the technology views, synthesis and every layout
stage in 18 min 47 s. Its final DEF (SHA-256 ``e38b55cf24b4...``) and GDS
(``fc83cd7c2030...``) are byte for byte those of runs 024 and 025.

3. Verdicts
===========

Both release runs passed, with the lock and the record check of 16 figures
held to run 024's record in ``runs/signoff.csv``:

::

    signoff run signoff/ogee_wpe.toml --release -j 7 --out build/signoff/release
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 77 s
    PASS  bench        16 of 16 items passed, 215 s
    PASS  coverage     3 of 3 items passed, 292 s
    PASS  mutants      2 of 2 items passed, 3994 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ogee_wpe_1ghz.toml --release -j 7 --out build/signoff/release_1ghz
    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 69 s
    PASS  bench        16 of 16 items passed, 227 s
    PASS  coverage     3 of 3 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 3869 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt leaves out the other 23 checks of each run, all of which passed.
The 850 MHz run took 67 minutes and the 1,000 MHz run 69 minutes. Each run
printed the figures of run 024: setup +225.7 ps at 850 MHz and +61.1 ps at
1,000 MHz, hold +15.0 ps, 54,166 synthesized cells, power 154.27 and 181.03
mW.

At a release the mutant check counts the twelve runs of the bench alone.
They caught, in each grade:

=========  ========================  ========================  ====================
Grade      All modules (bar 85%)     Control logic (bar 70%)   Mutant 16 caught by
=========  ========================  ========================  ====================
850 MHz    26 of 30, 86.7%           19 of 20, 95%             ``case=context_above``
1,000 MHz  26 of 30, 86.7%           19 of 20, 95%             ``case=dr1_resets``
=========  ========================  ========================  ====================

Two further mutants of each draw were proved equivalent by the command. The
four survivors over all modules, and the one in control logic, are those of
``tb/README.rst`` section 3: the inverted plan-ready term in
``wpe_search_ctrl`` (survivor 1), ``read_pending`` stuck at 1 in two SRAM
wrappers (18, 23), ``beat_kept`` stuck at 1 in ``wpe_fill`` (29), and the
lost reset of ``result_clamped`` in ``wpe_fit`` (93, control). Line coverage
was 99.56% in both grades (2,022 of 2,031), branch coverage 98.66% at
850 MHz and 98.78% at 1,000 MHz. The twelve runs took 24.0 s and 23.5 s of
simulation.

4. Views
========

``make views`` on the same clone passed in 2 min 40 s. It wrote every view of
both grades, held each written constraint file to its mode, checked each
grade's models by corner (560 tables on 140 outputs in each grade), read each
model back in the parent netlist, routed the parent trial over the abstract
with its two failing cases, and wrote the manifest:

::

    check_reserved_tracks: build/views/ogee_wpe.lef: pass (1481 M7 obstructions, 1481 reserved tracks open at the spacing table's distance)
    check_sdc_view: build/views/ogee_wpe_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_1ghz_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_shift.sdc: pass (467 ports, 2 clocks, 1 held ports)
    check_parent_route: pass, every net routed and connected, no router violation, ...
    check_parent_route: fails on video_740 alone, as it must
    check_parent_route: fails on rc_req_valid alone, as it must

The manifest is ``runs/027_views_manifest.txt``, written from commit
``5522f6f`` and the final database ``ab8594f34b44...``. Every view in it is byte for
byte as in run 025's manifest but the SPEF, which differs from the working
build's SPEF in its ``*DATE`` line alone.

5. CI trial
===========

``.ci/run`` on a clean clone of ``abb1275``, which adds this record and the
documents to ``5522f6f``, with an empty environment and an empty home folder,
passed in 610 s. Its mutant check at 850 MHz passed with the twelve runs
alone.
