..
   ==========================================================================
   003_clock_trees.rst : clock trees with the SRAMs on the register tree
   ==========================================================================

###############################################
Run 003: clock trees and placement regions
###############################################

1. Cause
========

The clock-tree stage of run 002 met timing on its own estimates, but three
faults would have failed sign-off or cost hold buffers later.

* The tree builder took the 22 SRAM clock pins as sinks of the register
  tree and balanced nothing against them, and no limit bound skew or slew.
  ``clk_core`` reached its registers 303 to 380 ps after the port, with
  77 ps of skew and 152 ps of slew at the worst register pin.
* The detailed placer keeps every cell that is not a member out of a
  placement region. Clock leaves and hold buffers made for the fill, the
  moment lanes and the west logic were legalized outside their regions. One
  leaf of the fill stood 58 um below its 32 registers, and 2,223 clock pins
  had more than the 60 ps slew at the typical corner that sign-off allows.
* A leaf that drove a macro pin as well as its registers arrived 150 ps late
  at the macro.

2. Fix
======

The SRAM clock pins are taken off the net before the tree is built. After
it, each SRAM gets a ``BUFx12f`` fed from the net above its nearest register
leaf and placed beside that leaf, and an SRAM more than 30 um from any leaf
gets a ``BUFx4`` at its pin as well. The tree is built with ``-max_skew 30``,
``-max_sink_slew 50`` and buffers only. Every cell that the tree or a repair
adds, and that most of its loads share a region with, joins that region at
their centre before legalization. The constraints are read again with
``clock_tree_built`` set, so that the port budgets count from the mean
arrival, and setup and hold are repaired at SS and FF with a 15 ps hold
margin.

3. Results
==========

The table compares the stage before and after, on the same placed netlist
(the final row is after the floorplan change of run 005).

===============================  ===========  ===========  ===========
Figure                           Run 002      Fixed        Final
===============================  ===========  ===========  ===========
``clk_core`` latency at SS (ps)  303 - 380    308 - 344    347 - 391
Tree skew, builder's own (ps)    77.0         35.6         43.6
Worst register clock slew (ps)   152 (SS)     105 (SS)     105 (SS)
Clock pins over 60 ps at TT      --           2,223        0 (registers)
Setup WNS at SS (ps)             +45.7        +23.2        +7.6
Hold WNS at FF (ps)              +5.4         +14.1        +14.8
Hold buffers                     1,479        1,451        2,136
===============================  ===========  ===========  ===========

The builder reports::

    [INFO CTS-0901]  Latency 347.0 - 390.6 ps, skew 43.6 ps, largest slew at a register 105.4 ps
    [WARNING CTS-0912] The tree of clk_core has a skew of 43.6 ps, and routing may add 24.1 ps.
    regions: 363 new cells joined the region of their loads

The 105 ps figure is the builder's, at SS and before the leaves moved into
their regions. At TT with placement wires no register clock pin is over
60 ps; five tree-buffer inputs and two clock-gate outputs are, at up to
88 ps.

4. Open points
==============

* ``-max_skew 30`` was not reached: the builder kept 43 ps back for what
  legalization and routing add and stopped at 43.6 ps.
* Two chroma banks still arrive 70 to 110 ps after the register mean,
  because the nearest ungated leaf is 50 to 90 um from their pins.
* The first attempt adopted every cell without a region, the search logic
  too, and moved 2,993 cells to their loads. Only cells added in the stage
  are adopted now.
