..
   ==========================================================================
   012_release_signoff.rst : make signoff from a clean checkout
   ==========================================================================

##############################################################
Run 012: make signoff from a clean checkout of the frozen RTL
##############################################################

1. Run
======

A clean clone of commit ``bd47789`` (frozen RTL of ``9e1fc4b``, the clock-gate
move of ``2fd3fe9``, the ECO's 20% slew margin of ``f1e0e9b``), with an empty
``build/``, ran ``make signoff SIGNOFF_RECORD=--record``. Synthesis, floorplan,
placement, clock trees, global and detailed routing, the route-stage timing,
the ECO round, the final database and the GDS took 30 minutes; 16 of them
were the route-stage sign-off timing that the ECO reads.

The first sign-off run on that build was stopped after its first checks:
``structure`` failed only because its row in ``signoff/pending`` had nothing
left to fail under ("remove the row"). A partial run (``--only
slack,electrical,clocks,crossings``) then showed slack, electrical and
crossings passing, and the clock arrival spread at 56.1 ps from its timing
tables. The pending list was emptied (``bf32cf2``, no layout input changed),
the clone was brought to that commit, and ``make signoff
SIGNOFF_RECORD=--record`` ran again. Make found the layout up to date and ran
the whole sign-off with 4 cores (130 minutes), the project's own checks, the
scan shift through the final netlist and the four-state run. Make exited 0.

2. Verdict
==========

The sign-off command's last line::

    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` wrote the 14 main figures to ``runs/signoff.csv`` and compared
none; later runs are held to them. The project's own checks::

    check_no_slvt: build/final/ogee_wpe.v: pass (L 93134, R 944682)
    check_reserved_tracks: build/final/ogee_wpe.def: pass (16667 M7 segments, every 3 tracks reserved)
    pass  utilization at the floorplan: 52.08 % against 52.0 %
    pass  core aspect ratio: 282.96 x 226.80 um is 1.248:1
    pass  clock skew: 56.1 ps against 60 ps
    pass  clock insertion delay: 338.5 ps against 400 ps
    pass  port registers near their ports: 445 ports, farthest rc_req_row[9] to u_fill.request\[16\]$_DFFE_PP_ at 80.8 um
    scan shift: pass, 8 chains, 13791 flops, 26.3 us shifted
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles

The no-SLVT check passed on all eight netlists and DEFs that ``make
signoff`` names, from synthesis to sign-off's own export.

3. Figures
==========

===============================  ==================  ==================
Figure                           Run 011             Run 012
===============================  ==================  ==================
Netlist                          before the freeze   frozen RTL
Setup WNS, func SS (ps)          +82.9               +80.5
Hold WNS, func FF (ps)           +5.1                +1.3
Hold WNS, func SS (ps)           --                  +31.4
Scan shift, setup / hold (ns)    --                  +6.02 / +0.0013
drc, beyond stock rules          0 markers           0 markers
Router markers, opens, shorts    0, 0, 0             0, 0, 0
Slew over the limit (pins)       3                   0
Static drop, VDD / VSS           1.09% / 1.51%       1.11% / 1.53%
Power, workload at TT (mW)       160.3               160.3
Clock latency, mean at SS (ps)   319                 338.5
Clock arrival spread at SS (ps)  75.2                56.1
Port-register skew (ps)          46.7 (limit 58.8)   33.8 (limit 58.8)
Clock slew at TT (ps)            28.8                28.6
Wire (um) and vias               921,879 / 888,372   920,280 / 881,332
Placed cells, utilization        78,460, 54.0%       77,153, 53.8%
Synthesized cells                --                  64,300
===============================  ==================  ==================

The worst setup path at SS is again a fit lane's multiplier,
``u_fit.g_lane[2].mul_a[1]`` to ``u_fit.g_lane[2].product[46]`` (+80.5 ps).
The worst hold path is a
cache return bit at FF, ``rc_rsp_data[220]`` to
``u_fill.response_data[207]`` (+1.3 ps, through two hold buffers), timed
against the mean clock arrival at the port registers with 0 ps of outside
minimum delay. Report excerpt (``timing/func/FF/hold.rpt``)::

    rc_rsp_data[220] (in)                          0.1912
    hold11767/Y (HB3xp67_ASAP7_75t_R)              0.2204
    hold11768/Y (HB1xp67_ASAP7_75t_R)              0.2342
    u_fill.response_data[207]$_DFF_P_/D            0.2343   data arrival time
    u_fill.response_data[207]$_DFF_P_/CLK          0.2185
    clock uncertainty                       0.0100 0.2285
    library hold time                       0.0045 0.2330   data required time
                                                   0.0013   slack (MET)

4. What changed since run 011
=============================

* The RTL of the freeze (three-stage reset synchronizer), so gatesim,
  structure and crossings judge the netlist they were written for: all pass.
* Each clock gate sits beside the root buffer of its gated tree (``flow/cts.tcl``).
  The fill unit's gate had driven 43 um of wire at 118 ps of slew, and its
  575 registers arrived about 20 ps after the others. The spread fell from
  75.2 to 56.1 ps; the mean insertion delay rose from 319 to 338.5 ps.
* The ECO repairs slew and capacitance limits with a 20% margin. It found 11
  limit misses and 59 hold ends, resized 358 and 95 cells, inserted 1,022 and
  98 hold buffers, buffered 36 input ports and rerouted 2,960 nets; no pin
  breaks a limit at sign-off.

5. Hand-off views
=================

``make views`` on the same build (commit ``bd47789``, 3 cores, 2.5 minutes)
wrote the GDS, the final netlist, the LEF abstract, the SPEF, the Liberty
models at SS, TT and FF and the SDC of both modes. The abstract check::

    abstract_tracks: ogee_wpe.lef: 1497 reserved M7 tracks open, 1496 strips
    check_reserved_tracks: ogee_wpe.lef: pass (1496 M7 obstructions, 1497 reserved tracks open)

The abstract (469 pins) and the three models (484 pins each) were read back
by the timer without error; res_valid's clock-to-output at the smallest load
is 267 ps at FF and 467 ps at SS. No top-level design has read them yet.

6. Not run, weaknesses
======================

* The DRC deck ran on 140 of the die's 696 windows, which the command draws
  (154,807 markers lie in 14 rules that stock blocks break too, and are not
  judged). Three more draws on the same build (``signoff run --only drc
  --seed N`` for N = 2, 3, 4, 26 to 30 minutes each) passed too. Counted by
  their centres in the window files, the four draws covered 290 of the 696
  windows; the other 406 were not checked.
* ``rtl`` is not a full proof: 682 of 44,117 compare points (the fill lanes'
  sums) rest on 20,000 random cycles. ``equiv`` and ``rtl`` compare with
  ``scan_en`` and ``test_mode`` at 0 and leave the scan outputs out.
* Hold at FF has 1.3 ps left on the cache return port. The ECO round
  repaired against the route-stage extraction with a 15 ps margin and its
  own timing read +15.0 ps at FF afterwards; sign-off's extraction of the
  rerouted nets took 13.7 ps of it. A second round on the post-ECO
  extraction would restore the margin; it was not run, since the layout
  would then need another whole run. Flat timing at the encoder top may
  read a block's inner hold a few ps worse; the integration notes give the
  port budget this rests on.
* Four mutants survive (``tb/README.rst``).
* Power and IR drop rest on the typical-only SRAM views and the locked macro
  powers, and are estimates. Glitch power is left out.
* ``signoff run --release`` was not run.
