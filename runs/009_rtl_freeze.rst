..
   ==========================================================================
   009_rtl_freeze.rst : RTL changes after the first whole run, and freeze
   ==========================================================================

##########################################
Run 009: RTL changes and RTL freeze
##########################################

1. Cause
========

Run 008 failed ``crossings`` with 4,316 unlisted crossings, nearly all from
``rst_core_n``::

    fail reset/rst_core_n: rst_core_n reaches u_fill.u_lane_gate.u_icg.ENA,
    which is no flip-flop ... and 4575 more

Two faults stood behind it. The port handshake registers took the reset
synchronizer's first stage, which can be metastable. And synthesis mapped the
core reset's test-mode select as an ``OA222`` with a consensus term, so that
``test_mode`` at 0 no longer blocked the pin in the netlist. The four-state
run of run 010 also found three RTL assertions that fired while the reset
was still unknown.

2. Fix
======

* ``wpe_reset_sync`` has three stages. The port handshake registers take the
  second stage and the rest of the domain the third, so the handshakes are
  still low from the edge on which the domain enters reset. The pin's test
  term is a kept gate, and synthesis keeps the module's borders.
* The RTL assertions stay off until the reset is a known 0.
* The testbench's reset window follows the third-edge timing, and it now
  drops the core pin in test mode and expects the port handshakes low at
  the next edge. A mutant that cut that test term had survived before.
* ``signoff/ogee_wpe.toml`` lists the reset, synchroniser and qualified
  crossings and the unread input bits with their reasons.
* The core clock and reset pins move to the north edge, as planned.

3. Results
==========

The figures were taken on the RTL of commit ``9e1fc4b``, with the flow run
through placement in a build folder of its own on the grid before run 007.

==================================  =============  ============================
Check                               Run 008        After the changes
==================================  =============  ============================
structure                           fail (26)      pass (26 listed)
crossings                           fail (4,316)   pass (on the placed netlist)
bench, eight runs                   pass           pass, strip cycles 57,557
coverage, lines and branches        99.5%, 98.5%   pass
mutants, all and control            26/30, 19/20   pass
placed setup WNS at SS              +51.1 ps       +81.3 ps
==================================  =============  ============================

The same RTL on the grid of run 007 and the new pin order (commit
``6629671``, the CI run from a clean clone) placed at +63.4 ps of setup at SS,
TNS 0, 53.2% utilization, and passed the floorplan check's 180 rules.

Not run on the changed RTL: routing, extraction and the whole sign-off run.
These are the next layout work.

4. Freeze
=========

The RTL is frozen at commit ``9e1fc4b``. From then on an RTL change needs a
reason from a report, a review or a failing test, and its commit message
gives it.
