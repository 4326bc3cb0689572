..
   ==========================================================================
   specification.rst : Ogee-WPE block specification
   ==========================================================================

#########################
Ogee-WPE specification
#########################

1. Design
=========

Ogee-WPE is the weighted-prediction estimator of the 2160p60 contribution
encoder. It is one flat block, ``ogee_wpe``, in ASAP7 with RVT and LVT cells
only, clocked at 850 MHz (1,176 ps) at the slow corner. It holds about 52,000
standard cells and 22 SRAM macros. A faster speed grade runs the same layout
at 1,000 MHz (1,000 ps), cycle for cycle as at 850 MHz, so that a strip of
57,557 cycles takes 57.6 us in place of 67.7 us (section 11).

The encoder codes each 4:2:2 picture as four 1920x1080 quadrant slices. A
quadrant is coded as 1920x1088 and is walked in 34 strips of 960x64: the left
half from top to bottom (strips 0 to 16), then the right half (strips 17 to
33). Strip ``s`` covers quadrant columns ``960*(s div 17)`` to ``+959`` and rows
``64*(s mod 17)`` to ``+63``. A strip holds 240 blocks of 16x16 in 60 block
columns of 4 block rows, and 15 regions of 64x64.

For each quadrant and reference the block runs three phases, each as one or
more jobs started over AHB:

1. Unweighted pass. For every strip, the window is filled unchanged, every
   block is searched with the adaptive rood-pattern search, its first vector
   and cost go out on the result stream, and the matched Y, Cb and Cr pixels
   are added into the moments of the block's region.
2. Fit. Once the unweighted pass has covered the quadrant, a least-squares
   weight and offset are fitted for each component over the measured regions,
   regions with a large residual are rejected, the fit is repeated, and the
   result is clamped to the codec's ranges. The three parameter records go out
   on the result stream and the luma parameters are kept for the weighted pass.
3. Weighted pass. For every strip, the first vectors are fetched back through
   the cache port, the window is refilled through the weighting lanes with the
   fitted luma weight and offset, and each block is refined with the unit rood
   from its first vector.

Every search and fit therefore uses the slice's own table. Search, moments and
fit use bits [9:2] of each 10-bit sample, called the 8-bit sample below.

2. Jobs and context
===================

A job is one pass over a run of consecutive strips of one quadrant against one
reference, optionally followed by the fit. Its fields are written to the job
registers (``doc/interface.rst``, section 4) and captured by the core when the
job starts.

Job control keeps a context register in the core domain: the quadrant, the
reference, the next strip of the unweighted pass, and whether the last fit
belongs to this quadrant and reference. A core reset clears it.

* An unweighted job continues the context when its quadrant and reference
  equal the context's and its first strip is the context's next strip. A job
  that does not continue the context first clears the region store (256
  cycles) and marks the last fit invalid.
* At the start of a strip, the vectors of the strip directly above are used as
  neighbours only when the stored bottom row holds that strip in the same
  quadrant and reference, stored by the unweighted pass with no weighted job
  of one strip or more since, the strip is neither 0 nor 17, and the strip is
  not the job's first or the job continues the context. A weighted job loads
  its fetched vectors over the stored bottom row, and one of no strips loads
  nothing. Otherwise the top block row has no neighbours above it.
* A weighted job leaves the context, the region store and the fit unchanged.
* A fit uses every region measured since the store was last cleared.
* A weighted job needs a valid fit of its own quadrant and reference.
  Otherwise it is rejected: no request or record is made and the status shows
  REJECTED.

3. Search
=========

3.1 Vectors, range and cost
---------------------------

A vector ``(x, y)`` is a displacement in luma pixels, each component a 7-bit
signed value. The search range is -32 to +32 in both components, inclusive.
The cost of a vector is the sum of absolute differences over the 16x16 block
between the current 8-bit samples and the reference window's samples displaced
by the vector. Samples outside the picture take the value of the nearest
sample inside it (section 4.2), so every vector in range has a cost. The
largest cost is 65,280, held in 16 bits.

Candidates are compared in the order they are evaluated. A candidate replaces
the best one only when its cost is strictly lower, so among equal costs the
first evaluated wins. Re-evaluating a point can never change the result, and
the block skips such points only to save cycles.

