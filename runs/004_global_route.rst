..
   ==========================================================================
   004_global_route.rst : global route on the 1.35 um M5 straps
   ==========================================================================

######################################
Run 004: global route and its repair
######################################

1. Question
===========

The M5 straps every 1.35 um take room from signal routing on M5, and every
third M7 track is blocked. Global route had to show whether the block routes
on M2 to M7 without overflow, and how far timing moves from the placement
estimate, before detailed routing was started.

2. Runs
=======

The first global route ran on the trees of run 002, with the router's own
capacity (no layer adjustment). It ended with no overflow after seven extra
rounds (69,585 tracks short after the first routes), and a setup WNS of
-61.0 ps against +45.7 ps on placement wires. The stock ASAP7 adjustment of
0.25 on every layer overflowed by 2,217 tracks, and 0.15 by 603, so the
capacity is left as the router counts it and detailed routing judges the
hot spots.

The final run (``make groute``, on the trees of run 003 and the floorplan
of run 005) routed, repaired setup, hold and slew on the global-route
parasitics inside an incremental session, and routed again.

=================================  =============  ============
Figure                             Before repair  After repair
=================================  =============  ============
Setup WNS at SS (ps)               -129.9         +49.5
Hold WNS at FF (ps)                -3.6           +14.8
Hold WNS at SS (ps)                +18.9          +34.5
Overflow (tracks)                  0              0
Wire length (um)                   --             1,120,280
=================================  =============  ============

The final congestion table::

    M3             1802655        520349           28.87%             0 /  0 /  0
    M5             1591998        314499           19.75%             0 /  0 /  0
    M7             1025775         64230            6.26%             0 /  0 /  0
    Total          8830454       1624967           18.40%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (145.9, 62.7) (148.2, 65.0) um: 119% of what detailed
    routing can fill; 1.6% of the die is above 100%.

M3 carries most of the demand (28.9%) and M5, with the straps taken off,
19.8%. The M7 blockages take a third of that layer, and signals use 6.3% of
the rest. The tightest gcells lie at the macros' pin edges: the east luma
wall at x 131 in the first run, the south end of the west chroma wall at
x 146 in the final one. The technology LEF carries no antenna rules, so the
antenna check after global route found nothing (0 nets, 0 pins).

3. Decision
===========

Detailed routing was started on this result: no overflow, the M7
reservation held by the blockages, and setup and hold met on the routed
estimate. The strap pitch stays at 1.35 um, since the drop target needs it
and M5 has room.

Not judged here: the drop on the routed grid, and timing on extracted wires.
