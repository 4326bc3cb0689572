..
   ==========================================================================
   020_speed_grade_signoff.rst : one layout signed off at 850 and 1,000 MHz
   ==========================================================================

##############################################################
Run 020: the 1.3 layout signed off at 850 MHz and 1,000 MHz
##############################################################

The working build of the folded RTL, built against 1,000 MHz with release
1.2's pins (run 019, second flow run), ran ``make signoff
SIGNOFF_RECORD=--record SIGNOFF_JOBS=12``. It judged the one layout with
``signoff/ogee_wpe.toml`` (850 MHz, the specification's targets) and then with
``signoff/ogee_wpe_1ghz.toml`` (1,000 MHz, its locked limits), each in its own
folder, and wrote both records into ``runs/signoff.csv``, which commit
``938885e`` holds. The two configurations share ``signoff/ogee_wpe_block.toml``
and differ in the design file (clock period), the functional constraints and
the limits file.

1. Verdicts
===========

::

    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ogee_wpe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Each run took about 33 minutes with 12 jobs. The record check is not
applicable in a run that writes the record. The project's own checks all
passed on the same build:

::

    check_no_slvt: build/signoff/full_1ghz/layout/final.v: pass (L 21757, R 51005)
    targets of ogee_wpe
    pass  clock skew: 40.9 ps against 60 ps
    pass  clock insertion delay: 326.8 ps against 400 ps
    targets of ogee_wpe_1ghz
    pass  clock skew: 40.9 ps against 50 ps
    pass  clock insertion delay: 326.8 ps against 400 ps
    pass  port registers near their ports: 445 ports, farthest rc_req_row[3] to u_fill.request\[10\]$_DFFE_PP_ at 58.0 um
    spare_distance: pass, 58 whole islands, 13798 registers, median 11.4 um, farthest 22.9 um
    scan gate fault: pass, failing chains 1
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles
    largest difference 0.2 ps over 40 register ends
    largest difference 38.6 ps over 6 output ports
    every output port reads no better in the flow than in sign-off

The scan shift passed through all eight chains of the final netlist before
the test with one gate's test pin tied low failed its one chain, as it must.
The DONE_MASK flop (``u_ahb_regs.done_mask``) is an ordinary scan flop of
the synthesized netlist on ``clk_ahb``, stitched on chain 7 (253 flops), so
the shift and sign-off's timing of the capture paths now cover it.

2. Figures
==========

The table gives sign-off's figures of release 1.2 (ECO 1, run 017) and of this
run in both grades. Setup is at SS, hold at FF unless named.

==========================  ==================  ==================  ==================
Figure                      Release 1.2, ECO 1  1.3 at 850 MHz      1.3 at 1,000 MHz
==========================  ==================  ==================  ==================
Core period                 1,176 ps            1,176 ps            1,000 ps
Setup, func                 +64.6 ps            +169.5 ps           +46.2 ps
Hold, func, FF / SS         +15.0 / +44.0 ps    +15.0 / +28.8 ps    +15.0 / +28.8 ps
Setup, shift, SS            +4.92 ns            +5.13 ns            +5.13 ns
Mean insertion, SS          338.1 ps            326.8 ps            326.8 ps
Arrival spread              47.1 ps             40.9 ps             40.9 ps
Port-register skew, func    --                  12.7 ps (of 58.8)   12.7 ps (of 50.0)
Clock slew at TT            35.3 ps             29.8 ps             29.8 ps
Cells synthesized           53,103 (reference)  54,050              54,050
Cells placed                72,159              72,762              72,762
Cell area                   10,819 um2          10,970 um2          10,970 um2
IR drop, VDD / VSS          1.16% / 1.64%       1.16% / 1.63%       1.36% / 1.91%
Power, workload TT          154.13 mW           154.15 mW           180.89 mW
Standard cells' power       14.81 mW            14.81 mW            17.38 mW
Strip                       57,557 cycles       57,557 cycles       57,557 cycles
DRC beyond stock            0                   0                   0
Coverage, lines / branches  99.5% / 98.5%       99.5% / 98.5%       same bench
Mutants, all / control      26 of 30 / 19 of    26 of 30 / 19 of    same bench
                            20                  20
==========================  ==================  ==================  ==================

The worst setup path at 1,000 MHz runs from ``u_fill.beat_weight[0]`` into the
weighting lane's sum of lane 3 (+46.2 ps); at 850 MHz the worst is the
``res_ready`` input into the output register (+169.5 ps with its 470 ps
budget). The worst hold at FF is a scan-in path between two return-buffer
entries (+15.0 ps), the margin that the ECO rounds keep. The standard cells'
power is the sum of sign-off's clock, sequential and combinational figures
(3.97, 6.65 and 4.19 mW at 850 MHz; 4.66, 7.80 and 4.93 mW at 1,000 MHz).

The mutant check caught 26 of 30, as in release 1.2. Its four survivors in the whole draw are the plan-ready inversion, the two
``read_pending`` stuck-at faults of the SRAM wrappers and the return buffer's
``beat_kept`` fault, and in the control draw the lost reset of
``result_clamped``: all listed in ``tb/README.rst`` with the tests that now
cover three of them. No new survivor came with the folded RTL.

3. Port budgets and correlation
===============================

``make budgets`` (with ``CORRELATE_RUN`` set to each run's folder) gives the
worst sign-off slack of each interface. The 1,000 MHz budgets are 450 ps on
the cache ports and 400 ps on the result stream; ``scripts/port_budgets.py``
labels every run with the 850 MHz budgets, so that column was typed from the
constraints.

=======================  =======  ====================  ==================
Interface and grade      Budget   Setup at SS,          Hold at FF,
                                  in / out (ps)         in / out (ps)
=======================  =======  ====================  ==================
reference cache, 850     530 ps   +257.2 / +315.3       +15.6 / +76.1
reference cache, 1,000   450 ps   +161.2 / +219.3       +15.6 / +76.1
result stream, 850       470 ps   +169.5 / +424.5       +97.5 / +58.4
result stream, 1,000     400 ps   +63.5 / +318.5        +97.5 / +58.4
AHB-Lite, both           1.25 ns  +651.2 / +947.2       +29.2 / +71.6
scan, shift mode         3 ns     +6,501.0 / +6,404.6   +46.0 / +125.8
=======================  =======  ====================  ==================

``make correlate``, now part of ``make signoff``, compared the flow's final
timing at 1,000 MHz with sign-off's on the 20 worst setup ends at SS, the 20
worst hold ends at FF and the worst output port of each interface: register
ends agree within 0.2 ps, and the six output ports read 4.0 to 38.6 ps worse in
the flow than in sign-off, so none reads better. The flow's output budget still
counts from the early clock arrival with common-path pessimism removed.

4. Clock gating and spares
==========================

The netlist keeps release 1.2's clock gating: 237 gates over 11,555 gated
flops, none in series. The flow's enable table of the final stage gives the
worst ENA setup +180.3 ps at SS and hold +44.4 ps at FF, and the worst test
pin (SE) setup +3,898.7 ps and hold +125.9 ps. The spare islands are release
1.2's mix on the same 32.4 um grid: 58 islands, 870 spare cells and 58 ties,
every register within 22.9 um of a whole island (median 11.4 um).

5. Not done
===========

DRC ran on the 134 windows that each sign-off run draws; further draws on this
GDS are in the record of run 021. No parent design timed the block in place.
The power and drop figures rest on typical-only SRAM models and are
estimates.