3.2 Region of support and predictor
-----------------------------------

Blocks are searched in block-column order, top to bottom within a column, so
that the window slides once per strip. Block ``(c, r)`` (column 0 to 59, row 0
to 3) has block index ``4c + r``. This is also the order of the result records.

The predictor ``P`` is the first vector of the left block ``(c-1, r)``, or
(0, 0) when that block is absent. The region of support (ROS) differs from the
paper's, because in block-column order the above-right block has not been
searched yet in block rows 1 to 3 (Biswas et al., "A High-Speed VLSI
Architecture for Motion Estimation Using Modified Adaptive Rood Pattern Search
Algorithm", section 2). The table lists the ROS of each block row.

==========  ==========================================================
Block row   ROS blocks
==========  ==========================================================
0           left, above, above-left and above-right (from the strip above)
1, 2        left, above, above-left and below-left
3           left, above and above-left
==========  ==========================================================

A block is absent when it lies outside the strip's 60 columns, when it is in
the strip above and that strip is not used (section 2), or at the picture
edge. The left neighbour of column 0 is always absent, in the right half too.

The arm lengths are ``Tx = (max(x) - min(x) + 1) >> 1`` and
``Ty = (max(y) - min(y) + 1) >> 1`` over the first vectors of the present ROS
blocks. With no ROS block present, ``Tx = Ty = 2``.

3.3 First search
----------------

The adaptive rood pattern (ARP) evaluates these candidates in this order.

======  =====================  =========================================
Order   Candidate              Skipped when
======  =====================  =========================================
0       ``P``                  never
1       ``P + (0, -Ty)``       ``Ty = 0``
2       ``P + (+Tx, 0)``       ``Tx = 0``
3       ``P + (0, +Ty)``       ``Ty = 0``
4       ``P + (-Tx, 0)``       ``Tx = 0``
5       ``(0, 0)``             ``P = (0, 0)``
======  =====================  =========================================

A candidate outside the search range is skipped. The best point of the ARP
becomes the centre ``C`` of the unit rood (URP), whose candidates are
``C + (0, -1)``, ``C + (0, +1)``, ``C + (+1, 0)`` and ``C + (-1, 0)``, in this
order. Candidates outside the range, and points evaluated in the previous step
or equal to its centre, are skipped. After a step, the search ends if the
centre is still the best point, or if ``URP_LIMIT`` steps have run (SEARCH
register, default 8, and 0 runs no step). Otherwise the best point becomes the
next centre.

Early termination: after each candidate's cost is known, in candidate order,
the search ends at once if the best cost is below ``THRESHOLD`` (SEARCH
register, default 512; 0 disables it). Candidates after that one are not
evaluated, even if their reads were already issued.

3.4 Second search
-----------------

In the weighted pass, each block's centre starts at its first vector, which is
evaluated on the weighted window. The unit rood then runs as in section 3.3,
with the same ``URP_LIMIT`` and ``THRESHOLD`` rules. The result is the second
vector and its cost.

3.5 Pipeline rules
------------------

SAD is taken over 4x8 patches, 32 pixels a cycle, so a candidate takes eight
reads: row quads 0 to 3, and within each the left then the right half. The
read pipeline is: address register, bank read, bank output register, wire
register, aligner, absolute differences, two adder-tree stages, and the cost
register. Two rules are fixed.

1. The partial-cost accumulate and the compare against the best cost complete
   in one cycle. A candidate whose partial cost reaches the best cost is
   abandoned, and its reads that have not yet been issued are dropped.
2. A dependent refinement step issues its first window read at most 10 cycles
   after the previous step's last read.

Assertions in the RTL check both in every testbench run.

4. Memories and fill
====================

4.1 Window and buffers
----------------------

Every SRAM is an ASAP7 fakeram behind a wrapper at exactly its size, with its
read data registered next to the macro.

=================  =====  ===================================================
Macro              Count  Use
=================  =====  ===================================================
fakeram_256x64     8      Luma window, bank {row[1:0], word column[0]}
fakeram_256x128    4      Chroma window, Cb and Cr, even and odd groups
fakeram_256x128    6      Region moments, two banks per component
fakeram7_64x256    2      Current-block buffers, double-buffered by column
fakeram7_64x28     2      Vector store
=================  =====  ===================================================

The luma window is 128 rows by 128 columns: strip rows -32 to 95 and eight
16-column groups used as a ring. A word holds 8 pixels of one row. Word column
``w`` (0 to 15) of window row ``v`` is in bank ``{v[1:0], w[0]}`` at address
``{v[6:2], w[3:1]}``, so any unaligned 4x8 patch reads in one cycle from all
eight banks. The fill gathers the four beats of rows 4k to 4k+3 of one group
and writes all eight banks in one cycle. A luma bank is never written and read
in the same cycle. A pass takes 64 groups (strip columns -32 to 991), 8,192
luma beats and 2,048 window write cycles.

The chroma window holds 64 chroma columns (four groups of 16 samples) by 128
rows for each of Cb and Cr. Even and odd groups are in separate banks, so an
8-sample row at any offset reads in one cycle. A pass takes 32 groups of each
component, 8,192 beats.

A current-block buffer word is one 4x8 luma patch, or two rows of the block's
8x16 Cb and Cr samples (Cb row 2k, Cb row 2k+1, Cr row 2k, Cr row 2k+1, eight
samples each). A block takes 8 luma and 8 chroma words, and a buffer holds the
four blocks of one block column. A chroma beat spans two block columns, so the
half that does not belong to the column is dropped and fetched again for the
next column. The unweighted pass fetches 11,520 current beats and the weighted
pass 3,840 (luma only).

The vector store holds the bottom block row's first vectors of the strip above
and of the current strip in the unweighted pass, and the 240 first vectors of
the strip, fetched back, in the weighted pass.

4.2 Fill
--------

The fill issues one request a cycle at most, each for one beat: 16 samples of
one row of one component. A column group outside the picture is requested at
the nearest edge group and every sample of the beat takes the edge sample
(sample 0 on the left, sample 15 on the right). A row outside the picture is
requested at the nearest edge row. Rows 1080 to 1087 of the coded quadrant
therefore repeat row 1079. The cache only sees legal addresses.

The return buffer has 16 entries. A picture beat takes one entry and a vector
beat two, so the buffer holds 16 picture beats or 8 vector beats. The fill
never has more requests outstanding than the buffer has free entries, so
``rc_rsp_ready`` stays high except in reset.

Tag 0 is reserved for a flush. After every core reset the fill sends one
request (tag 0, quadrant 0, reference 0, luma, row 0, group 0) and drops every
beat until a beat with tag 0 returns. Only then does a job start. Jobs take
tags 1, 2 and 3 in turn, and the fill drops a beat whose tag is not the
running job's. Beats of the old job that return after a core reset are
therefore dropped whatever the AHB side did.

4.3 Weighting lanes
-------------------

Sixteen lanes take the 8-bit samples of a beat in one cycle. In the unweighted
pass and for the current picture they pass samples unchanged. In the weighted
pass each reference luma sample ``x`` becomes

``p = clip(((x * w + round) >> d) + o, 0, 255)``, with ``round = 1 << (d-1)``
for ``d > 0`` and 0 for ``d = 0``,

where ``w``, ``o`` and ``d`` are the luma weight, offset and log2 denominator of
the last fit. The weight is a 9-bit signed value.

5. Moments
==========

After a block's first search, the matched luma block (16x16 at the first
vector ``(x, y)``) is read again through the aligner, and the matched chroma is
read from the chroma window at ``(8c + (x >> 1), 16r + y)`` for 8 columns and
16 rows, with an arithmetic shift. The current pixels come from the
current-block buffer. With ``x`` the reference and ``y`` the current sample,
the block's sums of ``x``, ``y``, ``x^2``, ``y^2`` and ``xy`` are added to its
region's totals for each component. ``MOMENT_LANES`` lanes each take one pixel
pair a cycle.

