..
   ==========================================================================
   008_first_signoff.rst : first whole sign-off run of the routed block
   ==========================================================================

#######################################
Run 008: first whole sign-off run
#######################################

1. Run
======

``make signoff`` judged the layout of runs 005 and 006 (the grid with M7
bars) in 91 minutes, and then ran the project's own checks.
24 checks passed and five failed::

    SIGNOFF FAIL ogee_wpe (not signed off): 24 passed; failed: structure, crossings, drc, electrical, record

2. Results
==========

The table gives the layout figures of the run.

===============================  =========================================
Figure                           Value
===============================  =========================================
Setup WNS, func SS               +71.2 ps
Hold WNS, func FF                +4.0 ps (+38.4 at SS, +18.9 at TT)
Shift mode                       setup +5.90 ns, hold +4.0 ps
Clock latency, mean at SS        358 ps
Clock arrival spread at SS       67.2 ps
Port-register skew               20.1 ps (limit 58.8)
Clock slew at TT                 30.5 ps (limit 60)
Static drop                      0.64% VDD, 1.23% VSS (limit 3%)
Power                            160.6 mW, 139.4 mW of it in the macros
Router markers, opens, shorts     0, 0, 0
Wire                             935,805 um, 952,960 vias
Utilization                      53.9%
===============================  =========================================

The worst setup path runs inside a fit lane, from ``u_fit.g_lane[2].mul_a[1]``
to ``u_fit.g_lane[2].product[37]`` (+71.2 ps). The worst hold path at FF comes
from ``rc_rsp_data[231]`` into ``u_fill.response_data[217]`` (+4.0 ps), and
the shift-mode reset path of run 006 now has +38 ps at SS.

3. Failures
===========

* ``drc``: 22,952 V6 spacing and 41 M7 width markers in the grid's via
  arrays, mended in run 007.
* ``electrical``: 9 pins over the 320 ps slew limit at SS, all inputs of
  hold buffers that the ECO hung on a ``NOR2x1`` driving a region-store
  write pin 26 um away (``hold16243/A``, 429 ps). The ECO now mends limits
  again after its hold repair.
* ``structure``: 26 unread inputs (``ahb_htrans[0]``, ``ahb_hwdata[23]`` to
  ``[31]`` and others) need an ``[[allow]]`` entry or a change in the RTL.
* ``crossings``: 4,316 crossings without a ``[[crossing]]`` entry, the reset
  pins and the AHB-to-core handshakes among them.
* ``record``: ``runs/signoff.csv`` has no row; a run with ``--record`` writes
  it.

The project's own checks passed for SLVT (every netlist and the final DEF),
the M7 reservation (22,916 signal segments), the start utilization (52.12%),
the outline (1.248:1), the insertion delay (358 ps against 400) and the
boundary registers (at most 67.0 um from their pins, against 94). The clock
arrival spread failed its 60 ps target at 67.2 ps.
