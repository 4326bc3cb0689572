..
   ==========================================================================
   017_spares_eco1.rst : spare cells in the base, and ECO 1 on them
   ==========================================================================

###################################################
Run 017: spare cells in the base, and ECO 1
###################################################

Release 1.1 had no spare cells, so any functional fix needed new base masks.
This run adds spare islands to the base layers of release 1.1 and then makes
the block's first functional change, DONE_MASK in ``CTRL[2]`` and ID
``0x57504502``, as a metal-only ECO on that base (``eco/eco1``). RTL,
constraints, outline and pins are release 1.1's. The working build of commit
``4d449b3`` ran ``make signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=12``,
which judged the base with ``signoff/ogee_wpe.toml`` and then ECO 1 with
``signoff/ogee_wpe_eco1.toml``, and wrote both records into
``runs/signoff.csv``.

1. Spare islands
================

``flow/spares.tcl`` places the islands after the timing-driven global
placement (specification section 10.1). The first try kept the islands out of
the whole 14 um pin channel beside each memory's pin edge. On release 1.1's
placement that left 1,548 registers without a free site within reach, up to
72.1 um from an island, because the moment lanes fill the 23.3 um channel
between the chroma walls and the fit lanes fill the 14 um channel between the
Cb and Cr walls. The keep-out was narrowed to a 4 um pin-access strip along
each pin edge, and the same placement then gave::

    spares: grid of 9 x 7 targets, island 5.292 um wide
    spares: 58 islands (53 on the 32.40 um grid, 5 for far registers, 19 in regions), 870 spare cells, 80.34 um2
    spares: 13797 registers within 22.9 um of an island centre
    spares: 0 registers with no free site within reach, up to 0.0 um from an island centre

Every later stage printed ``spares: 58 islands, 870 spare cells in place, 870
unsized and unused`` before it saved its database, and the clock-tree stage
ran with the spare flops free. On the final DEF::

    spare_distance: pass, 58 whole islands, 13797 registers, median 11.4 um, farthest 22.8 um, 0 beyond 25 um
    pass  no spare cell within 4 um of a macro's pin edge
    scan_chains: 58 unused spare flops excluded

A first ECO sign-off read failed because each tie cell and its net had the
same name (``spare_00_tie``), which the netlist reader refuses; the tie nets
are now ``spare_NN_low``.

The table gives the spares' figures of this run.