A region word holds, low bit first: Σx (20 bits), Σy (20), Σx² (28), Σy² (28),
Σxy (28) and a measured bit (bit 124). A region is written once, when its last
block column is done. Region ``R = 15 * strip + (c >> 2)`` of component ``k``
is in bank ``2k + R[8]`` at address ``R[7:0]``. A luma region holds 4,096
pixel pairs and a chroma region 2,048.

6. Fit
======

The fit visits all 510 region slots of each component in every run, spending
the same number of cycles on each. For one component with log2 denominator
``d`` and region size ``n``, over a set of regions:

* ``M`` regions, ``N = M * n``, and the sums ``Sx``, ``Sy``, ``Sxx``, ``Syy``,
  ``Sxy``.
* ``den = N*Sxx - Sx*Sx`` and ``num = N*Sxy - Sx*Sy``.
* ``rnd(p, q)`` for ``q > 0`` is ``sign(p) * floor((2|p| + q) / (2q))``, round
  half away from zero.
* ``w = rnd(num << d, den)`` and ``o = rnd((Sy << d) - w*Sx, N << d)``.
* The weight is clamped to ``(1 << d) - 128`` .. ``(1 << d) + 127`` before the
  offset is formed from it, and the offset is then clamped to -128 .. 127. The
  codec codes the weight as a difference from unity, so unity (``1 << d``) is
  always in range.

