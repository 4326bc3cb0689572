..
   ==========================================================================
   007_supply_grid.rst : M7 straps between the M6 and M8 supply straps
   ==========================================================================

###########################################
Run 007: supply grid through thin M7 straps
###########################################

1. Cause
========

The first whole sign-off run, on the layout of run 006, failed two rules of
the ASAP7 deck that stock blocks never break::

    fail rule/M7.W.2: 41 of 'Max. horizontal width of M7 : 640nm' at (143.96, 89.07) ...
    fail rule/V6.S.1-2-3: 22952 of 'Min. spacing between V6 : 45nm' at (262.46, 88.96) ...

The grid joined each M6 strap to the M8 strap right over it with one
stacked via. Both straps run east-west along the whole core, so the grid
builder made a single via array of 3 x 878 cuts, 283 um long: its M7 part
is a horizontal bar the width of the core (41 bars, one for each strap
pair), and it chose the wide V6 cut class (288 x 32 nm) with 34 nm between
cuts. The bars also blocked every M7 track every 5.4 um, which left M7 with
6% of its signal capacity in use.

2. Fix
======

The grid gains vertical M7 straps 32 nm wide, one track each, in pairs every
5.376 um. Each stands on a free M7 track (index 1 of each group of three
from the die edge), so the reserved tracks stay clear by a wire's spacing.
M6 joins M7 with a cut pitch of 0.078 um (46 nm between V6 cuts), M7 joins
M8 at 0.114 um. The reserved-track check now also fails on any M7 supply
strap within a spacing of a reserved track, and the floorplan check allows
supply on M7.

3. Results
==========

The table compares the layouts before and after the change, each after
detailed routing; the last three rows are from the whole sign-off runs
(runs 008 and 011).

================================  ===============  ==============
Figure                            Bars on M7       M7 straps
================================  ===============  ==============
M7 supply shapes                  41 bars, 283 um  106 straps
Global-route capacity (tracks)    8,830,454        8,971,196
Die above routable (global)       1.6%             3.6%
Placement WNS at SS (ps)          +77.8            +77.4
Global route WNS / hold (ps)      +49.5 / +14.8    +61.7 / +14.4
Detailed route, rounds / time     9 / 97 s         16 / 92 s
Router violations                 0                0
M7 signal segments                22,864           16,135
V6 spacing and M7 width markers   22,993           0
M7 signal wire (um)               52,206           126,127
Static drop, VDD / VSS            0.64% / 1.23%    1.09% / 1.51%
================================  ===============  ==============

4. Open points
==============

* The drop rose by about 0.4 points on each rail, since M6 now reaches M8
  at points every 5.376 um rather than along the whole strap.
* The specification names an M8 and M9 mesh over M6; it needs the M7
  straps.
