..
   ==========================================================================
   014_release.rst : release 1.0 from a clean checkout
   ==========================================================================

#################################################
Run 014: release 1.0, sign-off and hand-off views
#################################################

Release 1.0 is named by commit ``42a71d2``, which holds this run's record;
the build below is of ``2a1cc69``, whose own ``runs/signoff.csv`` is run
012's, so ``make signoff`` without the record option fails its record check
on a clean checkout of ``2a1cc69`` (README, section 1).

1. Run
======

A clean clone of commit ``2a1cc69`` with an empty ``build/`` ran, in this
order:

1. ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=6``: synthesis to GDS
   in 10 minutes, the whole sign-off in 76 minutes with 6 jobs, then the
   project's own checks, the scan shift through the final netlist and the
   four-state run. Make exited 0 after 88 minutes.
2. ``signoff run signoff/ogee_wpe.toml --release -j 8 --out
   build/signoff/release``, the release bars on the same build.
3. ``make views``.

An earlier clone of ``bcb8fc3`` stopped after detailed routing on a timing
report that the route stage no longer writes, which the working build still
held from an earlier run; ``2a1cc69`` mends the Makefile and changes nothing
else. The layout of run 014 is that of run 013b: the final DEF is identical,
byte for byte, and the GDS differs only in the dates of its library and
structure records (820 bytes).

2. Verdict
==========

The last line of the ``make signoff`` run::

    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the 14 main figures to ``runs/signoff.csv``. The release run
took 71 minutes with 8 jobs, and its ``record`` check passed all 16 figures
against that file. Its last line::

    SIGNOFF PASS ogee_wpe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's own checks of ``make signoff``::

    check_no_slvt: build/final/ogee_wpe.v: pass (L 93461, R 946658)
    check_reserved_tracks: build/final/ogee_wpe.def: pass (14570 M7 segments, every 3 tracks reserved)
    pass  utilization at the floorplan: 52.08 % against 52.0 %
    pass  core aspect ratio: 282.96 x 226.80 um is 1.248:1
    pass  clock skew: 41.3 ps against 60 ps
    pass  clock insertion delay: 356.4 ps against 400 ps
    pass  port registers near their ports: 445 ports, farthest rc_req_row[9] to u_fill.request\[16\]$_DFFE_PP_ at 77.3 um
    scan shift: pass, 8 chains, 13791 flops, 26.3 us shifted
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles

The no-SLVT check passed on all ten netlists and DEFs that ``make signoff``
names, from synthesis through the three ECO rounds to sign-off's own export.

3. Figures
==========

The table compares the release with run 012, both sign-off's figures.

===============================  ==================  ==================
Figure                           Run 012             Run 014
===============================  ==================  ==================
Setup WNS, func SS (ps)          +80.5               +63.9
Hold WNS, func FF (ps)           +1.3                +14.9
Hold WNS, func SS (ps)           +31.4               +45.0
Shift, setup / hold              +6.02 ns / +1.3 ps  +5.08 ns / +14.9 ps
Scan enable timed                no                  yes
drc, beyond stock rules          0 markers           0 markers
Static drop, VDD / VSS           1.11% / 1.53%       1.11% / 1.53%
Power, workload at TT (mW)       160.3               160.5
Clock latency, mean at SS (ps)   338.5               356.4
Clock arrival spread at SS (ps)  56.1                41.3
Port-register skew, SS (ps)      33.8 (limit 58.8)   21.7 (limit 58.8)
Clock slew at TT (ps)            28.6                27.3
Wire (um) and vias               920,280 / 881,332   901,831 / 873,043
Placed cells, utilization        77,153, 53.8%       77,807, 53.8%
Synthesized cells                64,300              64,300
Die area (um2), goal 66,400      66,396              66,396
===============================  ==================  ==================