Degenerate cases: with ``M = 0``, ``w = 1 << d`` and ``o = 0`` (flag EMPTY).
With ``den = 0``, ``w = 1 << d`` and ``o = rnd(Sy - Sx, N)`` (flag FLAT).

The first pass sums every measured region and solves for ``w1``, ``o1``. The
second pass forms each measured region's scaled residual

``E = (Syy << 2d) + w1^2 * Sxx + ((o1^2 * n) << 2d) - ((w1 * Sxy) << (d+1))
- ((o1 * Sy) << (2d+1)) + ((w1 * o1 * Sx) << (d+1))``

from its own sums and the clamped first result, which is ``2^(2d)`` times its
squared residual. The region is
rejected if ``E > (LIMIT * n) << 2d``, with ``LIMIT`` the mean squared residual
limit (FIT register, default 64). The kept regions are summed and solved again.
If every region is rejected, the first result is kept (flag REJECTED), and
both counts in the record give the measured regions. Each
parameter record gives the weight, offset, the number of regions in the final
fit and the number rejected.

7. Result stream
================

Records leave in the order their work completes: the 240 vector records of a
strip in block order, the three parameter records (Y, Cb, Cr) after the fit,
and one job record at the end of every job that is not aborted. The formats
are in ``doc/interface.rst``, section 3.

8. Throughput
=============

A 960x64 strip against one reference must complete in at most 75,000 core
cycles, counting its unweighted pass, its weighted pass and one whole fit.
The figure is taken on quadrant 0 against reference 0. The testbench
measures each pass on the second strip of a back-to-back job,
from the last vector record of the first strip to the last vector record of
the second, and the fit from the last vector record of the unweighted job to
its third parameter record. It prints ``FIGURE strip_cycles N`` with ``N`` the
sum of the two passes and the fit. The cycle model shows the budget before the RTL.

The workload is the picture below, with the cache returning one beat a cycle,
12 cycles after the request is accepted. A sample at quadrant column ``x`` and
row ``y`` of quadrant ``q`` is computed as follows.

* ``x`` and ``y`` are first clamped to the quadrant (0 to 1919 for luma, 0 to
  959 for chroma, 0 to 1079 for rows).
* Picture coordinates are ``X = x + 1920 * (q mod 2)`` for luma,
  ``X = x + 960 * (q mod 2)`` for chroma, and ``Y = y + 1080 * (q div 2)``.
* ``tri(t)`` is ``t mod 256`` if that is below 128, else ``255 - (t mod 256)``,
  and ``h(X, Y, k) = ((X * 2654435761 + Y * 40503 + k * 97) mod 2^32) >> 27``
  (0 to 31). Every ``mod`` gives a result from 0 up, also for negative
  arguments, as 32-bit two's complement arithmetic does.

The table gives the base functions and the pictures built from them.