==================================  ============================================
Figure                              Value
==================================  ============================================
Islands                             58, 19 of them inside a placement region
Spare cells                         870 (15 an island) and 58 tie cells
Area                                82.9 um2 with the ties, 0.77% of 10,818.9
Leakage at TT                       0.57 uW (sign-off's instance table), 2.4% of
                                    the standard cells' 24.3 uW
Register to nearest island          median 11.4 um, farthest 22.8 um
==================================  ============================================

2. The base with spares against release 1.1
===========================================

The table compares sign-off's figures of the base (``build/signoff/full``)
with release 1.1 (run 016).

==================================  ====================  ====================
Figure                              Release 1.1, run 016  1.2 base, run 017
==================================  ====================  ====================
Setup slack, func SS / TT / FF      +74.8 / +307.2 /      +64.6 / +298.3 /
                                    +382.9 ps             +377.4 ps
Hold slack, func SS / FF            +37.1 / +15.0 ps      +44.0 / +15.0 ps
Setup slack, shift SS               +5,079.6 ps           +4,918.1 ps
Clock spread, insertion (SS)        53.0 ps, 328.8 ps     47.1 ps, 338.1 ps
Port skew                           29.3 ps               27.4 ps
IR drop, VDD / VSS                  1.16% / 1.64%         1.16% / 1.64%
Power on the workload, TT           154.32 mW             154.13 mW
Standard cells                      15.00 mW              14.81 mW
DRC beyond stock rules              0                     0
Placed cells, cell area             72,347, 10,844 um2    72,159, 10,819 um2
Wire length                         860,537 um            864,630 um
==================================  ====================  ====================

The setup slack lost 10.2 ps. The worst path is in a fill lane
(``u_fill.beat_weight[2]`` to ``u_fill.g_lane[0].u_lane.sum[16]``). The
placement differs from release 1.1's from the islands on, and the loss was
not traced further, since the slack stays above the target.

3. ECO 1
========

``eco/eco1/change.tcl`` made the change on the base's final database, in
under a minute with its detailed route: 14 spares of islands 08 and 00, the two nearest the AHB registers, took
the new logic, and only the 30 nets whose pins changed were routed again
(``build/eco1/final/spares_used.tsv``). The router also moved neighbouring
wires: sign-off counted 63 rerouted nets. The detailed router's second pass
ended with 0 violations.

The table lists the change against the spare cells (distance from the centre
of the AHB registers that the change joins).

=====================  =====================  ======  ========  ======================================
Spare                  Cell                   Island  Distance  Function
=====================  =====================  ======  ========  ======================================
spare_08_flop_0        SDFHx1_ASAP7_75t_R     08      9.9 um    DONE_MASK register (QN is its inverse)
spare_08_inv_0         INVx2_ASAP7_75t_L      08      6.3 um    write data bit 2 inverted
spare_08_aoi21_0       AOI21xp5_ASAP7_75t_L   08      7.7 um    DONE_MASK held unless written
spare_08_aoi21_1       AOI21xp5_ASAP7_75t_L   08      8.0 um    next DONE_MASK, inverted
spare_08_nor2_0        NOR2xp33_ASAP7_75t_L   08      7.3 um    register input with the AHB reset
spare_08_nand2_0       NAND2xp5_ASAP7_75t_L   08      6.9 um    DONE and not DONE_MASK, inverted
spare_08_inv_1         INVx2_ASAP7_75t_L      08      6.5 um    DONE term of the interrupt
spare_08_nand2_1       NAND2xp5_ASAP7_75t_L   08      7.1 um    ID address decode, inverted
spare_00_aoi21_0       AOI21xp5_ASAP7_75t_L   00      30.6 um   read data bit 1 with ID bit 1
spare_08_inv_2         INVx2_ASAP7_75t_L      08      6.7 um    read data bit 1
spare_00_nand2_0       NAND2xp5_ASAP7_75t_L   00      30.4 um   CTRL address decode, inverted
spare_08_nor2_1        NOR2xp33_ASAP7_75t_L   08      7.5 um    CTRL read of DONE_MASK
spare_00_nor2_0        NOR2xp33_ASAP7_75t_L   00      30.5 um   read data bit 2 with DONE_MASK
spare_00_inv_0         INVx2_ASAP7_75t_L      00      30.3 um   read data bit 2
=====================  =====================  ======  ========  ======================================

Besides the spares' own pins, the change rewired five pins of the base: the
DONE input of the interrupt register's AO33 term, and the read data terms of
bits 0 to 2 (the spare enable pin of bits 0 and 1, the value pin of bits 1 and
2). The DONE_MASK flop hangs on IRQ_EN's clock net ``clknet_leaf_0_clk_ahb``
and scan enable, and joins chain 7 after IRQ_EN by a restitch of the next
flop's scan input: chain 7 is 253 flops long (252 before) and now inverting.
``make scan-sim`` on ECO 1's netlist shifted all eight chains (13,792 flops).

Setup and hold through each used spare, on the change's own extraction
(``make eco1-paths``), worst over the spares: setup +607.7 ps at SS and
+922.1 ps at FF, hold +64.9 ps at SS and +27.3 ps at FF, all on the 400 MHz AHB
clock. The change touched M1 to M7 and V1 to V6; M8, M9 and every base layer
are unchanged.

4. Sign-off of ECO 1
====================

The last lines of ECO 1's run (``build/signoff/eco1``)::

    PASS  frozen       5 of 5 items passed, 341 s
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  gatesim      18 of 18 items passed, 626 s
    figures: bench_strip_cycles=57557 synth_cells=53103 die_area_um2=64469 ... setup_slack_ns=0.064637 hold_slack_ns=0.015034 ...
    SIGNOFF PASS ogee_wpe_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check compared the final DEF with the base's: ``base_layers``,
``ports``, ``pins``, ``pin_order`` and ``outline`` unchanged, and the figures
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved`` all
0, ``nets_rerouted`` 63. A first try listed M1 to M7 under ``layers``, which
holds those layers unchanged, and failed on the change's own wires; the
configuration now keeps the base layers only. Equivalence proved the 13,798
registers, DONE_MASK on the spare flop among them, against the patched RTL's
synthesis.

The project's checks of the change::

    check_no_slvt: build/eco1/final/ogee_wpe.def: pass (L 97797, R 887402)
    scan shift: pass, 8 chains, 13792 flops, 26.4 us shifted
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles
    eco1 base bench: pass, 7 checks fail as expected, the rest pass
    eco1 gate bench: pass, 18 checks pass on the changed netlist

On the base's final netlist the patched bench failed exactly ``id_revision``
and the six ``masked_`` checks, which read ID or need DONE_MASK at 1, and
passed the other eleven, among them the interrupt of each cause with
DONE_MASK at 0. Both gate-level runs start from random two-state register
values, as sign-off's do; from unknown values the bench stops at 9.05 ns on
the AHB read data, which no reset clears.

The first ``make signoff`` ended after both sign-off runs had passed, in the
base bench: the bench ends a failing run with ``$finish``, so the simulator
exits 0, and the target had required a non-zero exit. It now requires the
run's last line to be the failed-checks line; run again, it passed.

5. Before and after
===================

==================================  ====================  ====================
Figure                              1.2 base              ECO 1
==================================  ====================  ====================
Setup slack, func SS                +64.6 ps              +64.6 ps
Hold slack, func SS / FF            +44.0 / +15.0 ps      +44.0 / +15.0 ps
Registers, clock pins               13,797, 13,819        13,798, 13,820
Power on the workload, TT           154.13 mW             154.13 mW
Wire length                         864,630 um            865,051 um
Spares unused                       870                   856
DRC beyond stock rules              0                     0
==================================  ====================  ====================

6. Not checked
==============

* The DRC deck ran on the windows that each run drew.
* IR drop and power rest on the SRAMs' typical-only views and the
  specification's macro powers, so they are estimates.
* Scan capture through the new DONE_MASK flop was not simulated; the scan
  shift covers its place on chain 7.
