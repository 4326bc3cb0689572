..
   ==========================================================================
   019_speed_grade_profile.rst : release 1.2 timed at 1,000 MHz, and the fix
   ==========================================================================

#####################################################################
Run 019: the 1,000 MHz timing profile and its fix
#####################################################################

Release 1.3 is a 1,000 MHz speed grade of release 1.2, cycle for cycle, in
the same outline and pins. Before any change, release 1.2's base layout (run
017's working build of ``4d449b3``, the layout of run 018) was timed against
``constraints/ogee_wpe_1ghz_func.sdc`` with ``flow/profile.tcl``: its placed
database on estimated wires with ideal clocks, and its final database on its
own extraction with the built trees. ``scripts/timing_profile.py`` sorts the
worst path to each failing end into classes by start and end unit and by the
kind of each end. ECO 1's database differs from the base only by its 14 used
spares and their nets, none of which is on a failing path (their slack at
1,176 ps is +607.7 ps).

1. Profile of release 1.2 at 1,000 ps
=====================================

After routing, 655 ends fail at SS, worst -111.4 ps, total -27,401.5 ps, in
ten classes. The table gives, for the worst path of each class, the logic
depth (cells after the launching flop), the cell delay and the wire delay in
ps.

=====================  =====================  ====  =======  ========  =====  ======  =====
Start unit             End unit               Ends  Worst    Total     Depth  Cell    Wire
=====================  =====================  ====  =======  ========  =====  ======  =====
u_fill                 u_fill                 65    -111.4   -3,814.0  25     1023.0  6.9
u_search.u_ctrl        u_search.u_ctrl        49    -111.1   -2,299.8  27     995.3   4.8
u_fit                  u_fit                  224   -104.2   -9,779.8  25     1023.8  8.8
u_moments              u_moments              105   -103.1   -4,241.7  22     1010.5  9.8
u_moment_store         u_fit                  123   -101.1   -4,470.6  32     1005.7  9.3
u_search.u_current     u_search.u_sad         38    -78.1    -926.7    19     971.1   10.3
u_search.u_sad         u_search.u_sad         32    -74.1    -1,525.1  23     966.0   5.1
u_search.u_ctrl        u_search.u_window      16    -43.0    -324.2    20     897.5   18.6
u_search.u_ctrl        u_search.u_vectors     1     -13.3    -13.3     17     892.8   21.9
u_search.u_sad         u_search.u_window      2     -3.3     -6.3      21     864.3   23.3
=====================  =====================  ====  =======  ========  =====  ======  =====

Every class is register to register inside the clock domain. No input port,
output port, macro end or clock-gate enable fails. At placement 532 ends fail,
worst -116.8 ps, total -18,748.0 ps, in nine classes: the same seven
arithmetic classes, a reset fan-out from ``u_core_reset`` into ``u_fit``
(-39.4 ps) and the vector store's macro pins (-35.3 ps), both of which
routing repair closed at 1,176 ps.

The worst paths show the cause. The weighting lane's multiply-add
(``u_fill.g_lane[0].u_lane.sum``) is a chain of 25 cells, 20 of them full
adders (``FAx1``) and majority cells rippling through the 18-bit sum, with
wire delay under 7 ps. The moment products, the fit's accumulations and
products, the search control's arm lengths (``ros_max_y``), the SAD tree and
the best-cost compare look the same: adders built as ripple chains with
partly RVT cells. Synthesis had mapped every one against 1,176 ps, where a
ripple adder met the period and took the least area. Wire delay is at most
23 ps on any worst path, so no class crosses the macro field, and no macro
move or useful skew is asked for.

2. Fix: synthesis mapped against 1,000 ps
=========================================

ECO 1's RTL was folded into ``rtl/`` first (commit ``e6388a4``). Synthesis
then maps it against the 1,000 MHz constraints, which is the project's
recorded choice of synthesis period (``SYNTH_SDC``). No RTL line changed for
timing, so every latency and both pipeline rules of specification section
3.5 stand as they were.