=====================  =========================================================
Function or picture    Value (10 bits)
=====================  =========================================================
``baseY(X, Y)``        ``2*(tri(3X+Y) + tri(X+5Y) + tri(2X+3Y)) + h(X,Y,0)``
``baseCb(X, Y)``       ``256 + tri(2X+Y) + h(X,Y,1)``
``baseCr(X, Y)``       ``384 + tri(X+2Y) + h(X,Y,2)``
Reference ``r``, Y     ``baseY(X + 4r, Y)``
Reference ``r``, Cb    ``baseCb(X + 2r, Y)``
Reference ``r``, Cr    ``baseCr(X + 2r, Y)``
Current Y              ``min(1023, (baseY(X-3, Y+2) * 7 >> 3) + 24 + (h(X,Y,3) >> 2))``
Current Cb             ``min(1023, baseCb(X-1, Y+2) + (h(X,Y,4) >> 3))``
Current Cr             ``min(1023, baseCr(X-1, Y+2) + (h(X,Y,4) >> 3))``
=====================  =========================================================

The current picture is reference 0 moved by (3, -2) with a fade of 7/8. The
fade makes plain SAD prefer other vectors for many blocks, so the first search
takes about 12 candidates a block, and the fit's luma weight lies above 7/8
of unity (61/64 at ``d = 6`` over strips 0 and 1). Two more pictures serve the fit's special cases. In
the scene cut, the current Y is ``2*(tri(7X+2Y) + tri(3X+11Y)) + h(X,Y,5)``
and the rest is the workload's. In the flat picture every reference sample is
512 and the current picture is the workload's.

9. Clocks, resets and test
==========================

``clk_core`` runs at 850 MHz, or at 1,000 MHz in the faster grade, and
``clk_ahb`` at 400 MHz. They are asynchronous.
Configuration is written in the AHB domain and captured by the core at the
start of a job, while writes to it are refused. Start and done cross by
four-phase request and acknowledge handshakes, and the AHB side sees the
core's reset state through a synchronizer. A reset of either domain can end a
handshake but never start a job.

Each domain's reset is synchronized on both edges by ``wpe_reset_sync``: the
internal reset asserts at the third clock edge after the pin falls and
releases at the third edge after it rises, so every register, the handshake
outputs included, changes on a clock edge. The port handshake registers take
the second stage of the synchronizer, one edge ahead of the rest, so that they
are low from the edge on which the domain enters reset. The clock must run
for at least four cycles while the pin is low. In ``test_mode`` the pin drives
the internal reset directly.

* A core reset alone ends the job (the AHB side shows ABORTED), stops
  requests, clears the engine and the context, and invalidates the region
  moments. The AHB registers keep their values.
* An AHB reset alone returns the registers to their defaults. A running job
  finishes with the configuration it captured, and its job record still goes
  out, but the AHB side shows neither BUSY nor DONE for it.

All registers use a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. The two modes are ``func`` (both clocks at speed,
``scan_en`` and ``test_mode`` at 0) and ``shift`` (both clocks at 100 MHz,
``test_mode`` at 1). In ``shift`` the scan enable is timed as an input with
30% of the period, so that its tree into every SE and TE pin and the capture
cycle after a shift are timed with the shift paths. Every flop except the reset
synchronizers is a scan flop, in eight chains: seven on ``clk_core`` and one
on ``clk_ahb``, balanced in length within each clock.

Clock gates are ASAP7 ICG cells, with the test enable of every gate on
``scan_en``. The RTL places them behind ``wpe_clock_gate`` for the fill lanes,
each of the fill's 16 return-buffer entries, the search datapath, moments,
fit and output, and for the current word and the two halves of the reference
word of each of the moment unit's four item entries. These entry gates run on
the ungated clock, with the moment unit's enable folded into theirs. Synthesis adds a gate on every other bank of flops that share
a load enable, from 3 to 16 flops a gate, and never behind a gate of the RTL,
so that no clock path passes two gates. Two banks keep their hold
multiplexers: the best-cost register, whose enable is the accumulate-and-compare
result of the same cycle, and the AHB read data, whose enable comes from the
AHB ports.

10. Floorplan
=============

The outline is a rectangle of 1.25:1, sized for 52% utilization from the
synthesized netlist. The table gives the derivation from the netlist of run
015 (release 1.1, with the bank clock gates), which ``flow/outline.py`` wrote
into ``flow/outline.tcl``. Later releases keep that core: the netlist of
release 1.3, mapped against 1,000 ps, starts at 52.37% in it (run 019). Release 1.0's core was 282.96 x 226.80 um, from
the netlist of run 001b.

