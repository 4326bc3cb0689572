..
   ==========================================================================
   integration.rst : notes for integrating Ogee-WPE in the encoder
   ==========================================================================

#############################
Ogee-WPE integration notes
#############################

1. Block
========

``ogee_wpe`` is delivered as a hardened block with its GDS, a LEF abstract, a
Liberty timing model for each corner, the final netlist, the constraints of
both modes and the pin order. The die is 287.28 x 231.12 um (core 282.96 x
226.80 um with a 2.16 um margin). The block uses M1 to M7 for signals and M8
and M9 for power, and its supply pins VDD and VSS are on M9.

2. Hand-off views
=================

The table lists the hand-off views. ``make views`` builds them from the
final database into ``build/views/`` (``flow/views.tcl``, one view a
session); the pin order is the committed file.

=======================  =============================================================
View                     Contents
=======================  =============================================================
``ogee_wpe.gds``         layout, macros as the kit's abstracts
``ogee_wpe.lef``         abstract: pins, every used layer blocked, M7 open on the
                         reserved tracks
``ogee_wpe_SS.lib``      timing model at SS, 0.63 V, 100 C (also TT and FF)
``ogee_wpe.v``           final netlist with scan
``ogee_wpe.spef``        parasitics of the final layout (the kit has one RC set)
``ogee_wpe_func.sdc``    constraints of the functional mode with the clock tree
                         built, as written by the timer (also ``shift``)
``pin_order.cfg``        pin order by edge (``flow/pin_order.cfg``)
=======================  =============================================================

Each timing model is written in a session with only its own corner loaded,
from the functional constraints without a driving cell on the input ports,
because a model written with several corners loaded takes the slow
clock-to-output at the fast corner and hides hold misses at the top, and a
driving cell's delay would count into every arc. The models take the SPEF of
the final layout, and their clock arcs include the block's own tree.

The abstract is written with every used layer blocked over the block. On M7
that one obstruction is then replaced by 1,496 strips that keep a wire's
spacing (32 nm for a 32 nm wire) from each of the 1,497 reserved tracks
(``flow/abstract_tracks.py``), and ``scripts/check_reserved_tracks.py
--lef`` holds the written abstract to the same tracks as the routed DEF.

The written constraints name the block's internal register clock pins as the
reference of the port delays (the mean arrival at the boundary registers).
They are the block's own; the encoder top times the block through the
Liberty models.

3. Pins and edges
=================

The pins are placed by their interface, as the table shows. The order within
an edge is in ``flow/pin_order.cfg``.

==========  ===================================================================
Edge        Pins
==========  ===================================================================
north       ``clk_core``, ``rst_core_n``, ``rc_req_*``, ``rc_rsp_*``
south       ``res_*``
west        ``clk_ahb``, ``rst_ahb_n``, ``ahb_*``
east        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
==========  ===================================================================

4. Clocks, resets and budgets
=============================

``clk_core`` (850 MHz) and ``clk_ahb`` (400 MHz) are asynchronous and must be
kept in separate clock groups at the top. Each reset pin is synchronized in
the block on both edges, so the clock of its domain must run for at least
four cycles while the pin is low. The port budgets the block was closed
against are 530 ps of outside delay on the cache ports, 470 ps on the result
stream and 1.25 ns on AHB, counted from the mean clock arrival at the block's
boundary registers. Hold at the inputs was closed against 0 ps of outside
minimum delay from that same mean arrival; the cache return inputs keep the
least, 1.3 ps at FF (run 012), so the top must not let ``rc_rsp_*`` change
before that edge. In ``shift`` both clocks run at 100 MHz and the scan ports
take 30% of the period.

5. System requirements
======================

* The reference cache returns beats in request order with the request's tag,
  and must be able to take one request and return one beat a cycle. The
  throughput figure assumes 12 cycles from request to beat.
* The weighted pass fetches the first vectors of the unweighted pass through
  the cache port (request kind 2). The encoder must keep the type 1 records of
  each quadrant and reference in memory where the cache can serve them.
* The result stream consumer may hold ``res_ready`` low at any time.
* The block's static IR drop was analysed with its own supply pins as the
  sources. At the top the drops of the levels add, so the top's share must
  leave the block's figure within the 3% limit.
* Every third M7 track is left free over the whole block for the chip's video
  buses. The LEF abstract shows them as free.
