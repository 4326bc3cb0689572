..
   ==========================================================================
   006_eco_round.rst : repair round on the sign-off extraction
   ==========================================================================

######################################
Run 006: ECO round on the routed block
######################################

1. Cause
========

The routed block of run 005 was timed by sign-off (``--only
slack,electrical``, 24 minutes) before any ECO. Setup held everywhere, with
+71.2 ps at SS, but five items failed::

    fail hold/func/FF: -0.010582 ns, scan_in[4] to u_moment_store.g_component[1].g_half[1].u_bank.read_data[66]$_DFFE_PP_/SI
    fail hold/shift/SS: -0.022946 ns, rst_ahb_n to u_ahb_reset.stage$_DFF_P_/D
    fail slew/func/SS: 14 pins over; worst hold15074/A 0.4006 ns (at most 0.32)
    fail port_buffers: 31 ports meet logic with no buffer or pad between: ahb_haddr[0], ...

* The scan input miss shows only on extracted wires; on global-route wires
  the same path had more than the 15 ps margin.
* The shift-mode miss is the reset pin into its synchronizer's first stage.
  The functional constraints, which the flow repairs against, take hold off
  that path, so no stage had repaired it.
* The slew misses are inputs of hold buffers on long wires.
* Repair had left 31 inputs (the AHB address, size, control and part of the
  write data, ``rc_req_ready``, ``res_ready`` and ``rst_ahb_n``) driving
  logic with no buffer.

2. Fix
======

``make eco`` reads the routed database and sign-off's SPEF for each corner,
takes the hold exception off the two reset pins so that the shift-mode check
is seen, puts a ``BUFx2`` on each input port that meets logic, and runs
``repair_design`` and setup and hold repair with the 15 ps hold margin. Cells
that existed before keep their places during legalization, the wires of the
2,988 nets whose pins changed or moved are removed, and global and detailed
routing complete them before fill is laid again. The round takes about
two minutes.

3. Results
==========

The round ran twice: on the layout of run 005, and after the grid change of
run 007 with a second ``repair_design`` and hold repair added (the first
whole sign-off run, run 008, found 9 slew misses at SS on hold buffers that
the first round itself had added). Before is sign-off's timing of the routed
block; after is the router's own extraction of the ECO result.

==============================  ==========  ==========  ==========  ==========
Figure                          Routed      After ECO   Routed      After ECO
                                (run 005)               (run 007)
==============================  ==========  ==========  ==========  ==========
Setup WNS at SS (ps)            +71.2       +71.0       +82.9       +82.6
Hold WNS, func FF (ps)          -10.6       +15.0       -3.7        +15.0
Hold WNS, shift SS (ps)         -22.9       --          -20.3       --
Slew misses at SS               14          --          11          --
Input ports without a buffer    31          0           31          0
Cells resized / hold buffers    --          479 / 1129  --          425 / 1273
Nets routed again               --          2,988       --          2,995
Router violations               0           0           0           0
Standard cells                  77,051      78,214      77,154      78,460
==============================  ==========  ==========  ==========  ==========

Sign-off's whole run on the first round's result (run 008) found every slack
met: +71.2 ps setup at SS, +4.0 ps hold at FF, and +38.4 ps on the
shift-mode reset path. Each round, sign-off's timing of the routed block
included, takes about 22 minutes, of which the round itself is two.

4. Open points
==============

* The flow repairs against the functional constraints only. Shift-mode
  hold on other paths than the reset pins is not repaired before sign-off
  finds it.
* The 15 ps hold margin on sign-off's own parasitics is more than the round
  needs: 140 endpoints were under it in the second round and 1,273 buffers
  went in, yet hold at FF came out at +4.0 ps after routing in run 008.