===============================  ==============
Item                             Value
===============================  ==============
Standard cells at scan size      9,262.4 um2
Taps, estimated                  182.6 um2
Macros (22)                      22,950.5 um2
Total                            32,395.5 um2
Core at 52.0%                    62,299 um2
Core, on the row and site grid   279.936 x 222.480 um, 824 rows
Utilization of that core         52.02%
Die, with a 2.16 um margin       284.256 x 226.800 um
===============================  ==============

The floorplan follows the data flow from the north edge to the south edge.

* The eight luma banks stand in two walls of four, flush with the north edge.
  The banks of a wall stand 0.48 um (ten M4 pitches) apart, so that the
  lowest read pin of the upper bank can be reached past the lower bank's M4
  obstruction, and a wall is 169.44 um tall. The west wall is mirrored (MY) so that its pins face east, and
  the east wall (R0) faces west. The channel between them is the search spine,
  111.6 um wide (113 um at release 1.0): the fill and weighting lanes at its north end under the
  ``rc_`` pins, then the aligner and SAD tree, then the search control.
* The two current-block buffers sit side by side at the south end of the spine,
  inside the luma band, with their pins toward the SAD tree. The spine must
  be at least two buffer widths and three 14 um pin channels wide (108.5 um),
  because the lowest luma banks' pins face the buffers.
* The four chroma banks form facing walls east of the spine, with the moment
  lanes in the channel between them.
* The six region SRAMs stand along the south-east edge, with the fit beside
  them and the output unit at the south centre under the ``res_`` pins.
* The AHB slave, the crossings and job control sit on the west side, under
  the ``ahb_`` pins. The scan and test pins are on the east edge.

Every macro is R0 or MY and lies on the manufacturing grid. Channels that carry
pins are at least 14 um wide. The pin order is in ``flow/pin_order.cfg``.
Release 1.1 fixed the footprint, so from release 1.3 every signal pin is
placed at its position in ``flow/pin_positions.cfg``, a table generated by
``scripts/pin_table.py`` from release 1.2's final DEF. The floorplan stage
checks that each edge holds its own pins, inside its extent and in the order
of ``flow/pin_order.cfg``.

Signals route on M1 to M7. Every third M7 track is blocked for the chip's
video buses across the whole block (1,497 tracks). M8 and M9 carry only
power. The grid runs from the M1 rails through M5 straps every 1.35 um and M6
straps every 5.4 um, then through pairs of one-track M7 straps every 5.376 um
on free tracks, to an M8 and M9 mesh every 10.8 um, with the block's supply
pins on M9. The M7 straps keep the V6 cuts apart (run 007) and a wire's
spacing from every reserved track. The M5 straps run across the macros onto their M4 supply
pins. At the usual 5.4 um M5 pitch the drop reached 9.2%, against the 3%
limit.

10.1 Spare cells
----------------

Spare cells in the base layers let a late functional fix be made in the metal
layers alone. They stand in islands of one fixed mix, chosen for the fixes that
control logic of this kind needs: a changed enable, select or decode, a new
register bit, and a stronger driver for a rerouted net. The table gives one
island.

============  ========================  =====  ==========================================
Kind          Cell                      Count  Use
============  ========================  =====  ==========================================
Inverter      INVx2, LVT                3      polarity of a term, a flop's QN
NAND2, NOR2   NAND2xp5, NOR2xp33, LVT   2 + 2  AND and OR terms, decodes
AOI21, OAI21  AOI21xp5, OAI21xp5, LVT   2 + 2  hold-or-load terms of a register bit
AOI22         AOI22xp5, LVT             1      a 2:1 select with one inverter
XOR2          XOR2xp5, LVT              1      a compare or parity bit
Buffer        BUFx4, LVT                1      drive for a long new net
Scan flop     SDFHx1, RVT               1      a new register bit, of the chains' type
Tie           TIELOx1, RVT              1      holds every input of the island low
============  ========================  =====  ==========================================

The logic spares are LVT, so that one can take the place of a cell on a core
clock path without losing speed. An island is one row 5.292 um wide with the
tie first, and holds 15 spares and 10.3 um2 of cells.

