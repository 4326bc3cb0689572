..
   ==========================================================================
   016_release_1_1.rst : release 1.1 from a clean checkout
   ==========================================================================

###################################################
Run 016: release 1.1, sign-off and hand-off views
###################################################

Release 1.1 is commit ``94324cf``, which holds run 015's record
(``runs/signoff.csv``) and the power-source points of the 1.1 die.

1. Run
======

A clean clone of ``94324cf`` with an empty ``build/`` ran, in this order:

1. ``make signoff SIGNOFF_JOBS=8``, without the record option: synthesis to
   GDS, the whole sign-off, then the project's own checks, the scan shift
   through the final netlist and its failure with one gate's test pin tied
   low, and the four-state run. Make exited 0.
2. ``signoff run signoff/ogee_wpe.toml --release -j 12 --out
   build/signoff/release``, the release bars on the same build.
3. ``make views``, and ``make correlate`` on the same build.

The final DEF (sha256 ``8a58e20c...``) and GDS (``c5992407...``) equal byte
for byte those of the working build rebuilt on the same machine. Run 015's
record was written on an earlier machine; every recorded figure held.

2. Verdict
==========

The last line of the ``make signoff`` sign-off run::

    SIGNOFF PASS ogee_wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its record check passed 16 of 16 figures. The release run's last lines::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_strip_cycles=57557 synth_cells=52089 die_area_um2=64469 core_area_um2=62280 cell_area_um2=10844 wire_length_um=8.6054e+05 power_mw=154.32 period_ns=1.176 setup_slack_ns=0.074846 hold_slack_ns=0.015016 timed_endpoints=74960 exceptions=11 excepted_endpoints=28632 max_delays_ns=13.676
    SIGNOFF PASS ogee_wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks of ``make signoff`` (excerpt)::

    check_no_slvt: build/final/ogee_wpe.def: pass (L 110470, R 873936)
    check_reserved_tracks: build/final/ogee_wpe.def: pass (15485 M7 segments, every 3 tracks reserved)
    pass  utilization at the floorplan: 52.11 % against 52.0 %
    pass  core aspect ratio: 279.94 x 222.48 um is 1.258:1
    pass  clock skew: 53.0 ps against 60 ps
    pass  clock insertion delay: 328.8 ps against 400 ps
    pass  port registers near their ports: 445 ports, farthest rc_req_group[0] to u_fill.request\[0\]$_DFFE_PP_ at 58.4 um
    scan shift: pass, 8 chains, 13791 flops, 26.3 us shifted
    scan shift: FAIL, 1 of 8 chains        (the copy with one gate's test pin tied low)
    scan gate fault: pass, failing chains 1
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles

3. Figures
==========

Sign-off's figures of the ``make signoff`` run (``build/signoff/full``):

==================================  =============================
Figure                              Run 016
==================================  =============================
Setup slack, func SS / TT / FF      +74.8 / +307.2 / +382.9 ps
Hold slack, func SS / TT / FF       +37.1 / +24.5 / +15.0 ps
Setup slack, shift SS               +5,079.6 ps
Clock spread, mean arrival (SS)     53.0 ps, 328.8 ps
Port skew                           29.3 ps
IR drop, VDD / VSS                  1.16% (8.14 mV) / 1.64% (11.5 mV)
Power on the workload, TT           154.32 mW, standard cells 15.00 mW
DRC beyond stock rules              0 (152,035 stock markers in 15 rules)
Synthesized / placed cells          52,089 / 72,347
Cell area                           10,844 um2
Wire length                         860,537 um
==================================  =============================

4. DRC windows
==============

The deck runs on the windows that sign-off draws. ``scripts/drc_coverage.py``
on the two draws of this build (``make signoff``'s and the release run's,
both on the GDS ``c5992407...``, die 284.256 x 226.8 um) counted 134 of the
die's 667 windows: the two runs drew the same windows. Both passed. Two
further draws (seeds 21 and 22) were started on the same GDS and stopped
before they ended, to give the release run its cores; they do not count.
The 533 windows never drawn stay open.

5. Hand-off views
=================

``make views`` built every view of ``doc/integration.rst`` from this build,
and each check passed::

    abstract_tracks: build/views/ogee_wpe.lef: 1481 reserved M7 tracks open, 1481 strips
    check_reserved_tracks: build/views/ogee_wpe.lef: pass (1481 M7 obstructions, 1481 reserved tracks open)
    check_sdc_view: build/views/ogee_wpe_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_shift.sdc: pass (467 ports, 2 clocks, 1 held ports)

Each corner's timing model was written in a session of its own. The parent
read-back's slack is in ``doc/integration.rst``, section 5. A clean clone of
``42a71d2`` (release 1.0) on the same machine ran ``make views``; its layout
flow and views were built without sign-off, and ``scripts/pin_shift.py`` on
the two abstracts gave the pin shift of ``doc/integration.rst``, section 1:
the pin order is the same on every edge.

6. Timing correlation
=====================

``make correlate`` on this build passed: 0.1 ps at most over the 40 worst
ends against its 3 ps limit (``runs/015_clock_gating.rst``, section 6).
