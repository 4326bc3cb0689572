..
   ==========================================================================
   025_release_1_3_2.rst : release 1.3.2 from a clean checkout
   ==========================================================================

################################################
Run 025: release 1.3.2 from a clean checkout
################################################

Release 1.3.2 is commit ``e6f9cb6``: the RTL mends of ``25c0bb6``, the
further bench case of ``473737c`` and run 024's record of both grades in
``runs/signoff.csv``. A clone of ``473737c`` with an empty ``build/``, beside
a copy of the locked files as CI's checkout has them, built the layout with
``make gds`` while run 024 was still judging its working build. The clone
was then moved forward to ``e6f9cb6``, whose changes from ``473737c`` are
run 024's record, ``runs/runs.rst``, ``runs/signoff.csv`` and
``tb/README.rst``, none of them an input of a layout stage; ``make -q gds``
then reported everything up to date, and the clone's tree was a clean
checkout of ``e6f9cb6``. On it ran, side by side:

* ``signoff run signoff/ogee_wpe_1ghz.toml --release -j 5 --out
  build/signoff/full_1ghz``, the 1,000 MHz grade with the release bars,
  which also runs every check of a plain sign-off run;
* ``make signoff GRADES=ogee_wpe SIGNOFF_JOBS=5``, the 850 MHz grade without
  the record option and the project's own checks, whose flow correlation
  reads the 1,000 MHz run above;
* ``signoff run signoff/ogee_wpe.toml --release -j 4 --out
  build/signoff/release``, the 850 MHz release bars;
* ``make views``.

The grades were judged side by side, not one after the other as ``make
signoff`` alone does, to end within the session.

1. Layout
=========

The clean build rebuilt the technology views, synthesis and every layout
stage in 21 minutes. Its final DEF (SHA-256 ``e38b55cf24b4...``) and GDS
(``fc83cd7c2030...``) are byte for byte those of run 024's working build.

2. Verdicts
===========

``make signoff GRADES=ogee_wpe`` judged the 850 MHz grade, and the release
run judged the 1,000 MHz grade; both passed, with the lock and record checks:

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  size         2 of 2 items passed, 87 s
            (cells: 54003 cells (at most 78000), buffers and ties aside; 52000 planned)
    PASS  mutants      2 of 2 items passed, 5557 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/ogee_wpe_1ghz.toml --release -j 5 --out build/signoff/full_1ghz
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 74 s
    PASS  mutants      2 of 2 items passed, 5535 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock check compared the clone with the copy of the locked files beside
it. The record check held 16 figures of each grade to run 024's record. At
1,000 MHz the release counted the twelve runs of the bench alone and they
caught 26 of 30 mutants. The project's own checks of ``make signoff`` passed
on the clone as in run 024 (no SLVT cell, reserved tracks, the targets of
the 850 MHz grade; those of the 1,000 MHz grade were checked in run 024
alone, 57 whole spare islands within 22.9 um of every register,
the scan shift and its gate fault, the four-state run, and the flow's timing
within 0.7 ps of sign-off's on the 40 worst register ends, with every output
port read no better in the flow). The mutant check took 93 minutes in each
run, with three sign-off runs side by side.

The 850 MHz release run failed on the mutant bar alone, as section 2 of run
024 foresaw: at a release the twelve runs of the bench count without the
further bench case, and they miss mutant 16 at 1.176 ns:

::

    signoff run signoff/ogee_wpe.toml --release -j 4 --out build/signoff/release
    FAIL  mutants      1 of 2 items passed, 6825 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
            note: survivor 16 (all): rtl/wpe_vector_store.sv:112: u_search.u_vectors.held_quadrant[1] inverted (Yosys's $dff, pin Q, bit 1 of 2)
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF FAIL ogee_wpe (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check of that release run passed. The bar can be met at 850 MHz
only by a bench whose own twelve runs catch that mutant; the twelve runs and
their cases are locked, and ``tests/cases/above_gaps.scn`` is the case that
would serve.

3. Views
========

``make views`` ran beside the sign-off runs on the same final database and
passed in 8 minutes. It wrote every view of both grades, held each written
constraint file to its mode, read each model back in the parent netlist,
routed the parent trial over the abstract and wrote the manifest:

::

    check_reserved_tracks: build/views/ogee_wpe.lef: pass (1481 M7 obstructions, 1481 reserved tracks open at the spacing table's distance)
    check_sdc_view: build/views/ogee_wpe_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_1ghz_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_shift.sdc: pass (467 ports, 2 clocks, 1 held ports)
    check_parent_route: build/views/parent_route/good/parent.def: 467 pin nets, 1481 bus nets, 349016.7 um of wire
    check_parent_route: pass, every net routed and connected, no router violation, ...
    check_parent_route: fails on video_740 alone, as it must
    check_parent_route: fails on rc_req_valid alone, as it must

The abstract is byte for byte release 1.3.1's (``bd21ddf5f756...``). The
parent read-back of each model kept positive slack on every interface at every
corner; ``doc/integration.rst`` section 5 gives the table. The manifest is
``runs/025_views_manifest.txt``, written from commit ``e6f9cb6`` and the
final database ``ab8594f34b44...``.