Islands stand on a square grid of 32.4 um pitch across the core, so that no
point lies more than 32.4 / sqrt(2) = 22.9 um from a grid point. Each grid
point takes the nearest free site within half a pitch. Free sites lie outside
every memory and its 1.08 um halo, outside a 4 um strip along each memory's
pin edge, outside every placement blockage, and wholly inside or outside each
placement region. The strip is narrower than a 14 um pin channel, because the
moment lanes and the fit lanes are placed in pin channels and need spares
among them. After the first placement, a register that is still more than
24 um from an island gets an island at the free site nearest to it. Every
register must lie within 25 um of the centre of a whole island on the final
layout (``scripts/spare_distance.py``).

The islands are placed after the timing-driven global placement, after the
scan chains are stitched, so that no spare flop joins a chain. Every island
cell is FIXED, and an island inside a placement region joins that region,
because the detailed placer moves every cell that is not a member out of it.
The logic spares and the tie nets are dont_touch. The spare flops are not,
because the clock-tree builder stops on a dont_touch flop; their clock,
scan-enable, scan-in and data pins are tied, so they are no sink of a clock
tree. Every stage of the flow checks before it saves its database that every
island is whole and that each spare has its own cell, every input on its tie
and no output read. The scan and floorplan checks leave out the spare flops
whose clock is still tied, and print how many they left out.

11. Timing budget
=================

The layout is built against the 1,000 MHz grade and signed off at both
periods at SS, 0.63 V and 100 C. The table derives the time left for logic
and wire in one register-to-register stage.

======================================  =========  =========
Item                                    850 MHz    1,000 MHz
======================================  =========  =========
Period (ps)                             1,176      1,000
Setup uncertainty                       -35        -35
Clock-to-output of a scan flop          about -84  about -84
Setup of a scan flop                    about -22  about -22
Clock arrival spread with 5% OCV        about -15  about -15
Left before the data derate             1,020      844
After the 5% late data derate           about 970  about 805
Into a fakeram pin (10% derate)         about 940  about 765
======================================  =========  =========

The spread row is that between the launch and capture registers of one
stage. Over the whole ``clk_core`` tree the arrival spread at SS is held to
about 5% of the period, which is the bound that sign-off puts on registers of
port paths around their mean arrival: 60 ps at 850 MHz and 50 ps at
1,000 MHz. The insertion delay is held to 400 ps in both grades, so that a
parent balances its tree to the block as at release 1.2.
``scripts/check_targets.py`` checks both targets after each grade's sign-off.

Synthesis maps the RTL against 1,000 ps. Every stage is planned at no more
than about 760 ps of logic and wire at placement at that period, to leave
room for routing. The bank read, the wire to the aligner and the aligner each
have their own stage. The pipeline and its latencies are those of the
850 MHz design, so the firmware and the cycle model serve both grades.

Port budgets follow from the interface delays. The chip keeps its share of
the core period outside the block: 45% on the cache ports and 40% on the
result stream. The table gives the time left inside the block.

======================  ======================  ======================
Path                    850 MHz                 1,000 MHz
======================  ======================  ======================
Cache port              1,176 - 530 - 35 = 611  1,000 - 450 - 35 = 515
Result stream port      1,176 - 470 - 35 = 671  1,000 - 400 - 35 = 565
AHB port (400 MHz)      2,500 - 1,250 - 35      2,500 - 1,250 - 35
                        = 1,215                 = 1,215
======================  ======================  ======================

The handshake inputs that drive enables and the AHB address decode are the
only port paths with logic, and they are held to these figures. In ``shift``
both clocks run at 100 MHz and the scan ports take 30% of that period.

Hold is met at SS and FF with 10 ps of uncertainty. The fakeram views are
typical only and carry a 10% derate at every corner.

12. Units
=========

Every unit is one module in one file. ``wpe_search_core`` groups the search
datapath units so that the top level stays short. The table lists the units in
the order of the data flow.

=====================  ===========================================================
Unit                   Function
=====================  ===========================================================
``wpe_ahb_regs``       AHB-Lite slave, register file, interrupt
``wpe_cdc``            start, done, status and counter crossings
``wpe_job_ctrl``       job and strip sequencing, context, fit start, job record
``wpe_fill``           requests, flush, return buffer, clamp, window, current and
                       vector writes
