..
   ==========================================================================
   018_release_1_2.rst : release 1.2 from a clean checkout
   ==========================================================================

###################################################
Run 018: release 1.2, sign-off and hand-off views
###################################################

Release 1.2 is commit ``4d449b3``, which holds run 017's records of the base
and of ECO 1 (``runs/signoff.csv``).

1. Run
======

A clean clone of ``4d449b3`` with an empty ``build/`` ran, in this order:

1. ``make signoff SIGNOFF_JOBS=12``, without the record option: synthesis to
   GDS of the base, the base's whole sign-off and own checks, then ECO 1 on
   the base's final database, its whole sign-off and own checks. Make exited
   0.
2. ``signoff run signoff/ogee_wpe.toml --release -j 12 --out
   build/signoff/release``, then ``signoff run signoff/ogee_wpe_eco1.toml
   --release -j 12 --out build/signoff/release_eco1``, on the same build.
3. ``make views`` beside them, from ECO 1's database.

The clone stood outside the folder that holds the locked files, so the lock
check of these runs had nothing to compare (N/A); the lock was compared in
run 017 (3 of 3 items for each configuration) and in CI. The final DEF and GDS
of the base (sha256 ``a8b34a8a...``, ``d6d0327e...``) and of ECO 1
(``a987b829...``, ``65baafbb...``) equal byte for byte those of run 017's
working build.

2. Verdicts
===========

The last lines of the two sign-off runs of ``make signoff``::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_strip_cycles=57557 synth_cells=52089 die_area_um2=64469 core_area_um2=62280 cell_area_um2=10819 wire_length_um=8.6463e+05 power_mw=154.13 period_ns=1.176 setup_slack_ns=0.064637 hold_slack_ns=0.015034 timed_endpoints=74960 exceptions=11 excepted_endpoints=28632 max_delays_ns=13.676
    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    PASS  frozen       5 of 5 items passed, 349 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_strip_cycles=57557 synth_cells=53103 die_area_um2=64469 core_area_um2=62280 cell_area_um2=10819 wire_length_um=8.6505e+05 power_mw=154.13 period_ns=1.176 setup_slack_ns=0.064637 hold_slack_ns=0.015034 timed_endpoints=74965 exceptions=11 excepted_endpoints=28634 max_delays_ns=13.676
    SIGNOFF PASS ogee_wpe_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The project's own checks (excerpt)::

    pass  clock skew: 47.1 ps against 60 ps
    pass  clock insertion delay: 338.1 ps against 400 ps
    pass  port registers near their ports: 445 ports, farthest rc_req_row[8] to u_fill.request\[15\]$_DFFE_PP_ at 57.9 um
    spare_distance: pass, 58 whole islands, 13797 registers, median 11.4 um, farthest 22.8 um, 0 beyond 25 um
    scan shift: pass, 8 chains, 13791 flops, 26.3 us shifted            (base)
    scan gate fault: pass, failing chains 1
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles     (base RTL)
    scan_chains: chain 7    253 flops  inverting                        (ECO 1)
    scan shift: pass, 8 chains, 13792 flops, 26.4 us shifted            (ECO 1)
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles     (ECO 1's patched RTL)
    eco1 base bench: pass, 7 checks fail as expected, the rest pass
    eco1 gate bench: pass, 18 checks pass on the changed netlist

3. Release runs
===============

The release bars on the same build, each with its own output folder::

    build/signoff/release:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

    build/signoff/release_eco1:
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

4. Figures
==========

Every figure equals run 017's (``runs/017_spares_eco1.rst``, sections 1 to
5): the same layouts, timing, power and IR drop.

5. Hand-off views
=================

``make views`` built every view of ``doc/integration.rst`` from ECO 1's
database, and each check passed::

    abstract_tracks: build/views/ogee_wpe.lef: 1481 reserved M7 tracks open, 1481 strips
    check_reserved_tracks: build/views/ogee_wpe.lef: pass (1481 M7 obstructions, 1481 reserved tracks open)
    check_sdc_view: build/views/ogee_wpe_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_shift.sdc: pass (467 ports, 2 clocks, 1 held ports)

Each corner's timing model was written in a session of its own and read back
in the parent netlist; the slack is in ``doc/integration.rst``, section 5.
``scripts/pin_shift.py`` on release 1.1's abstract and this run's gave no
shift. Release 1.1's abstract was built by the views' abstract rule from
release 1.1's final database, rebuilt on this machine from its flow (final
DEF ``8a58e20c...``, as run 016's)::

    north    294    0.000    0.000    0.000
    south     66    0.000    0.000    0.000
    west      89    0.000    0.000    0.000
    east      18    0.000    0.000    0.000
    pin order: same on every edge

The README's picture was drawn from this run's ECO 1 DEF by
``flow/picture.py``.

6. Not checked
==============

* DRC windows: each sign-off run draws the same 134 of the die's 667 windows
  on one GDS. After the release runs, draws with seeds 31 and 32 on ECO 1's
  GDS (``65baafbb...``, run 017's working build, the same file) passed and
  brought ``scripts/drc_coverage.py`` to 235 of 667 windows; the other 432
  stay open.
* The flow's output port budgets count from the reference register's early
  clock arrival, sign-off's from its late one; ``make correlate`` reads the
  worst output port of each interface 4 to 35 ps worse in the flow than in
  sign-off (run 017's build), on the safe side, and the flow was not changed.
* IR drop and power rest on the SRAMs' typical-only views and the
  specification's macro powers, so they are estimates.
* Scan capture through ECO 1's DONE_MASK flop was not simulated.
