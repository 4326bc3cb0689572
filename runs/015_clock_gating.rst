..
   ==========================================================================
   015_clock_gating.rst : clock gates on the register banks (release 1.1)
   ==========================================================================

##########################################################
Run 015: clock gates on the register banks for release 1.1
##########################################################

1. Change
=========

Release 1.0 clocked 13,791 scan flops through 5 unit clock gates, and 8,277
of its 13,797 synthesized flops held their value through an AO32 or AO332
hold multiplexer that fed the flop's own output back. The flops' clock pins
took 10.8 mW of the 21.06 mW that sign-off gave the standard cells on the
workload at TT (run 014). This run gates the banks of flops that share a load
enable, in three ways.

* Synthesis infers a gate (ICGx1, RVT) on every bank of 3 to 16 flops that
  share an enable (``flow/synth.mk``). No gate is put behind one of the five
  unit gates of the RTL, so that no clock passes two gates.
* Two sets of wide registers took no inferred gate, because synthesis found no
  enable in their indexed writes. The RTL now gives them gates of their own
  (``wpe_clock_gate``): each of the fill's 16 return-buffer entries (128 flops
  each), and the current word and the two halves of the reference word of
  each of the moment unit's four item entries (256 and 128 flops). The moment
  entries were behind the moment unit's gate; their gates run on the ungated
  clock with the unit's enable folded into theirs.
* Two banks keep their hold multiplexers on purpose: the best-cost register
  (``u_search.u_sad.best_cost``), loaded in the cycle of its own
  accumulate-and-compare result, and the AHB read data
  (``u_ahb_regs.ahb_hrdata``), whose enable comes from the AHB ports.

The floorplan stage puts every gate's test pin on ``scan_en`` (synthesis ties
the test pin of an inferred gate low). Placement puts each bank gate at the
centre of its flops. After the clock tree, each leaf whose earliest register
leads the tree's latest register by more than 40 ps gets a delay buffer before
its clock input (section 4). Layout may size the gates from ICGx1 to ICGx5,
RVT or LVT.

The least bank is 3 flops. A one-fold gate (0.262 um2) replaces the hold
multiplexer of each flop of its bank (0.117 um2 and more), so a gate saves
area from 3 flops on, and its own clock pin costs about what one or two flops'
clock pins cost. Synthesis found 35 enable bits in sets under 3 and left them.
The largest bank behind one gate is 16 flops, which a gate of the kit drives
without a tree, so that every inferred gate stands at the tree's lowest level.

2. Synthesis
============