================================  ==================  ==================  ==================
Synthesized netlist               1.2 base, 1,176 ps  Folded, 1,176 ps    Folded, 1,000 ps
================================  ==================  ==================  ==================
Cells                             52,089              53,103              54,050
Standard-cell area                8,256.6 um2         8,332.7 um2         8,422.1 um2
Synthesis estimate, worst         --                  -157.5 ps at 1,176  -191.8 ps at 1,000
Utilization at floorplan          52.11%              --                  52.37%
================================  ==================  ==================  ==================

The synthesis estimate uses ideal clocks and fan-out wires before any repair.
The 1,000 ps mapping adds 89.4 um2 (1.1%) over the same RTL at 1,176 ps and
165.5 um2 (2.0%) over release 1.2's base, well inside the 612 um2 that the
floorplan check's band of 52 +/- 1% allows in the fixed core (RS-1). The
layout flow then places, builds the trees, repairs and routes against
1,000 ps (``SDC_FUNC``); its repair swaps cells to LVT where a path needs it.
The final layout holds 22,351 LVT and 52,405 RVT cells, against 15,664 and
56,495 in release 1.2.

3. Result, run by run
=====================

Two runs of the flow built the folded RTL against 1,000 ps. The first (commit
``d0edb7f``) met the period at every stage, and its 850 MHz sign-off passed
with +188.3 ps of setup at SS. Its abstract, however, had the south pins
16.32 um west of release 1.2's and the north pins 0.77 um west, because the
pin placer chooses each edge's position within its extent from the netlist.
The 1,000 MHz sign-off of that layout was stopped, and the second run (commit
``8ece3dd``) places every pin from ``flow/pin_positions.cfg``, a table
generated from release 1.2's final DEF, with each edge's order and extent
checked. The table gives the flow's own timing of both runs.

==============  ==================  ==================  ==================
Stage           Run 020, d0edb7f    Run 020, 8ece3dd    Note
                setup SS / hold FF  setup SS / hold FF
==============  ==================  ==================  ==================
Placement       +25.7 / -8.5 ps     +43.6 / -8.5 ps     ideal clocks
Global route    +33.4 / +14.9 ps    +32.5 / +15.0 ps    trees built
Detailed route  +43.6 / +12.4 ps    +46.6 / +9.5 ps     on its extraction
Final           +43.1 / +14.9 ps    +46.1 / +15.0 ps    after the ECO rounds
==============  ==================  ==================  ==================

The profile of the second run's final database (``make profile``, with the
bound raised to 150 ps of slack so that each class of section 1 shows) gives
the table below, against the same class in release 1.2 at 1,000 ps.

=====================  =====================  ============  ============  =====  ======
Start unit             End unit               1.2 worst     1.3 worst     Depth  Cell
=====================  =====================  ============  ============  =====  ======
u_fill                 u_fill                 -111.4        +46.1         20     869.6
u_search.u_ctrl        u_search.u_ctrl        -111.1        +70.6         18     859.5
u_fit                  u_fit                  -104.2        +49.8         22     869.4
u_moments              u_moments              -103.1        +51.3         24     853.1
u_moment_store         u_fit                  -101.1        +68.1         24     822.6
u_search.u_current     u_search.u_sad         -78.1         +85.8         16     785.3
u_search.u_sad         u_search.u_sad         -74.1         +56.1         23     847.3
u_search.u_ctrl        u_search.u_window      -43.0         over +150     --     --
u_search.u_ctrl        u_search.u_vectors     -13.3         +150.0        14     735.0
u_search.u_sad         u_search.u_window      -3.3          +113.0        18     753.7
=====================  =====================  ============  ============  =====  ======

No end fails; the worst is +46.1 ps in a weighting lane. Five classes that
did not fail in release 1.2 now come within 150 ps, the closest being the
vector store's macro pins (+61.8 ps) and the result stream's ``res_ready``
input into the output unit (+64.7 ps, its 400 ps budget included). The
accumulate and compare against the best cost still complete in one cycle.
Sign-off's figures of the second run's layout, at both grades, are in the
record of run 020.

4. Not done
===========

Nothing in the profile asked for an extra cycle of latency, a macro move or
useful skew, so none was tried. The three-attempt rule was not needed: the
first change met the period. The profile's classes are by the worst path to
each end; paths that share an end with a worse one are not counted apart.
