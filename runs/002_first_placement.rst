..
   ==========================================================================
   002_first_placement.rst : first placement on the designed floorplan
   ==========================================================================

###########################################
Run 002: first placement and clock trees
###########################################

1. Run
======

The netlist of run 001b (8 moment lanes, 64,481 cells) was taken through
``make floorplan place cts`` at commit ``7f9d596``, with 4 threads. The
outline was derived from that netlist at 52% utilization and 1.25:1, giving a
core of 282.96 x 226.80 um in 840 rows (52.04% estimated, 52.1% measured in
the floorplan).

2. Results
==========

The table gives the figures of each stage.

=============  ============  =======  =====  ======  ============  =======
Stage          Cells         WNS      TNS    Hold    Utilization   Runtime
=============  ============  =======  =====  ======  ============  =======
floorplan      64,481        --       --     --      52.1%         7 s
placement      71,676        +51.1    0      -8.5    53.2%         51 s
clock trees    73,806        +45.7    0      +5.4    53.4%         66 s
=============  ============  =======  =====  ======  ============  =======

The floorplan swapped 13,791 flops to scan cells and placed 2,052 taps, 5,442
end caps and 1,497 M7 track blockages. The scan chains are seven on
``clk_core`` of 1,934 or 1,935 flops and one on ``clk_ahb`` of 252. After the
trees, ``clk_core`` arrives at its registers 292 to 352 ps from the port and
``clk_ahb`` 84 to 94 ps. The static drop at the typical corner with the flow's
default activity was 1.27% on VDD and 1.25% on VSS. Both the synthesized
netlist and the placed netlist with scan were proved equal to the RTL. The
early sign-off run on the placed layout passed lock, taps, sdc, constrained
and exceptions.

The worst placed setup path runs from the region store's read-half register
into a fit lane's level register (+51.1 ps), the next from a moment lane into
the moments' adder tree (+51.2 ps).

3. Decisions and failures on the way
====================================

* The spine between the luma walls is 113 um wide, not the planned 81 um,
  because the lowest luma banks' pins face the current buffers and each gap
  needs its own 14 um pin channel.
* M5 straps stand every 1.35 um. At 5.4 um the drop reached 9.2%. The cost in
  routing room is judged at global route.
* The first grid left M9 unconnected, because M6 and M8 run in the same
  direction and never crossed. Each M8 strap now stands over an M6 strap of
  its net.
* With a placement region for the moment lanes alone, the detailed placer
  moved adder cells up to 66 um and the worst slack fell to -406 ps. The west
  logic, the fill, the moment lanes and the rest of the moments each got a
  region, which placed them without long moves.
* Repair used the hold delay cells as plain buffers until they were kept for
  hold repair only.
* The scan stitch missed the core-reset crossing's synchronizer at first,
  because a reset multiplexer stands in front of it. Detection now looks a few
  gates back.

Not checked in this run: routing, extraction, sign-off timing, and IR drop
with the workload's activity.
