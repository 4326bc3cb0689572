..
   ==========================================================================
   011_second_signoff.rst : whole sign-off run on the M7-strap grid
   ==========================================================================

##########################################
Run 011: second whole sign-off run
##########################################

1. Run
======

The layout of run 007 (M7 straps) went through the second ECO round of run
006 and ``make signoff`` with 4 cores, in 131 minutes. It is still the
netlist of commit ``7f9d596``: the RTL of the freeze (run 009) and its
testbench came in while the run was on its way.

2. Results
==========

The table compares the two whole runs.

===============================  ==================  ==================
Figure                           Run 008             Run 011
===============================  ==================  ==================
Setup WNS, func SS (ps)          +71.2               +82.9
Hold WNS, func FF (ps)           +4.0                +5.1
drc, beyond stock rules          22,993 markers      0
Router markers, opens, shorts    0, 0, 0             0, 0, 0
Slew over 320 ps at SS (pins)    9                   3
Static drop, VDD / VSS           0.64% / 1.23%       1.09% / 1.51%
Power (mW)                       160.6               160.3
Clock latency, mean at SS (ps)   358                 319
Clock arrival spread at SS (ps)  67.2                75.2
Port-register skew (ps)          20.1                46.7 (limit 58.8)
Clock slew at TT (ps)            30.5                28.8
Wire (um) and vias               935,805 / 952,960   921,879 / 888,372
Placed cells, utilization        78,214, 53.9%       78,460, 54.0%
===============================  ==================  ==================

The worst setup path is again in a fit lane, ``u_fit.g_lane[2].mul_a[0]``
to ``u_fit.g_lane[2].product[47]`` (+82.9 ps), then ``u_fit.solve_r[2]`` to
``u_fit.solve_r[59]`` (+84.1 ps). The worst hold paths at FF are the cache
return bits into the fill's response register, ``rc_rsp_data[219]`` to
``u_fill.response_data[206]`` (+5.1 ps).

3. Failures
===========

* ``electrical``: three pins over the slew limit at SS, worst
  ``rebuffer398/Y`` at 378 ps and ``hold14170/A`` at 335 ps. The ECO's
  limit repair on estimated wires stopped at the limit, and the routed wires
  came out up to 18% slower. The ECO now repairs with a 20% slew margin;
  that is not yet judged.
* ``gatesim``: the final netlist fails every bench run with "request offered
  in the first cycle after the core reset". The bench of the freeze expects
  the three-stage reset synchronizer, which this netlist does not hold.
* ``structure`` and ``crossings``: judged on this netlist against the
  entries for the frozen RTL.
* ``record``: no row in ``runs/signoff.csv``.
* Own checks: the clock arrival spread of 75.2 ps fails its 60 ps target.
  SLVT, the M7 reservation (16,186 signal segments), the start utilization,
  the outline, the insertion delay (319 ps) and the boundary registers
  (66.9 um at most) passed.

Not run: the layout of the frozen RTL.