The worst setup path at SS is ``u_fit.g_lane[0].mul_b[15]`` (+63.9 ps), behind
a 12 kOhm net that the flow reads 6.4 ps worse (run 013). Hold at FF binds on
shift paths into SI pins at +14.9 ps, the ECO's margin. The inputs keep
+29.4 ps of hold at FF (cache return) and +15.9 ps (AHB write data) against
0 ps of outside minimum delay. The shift mode now times the scan enable
(+5,078.7 ps of setup at SS, +38.9 ps of hold at FF), and 28,168 of its
endpoints are bounded by the clock-crossing limits, since the enable has a
budget on each clock.

4. DRC windows
==============

The release run's draw and four further draws on the same layout (seeds 11
to 14, ``signoff run --only drc --seed N``, each with its own output folder,
three cores each beside the other runs) all passed: no marker beyond the
stock rules. ``scripts/drc_coverage.py`` counted the windows they checked
after each draw. The table gives the count.

====================  ======================  =====================
Draw                  Windows checked so far  Run time, cores
====================  ======================  =====================
release (default)     140                     in the whole run
seed 11               210                     59 min, 3
seed 12               250                     54 min, 3
seed 13               284                     64 min, 3
seed 14               at least 308            64 min, 3
====================  ======================  =====================

One window of seed 13's draw could not be told apart from a neighbour, so
the last count is a lower bound. The draws favour the windows that hold
standard cells: most of the 388 windows never drawn lie over the macros and
in the channels beside them. At about two core minutes a window, every
window once was out of reach of this session, and the item stays open. Run
012's four draws were on a different layout and do not count here.

5. Hand-off views
=================

``make views`` built every view of ``doc/integration.rst`` from the release
build in 4 minutes, and each check on them passed::

    abstract_tracks: build/views/ogee_wpe.lef: 1497 reserved M7 tracks open, 1496 strips
    check_reserved_tracks: build/views/ogee_wpe.lef: pass (1496 M7 obstructions, 1497 reserved tracks open)
    check_sdc_view: build/views/ogee_wpe_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_shift.sdc: pass (467 ports, 2 clocks, 1 held ports)
    parent: 467 signal pins in both the abstract and the SS model

The last line repeats for TT and FF. The SPEF view is the final stage's own
extraction, the one that the flow's final timing read. The table gives the
worst boundary slack of each interface in the parent read-back, in ps, with
each corner's model in a parent netlist with ideal clocks at the block's
pins, on the block's functional constraints without derates. These figures
count from the block's pins, not from its mean register arrival as sign-off's
port slack does, so the two differ; all are positive.

===============  =========  ========  ========  =======  =======
Interface        Direction  Setup SS  Setup FF  Hold SS  Hold FF
===============  =========  ========  ========  =======  =======
reference cache  input      +205.3    +408.2    +166.2   +84.1
reference cache  output     +323.6    +485.5    +242.2   +116.6
result stream    input      +311.0    +490.7    +193.4   +94.3
result stream    output     +493.8    +601.0    +141.7   +66.3
AHB-Lite         input      +660.2    +947.7    +44.4    +15.5
AHB-Lite         output     +932.8    +1,088.6  +189.5   +85.6
scan             input      +1,333.0  +1,523.3  +286.1   +148.4
scan             output     +1,141.3  +1,429.0  +544.0   +271.4
===============  =========  ========  ========  =======  =======

Sign-off's own port slack at SS and FF is given beside the budgets in
``doc/integration.rst``, section 5. No parent design has timed the block in
place, balanced its tree to the block's 356 ps of insertion delay, or routed
over the abstract.

6. Not checked
==============

* The DRC deck ran on the drawn windows only (section 4).
* IR drop and power rest on the SRAMs' typical-only views and the
  specification's macro powers, so they are estimates.
* The RTL comparison proves 43,497 of 44,200 compare points; the other 703
  (in the fill lanes' sums and others) rest on 64 random runs of 20,000 cycles.
* Sign-off's mutant check counts four survivors (``tb/README.rst``).
* No parent design has timed the block in place or routed over its abstract.