The table compares the synthesized netlists of release 1.0 (run 014) and run
015, at ``MOMENT_LANES`` 8. The figures come from ``scripts/clock_gates.py`` on
each netlist; the hold multiplexers are counted as run 014's reading counted
them (AO32 or AO332 feeding the flop's output back).

=============================  ===========  ===========
Figure                         Release 1.0  Run 015
=============================  ===========  ===========
Synthesized cells              64,322       52,111
Flops                          13,797       13,797
Clock gates                    5            237
Flops behind a gate            6,459        11,555
Hold multiplexers              8,277        1,972
Gates in series                0            0
=============================  ===========  ===========

The 237 gates are the 5 unit gates, the 28 entry gates of the RTL and 204
gates that synthesis inferred on 54 enables (3,048 flops). The next table gives the
histogram of flops per enable over the inferred gates, which synthesis split
into gates of 16 flops at most.

=======================  =======  =====
Flops sharing an enable  Enables  Flops
=======================  =======  =====
3 to 7                   7        43
13 to 16                 13       183
20 to 28                 9        206
62 to 72                 13       842
125 to 128               10       1,262
256                      2        512
=======================  =======  =====

Synthesized once at 16 lanes (``make lanes-synth``), the netlist has 56,371
cells with the same 237 gates; 8 lanes stays, being nearest the
specification's 52,000.

The banks with a load enable that kept their multiplexer are listed below,
largest first (``scripts/ungated_banks.py`` on synthesis's register record;
banks under 30 flops are summed). The reason "synthesis took no enable" is
synthesis's own verdict; reading the RTL, the fill's ``luma_rows`` and
``current_rows`` are written at run-time indexes from two sources with
different bit ranges, the AHB job register ``job_cfg`` loads in the AHB data
phase on ``ahb_hready``, and the ``u_cdc`` report copies load across the clock
crossing, whose paths the constraints bound by an exception. These readings
were not confirmed from synthesis's messages.

==============================  =====  ========================================
Bank                            Flops  Reason
==============================  =====  ========================================
``u_fill/current_rows``           384  synthesis took no enable
``u_fill/luma_rows``              384  synthesis took no enable
``u_fit/solve_r``                  69  behind the unit gate u_fit.u_clock_gate
``u_fill/current_upper``           64  synthesis took no enable
``u_out/res_data``                 64  behind the unit gate u_out.u_clock_gate
``u_out/spare_record``             64  behind the unit gate u_out.u_clock_gate
``u_ahb_regs/job_cfg``             62  synthesis took no enable
``u_fit/solve_d``                  60  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[0].sum_xx``         37  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[0].sum_xy``         37  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[1].sum_xx``         37  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[1].sum_xy``         37  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[2].sum_xx``         37  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[2].sum_xy``         37  behind the unit gate u_fit.u_clock_gate
``u_ahb_regs/ahb_hrdata``          32  kept on purpose (timing-critical enable)
``u_cdc/job_cycles_ahb``           32  synthesis took no enable
``u_cdc/strip_cycles_ahb``         32  synthesis took no enable
``u_fill/entry_replicate``         32  synthesis took no enable
``u_fill/entry_stream``            32  synthesis took no enable
``u_job_ctrl/job_cycles``          32  synthesis took no enable
``u_job_ctrl/strip_cycles``        32  synthesis took no enable
``u_fit/g_lane[0].level_term``     31  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[1].level_term``     31  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[2].level_term``     31  behind the unit gate u_fit.u_clock_gate
``u_fill/request``                 30  synthesis took no enable
``u_fill/skid``                    30  synthesis took no enable
``u_fit/g_lane[0].cross_sum``      30  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[0].level_base``     30  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[1].cross_sum``      30  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[1].level_base``     30  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[2].cross_sum``      30  behind the unit gate u_fit.u_clock_gate
``u_fit/g_lane[2].level_base``     30  behind the unit gate u_fit.u_clock_gate
42 banks under 30                 418  behind the unit gate u_fit.u_clock_gate
17 banks under 30                 128  behind the unit gate u_moments.u_clock_gate
1 banks under 30                    1  behind the unit gate u_out.u_clock_gate
1 banks under 30                   16  kept on purpose (timing-critical enable)
92 banks under 30                 283  synthesis took no enable
==============================  =====  ========================================

2776 of 5824 flops with a load enable in 185 banks kept their multiplexer

3. Scan and equivalence
=======================

Every flop stays on the eight chains. ``make scan-sim`` on the placed and the
final netlist shifted through all 8 chains (13,791 flops, 26.3 us shifted).
``make scan-gate-fault`` tied the test pin of the first inferred gate,
``u_cdc.clockgate$_1`` (15 flops, all on chain 1), low in a copy of the final
netlist: chain 1 failed with every checked bit wrong and the other seven
passed, as expected. ``scripts/clock_gates.py --check`` passes on the placed
netlist: 237 gates, none in series, every test pin on ``scan_en`` through
buffers only, and no enable driven from a port. On the synthesized netlist,
whose inferred gates still have their test pins tied low, the same check
fails, as it must.

The equivalence checker proved the synthesized netlist and the placed netlist
equal to the RTL with the gates in (``make equiv``, 30 s each, registers
free, scan enable held at 0 for the placed netlist); the 237 gates and 13,797
flops are all compared. In a copy of the placed netlist with one gate's
enable tied high, the placed job ended without an answer after 761 s, which
the make target counts as a failure; it found no counterexample.

4. Clock tree
=============

The first layout with the gates (commit ``8176340`` less the leaf balance)
met timing but put the gated branches up to 45 ps ahead of the latest free
registers: the tree builder counts that as skew on purpose. The table gives
the spread and latest arrival at the register clock pins of ``clk_core`` at
SS, by the flow's own timer, and the worst enable and test-pin slack of the
gates (``build/STAGE/gates.txt``).

=====================================  ==========  ==========  =============
Layout, stage                          Spread      Latest      Delay buffers
=====================================  ==========  ==========  =============
run 015a (no leaf balance), tree       65.1 ps     --          0
run 015a (no leaf balance), final      72.9 ps     --          0
run 015, tree                          46.2 ps     389.2 ps    474
run 015, final                         56.8 ps     383.6 ps    474
=====================================  ==========  ==========  =============

Run 015a is the first layout with the gates, made on the earlier machine and
not kept; its figures come from that run's stage reports, and its latest
arrivals were not carried into this record. Sign-off on run 015's final
layout gives a spread of 53.0 ps and a mean arrival of 328.8 ps at SS, within
the project's 60 ps and 400 ps. The tree has 784 clock buffers and 474 delay
buffers, 1,258 in all, against release 1.0's 729 clock buffers.

The tree builder's own ``-max_skew`` and ``repair_clock_tree`` left the tree
as it was, and a tree built without timing was later everywhere (390 to 452
ps at the tree stage). The delay buffers go in before each early leaf, the
buffer or gate that drives registers, in up to three rounds on placement
estimates, with the latest arrival taken once before any buffer goes in
(``balance_branches`` in ``flow/clocked.tcl``). Balancing whole gated
branches instead of leaves left the subtrees behind the unit gates 30 ps
wide and reached 54 to 62 ps at the tree stage.

The flow's timing step reports every gate's enable pin (``ENA``) and test pin
(``SE``) in ``build/STAGE/timing/gate_pins.tsv``, with its slack at SS
(setup) and FF (hold) and the start point of each worst path, and sums them
in ``gates.txt``. Sign-off keeps every gate end in this layout: the
``sta.tsv`` of each corner and mode holds all 237 enable pins in setup and
hold, and all 237 test pins in shift mode. The table compares the worst gate
end of each kind in the flow's final timing with sign-off's, both on the
final layout of the clean checkout of ``94324cf`` (run 016).

=====================  =======================================================  ==========  ==========
Gate pin, check        Worst end and start point                                Flow        Sign-off
=====================  =======================================================  ==========  ==========
ENA, setup, func SS    ``u_search.u_ctrl.clockgate$_35`` from ``resolving``     +264.7 ps   +264.9 ps
ENA, hold, func FF     ``u_search.u_vectors.g_macro[1].u_macro.clockgate$_1``   +45.3 ps    +45.3 ps
                       from ``read_pending``
SE, setup, shift SS    ``u_search.u_window.g_chroma[3].u_bank.clockgate$_8``    +5,277.5    +5,181.9
                       from ``scan_en``                                         ps          ps
SE, hold, shift FF     ``u_moment_store.g_component[0].g_half[0].u_bank``       +130.2 ps   +129.9 ps
                       ``.clockgate$_1`` from ``scan_en``
=====================  =======================================================  ==========  ==========

The enable ends agree within 0.2 ps. The test-pin setup differs by 96 ps,
which is far from binding at 100 MHz; the flow times shift with ``scan_en``
budgeted by its own input delay, and the difference was not traced further.
At the tree stage the worst enable slack was +295.1 ps setup and +46.8 ps
hold, and the worst test-pin slack +4,543.2 ps setup and +160.6 ps hold
(``build/cts/gates.txt``).

5. Power
========

Sign-off's power figures on the workload at TT, release 1.0 (run 014)
against the clean build of ``94324cf`` (run 016):

===========================  ===========  ==========  ========
Figure                       Release 1.0  Run 016     Change
===========================  ===========  ==========  ========
``sequential_power_mw``      11.35        6.63        -41.6%
``clock_power_mw``           5.53         4.21        -23.9%
``combinational_power_mw``   4.17         4.16        -0.3%
Standard cells, sum          21.06        15.00       -28.8%
``macro_power_mw``           139.43       139.32      -0.1%
``power_mw``                 160.48       154.32      -3.8%
===========================  ===========  ==========  ========

The aim, the standard cells' sum at least 25% below 1.0's, is met by 3.8
points. From sign-off's instance table (``power/instances.tsv``) the 237
gates take 0.293 mW, the 1,258 clock and delay buffers 3.915 mW and the
13,797 flops 6.633 mW; the gates' share is part of ``clock_power_mw``. The
macros' share is unchanged, since the gating does not reach them.

6. Timing correlation
=====================

``make correlate`` on the clean build of ``94324cf`` (run 016) compared the
flow's final timing with sign-off's on the 40 worst ends (20 setup ends at SS,
20 hold ends at FF) and passed its 3 ps limit: the largest difference is
0.1 ps. The table's first setup rows::

    SS setup  u_moments.g_lane[4].u_lane.xy[15]$_DFF_P_/D   74.8   74.8   -0.0  net2031          13.26  1739
    SS setup  u_moments.g_lane[2].u_lane.xy[15]$_DFF_P_/D   75.1   75.1   +0.0  net2008           8.77   997
    SS setup  u_fit.solve_r[49]$_DFFE_PP_/D                 80.7   80.9   -0.1  u_fit._03722_     1.65   537

Release 1.0's worst setup path (``u_fit.g_lane[0].mul_b[15]``) read 6.4 ps
worse in the flow behind what the correlation table then called a 12 kOhm
net. Reading that path net by net on run 014's layout showed no single net of
12 kOhm: the figure was the sum of the resistances along the path. The 6.4 ps
came from the layout tool's timer, which adds a term for inputs switching
together that sign-off does not; the stage reports now turn it off
(``tools/``), and the difference is gone in the table above. In run 016 the
worst path's net of most resistance is ``net2031`` at 1.7 kOhm, 13.3 fF.

The output ports read 20 to 26 ps worse in the flow at release 1.0. On run
014's layout the cause was traced to the budget's reference: sign-off counts
an output's budget from the reference register's late clock arrival, the
flow from its early arrival with the common-path pessimism removed, which
gave 39 to 44 ps at SS setup and 20 to 23 ps at FF hold. No output port is
among the 40 worst ends of run 016, so this run did not compare them, and the
flow's port budgets were not changed: the item stays open (README, section
3).

7. Not run, and open
====================

* DRC windows: the deck runs on the windows that sign-off draws. On the 1.1
  GDS, the two draws of run 016 passed with no marker beyond the stock rules
  and covered 134 of 667 windows (``runs/016_release_1_1.rst``, section 4).
* The output ports' budget reference differs between the flow and sign-off
  (section 6); not compared in run 016.
* The sign-off mutant check counts survivors as at release 1.0
  (``tb/README.rst``); one more, a stuck write enable of a return-buffer
  entry, is killed by ``make fill-sim``.
* 35 enable bits in sets under 3 flops, the banks behind the five unit gates
  and the banks where synthesis took no enable kept their hold multiplexers
  (section 2): 2,776 of 5,824 flops with a load enable.
* In a copy of the placed netlist with one gate's enable tied high, the
  equivalence job gave no answer in 761 s (section 3).