``wpe_weight_lane``    multiply, round, offset and clip of one sample (x16)
``wpe_search_core``    groups the units below
``wpe_window``         eight luma and four chroma banks, bank and address mapping
``wpe_current_buf``    the two current-block buffers
``wpe_vector_store``   the two vector store macros
``wpe_aligner``        wire register and 4x8 patch selection from 4 rows of 16
``wpe_sad``            32 absolute differences, adder tree, accumulate and compare
``wpe_search_ctrl``    predictor, ROS, arm lengths, candidates, skips, URP, stop
``wpe_moments``        matched-block moments over ``MOMENT_LANES`` lanes, regions
``wpe_moment_lane``    x, y, x², y² and xy of one pixel pair
``wpe_moment_store``   the six region SRAMs and their clear
``wpe_fit``            region sums, multiplier, divider, rejection, refit, clamp
``wpe_out``            record merge and the two-entry output stage
``wpe_sram_*``         macro wrappers with registered read data
``wpe_clock_gate``     ICG cell with scan enable
``wpe_sync``           two-stage synchronizer
``wpe_reset_sync``     reset synchronizer with test bypass
=====================  ===========================================================

12.1 Strip commands
-------------------

Job control starts each strip with a one-cycle ``strip_start`` and holds
``strip_cfg`` steady until every unit has pulsed its ``strip_done``. The fill,
the search datapath and, in the unweighted pass, the moments each pulse
``strip_done`` once. Strips of one job do not overlap. After a core reset the
fill raises ``ready`` once the flush beat has returned, and no strip starts
before that.

12.2 Window and buffer flow control
-----------------------------------

Producers and consumers of the window and buffers exchange counts that start
at 0 with each strip. The fill reports ``luma_groups_written`` (0 to 64),
``chroma_groups_written`` (0 to 32) and ``current_columns_written`` (0 to 60).
The search datapath reports ``luma_groups_released`` and
``current_columns_released`` and the moments ``chroma_groups_released``.

* Block column ``c`` needs luma groups ``c`` to ``c + 4`` and current column
  ``c``. It releases luma group ``c`` and current column ``c`` once its last
  read, moment items included, has been issued.
* The fill may write luma group ``g`` only when ``g < released + 8``, chroma
  group ``h`` only when ``h < released + 4``, and current column ``k`` only
  when ``k < released + 2``. Current column ``k`` goes to buffer ``k mod 2``.
* In the weighted pass the fill delivers the 15 vector beats first, and the
  search datapath takes each one with ``vbeat_ready`` before any window group
  of the strip is written.

Luma group ``g`` holds strip columns ``16(g-2)`` to ``16(g-2)+15`` in ring slot
``g mod 8`` (word columns ``2(g mod 8)`` and ``2(g mod 8)+1``). Chroma group
``h`` holds strip chroma columns ``16(h-1)`` to ``16(h-1)+15`` in slot
``h mod 4``, in bank ``{Cr, h[0]}`` at address ``{v[6:0], h[1]}``. Window row
``v`` is strip row plus 32. A current buffer address is
``{block row, word}``, with luma word ``2q + half`` for row quad ``q`` and
chroma word ``8 + k``.

12.3 Bank arbitration
---------------------

Window writes take priority and are announced one cycle ahead. When
``lwin_wreq`` is high in cycle ``t``, the fill writes all eight luma banks in
cycle ``t + 1`` and the search datapath presents no luma read in that cycle.
``lwin_wreq`` is never high in two consecutive cycles, which keeps the
dependent-step bound. ``cwin_wreq`` does the same for one chroma bank and the
moments' chroma reads.
A chroma read presented in cycle ``t`` returns Cb and Cr data, two groups of
each, with ``crd_data_valid`` in cycle ``t + 2``.

12.4 Moment items
-----------------

After each first search the search datapath sends the block's 8 luma patch
pairs and 8 current chroma words to the moments as items, with the block's
column, row and vector. At most 4 items may be outstanding: each
``mom_item_credit`` pulse returns one.
