..
   ==========================================================================
   integration.rst : notes for integrating Ogee-WPE in the encoder
   ==========================================================================

#############################
Ogee-WPE integration notes
#############################

1. Block
========

``ogee_wpe`` is delivered as a hardened block of release 1.2: ECO 1 on the
1.2 base (commit ``4d449b3``, runs 017 and 018). The die is 284.256 x
226.800 um, with the core 279.936 x 222.480 um inside a 2.16 um margin.
Signals use M1 to M7 and every third M7 track is left free over the whole
block. M8 and M9 carry the supplies, and the supply pins ``VDD`` and ``VSS``
are straps on M9. The block holds 72,159 standard cells of RVT and LVT
flavours (sign-off's count of run 017), 870 of them spare cells in 58
islands, and 22 SRAM macros.

The 1.2 base is release 1.1's RTL, constraints, outline and pins with spare
cells added to the base layers (specification section 10.1). ECO 1 then
changed the block in the metal layers alone, on 14 of those spares: no cell
was added, moved, resized or removed, and the base layers are release 1.2
base's. The revisions are in the table.

=======  ==========  ==========================================================
Release  ID          Change seen at the ports and registers
=======  ==========  ==========================================================
1.0      0x57504501  first release
1.1      0x57504501  clock gates on the register banks, new outline; none
1.2      0x57504502  ECO 1: ``CTRL[2]`` DONE_MASK keeps DONE out of ``ahb_irq``
=======  ==========  ==========================================================

ECO 1's register change is given in ``doc/interface.rst``, section 4. With
DONE_MASK at 0, which is its reset value, the block behaves as release 1.1
but for the ID. The ECOs made on this base are listed below.

=====  ==============================================  ======================  ========
ECO    Change                                          Spares used             Layers
=====  ==============================================  ======================  ========
1      DONE_MASK in ``CTRL[2]``, ID ``0x57504502``     14 of 870 (islands 00,  M1-M7,
                                                       08)                     V1-V6
=====  ==============================================  ======================  ========

Release 1.2 keeps release 1.1's footprint. ``scripts/pin_shift.py`` on the
abstracts of release 1.1 and of ECO 1, both built by the views' abstract
rule on the same machine (run 018), gives 0 um of shift on every edge, and
the pin order is the same on every edge.

Release 1.1 was a new footprint: its outline follows the specification's
rule from the gated netlist, and the abstract shrank from release 1.0's
287.28 x 231.12 um to 284.256 x 226.800 um, with the pins of each edge
shifted along it as the table gives.

=====  ====  =======================================
Edge   Pins  Shift along the edge, 1.0 to 1.1
=====  ====  =======================================
north  294   -3.744 um (every pin)
south  66    +19.584 um (every pin)
west   89    -3.936 um (every pin)
east   18    0 um
=====  ====  =======================================

2. Hand-off views
=================

``make views`` builds the views from ECO 1's final database into
``build/views/``, after ``make signoff`` has built and judged it. The table
lists them.

=======================  =============================================================
View                     Contents
=======================  =============================================================
``ogee_wpe.gds``         layout, with the macros as the kit's abstracts
``ogee_wpe.v``           final netlist with scan, no supply pins
``ogee_wpe.lef``         abstract: pins on M4 and M5, supply pins on M9, every used
                         layer blocked but M7 on the reserved tracks
``ogee_wpe_SS.lib``      timing model at SS, 0.63 V, 100 C (``_TT`` 0.7 V, 25 C and
                         ``_FF`` 0.77 V, 0 C alike)
``ogee_wpe.spef``        parasitics of the final layout, as sign-off extracts them
``ogee_wpe_func.sdc``    constraints of the functional mode with the tree built
                         (``ogee_wpe_shift.sdc`` for scan shift)
``setup_tech.py``        the set-up script that builds the technology views from
                         the installed kit, RVT and LVT only
``pin_order.cfg``        pin order along each edge
=======================  =============================================================

Each timing model is written in a session that holds its own corner alone,
because a model written with several corners loaded takes the slow
clock-to-output at the fast corner and hides hold misses at the top. The
models are written without a driving cell on the input ports, since that
cell's delay would count into every arc. Their clock arcs include the block's
own tree (insertion 338 ps at SS, run 017; 329 ps at release 1.1).

The written constraints stand alone: ``scripts/check_sdc_view.py`` holds each
one to its mode's clocks and held ports, a minimum and a maximum delay on every
port, uncertainty and derates, and no sourced file, procedure or variable. The
port delays count from one of the block's own register clock pins, the one
nearest the mean clock arrival at the registers.

``make views`` also reads the abstract and each model back in a parent netlist
that holds one instance of ``ogee_wpe`` (``flow/parent.tcl``). In run 018 the
abstract's 467 signal pins and each model's pins agreed, and the boundary was
timed on the block's functional constraints with ideal parent clocks (section
5).

3. Pins and edges
=================

The pins are placed by interface, as the table shows. The order within each
edge is in ``flow/pin_order.cfg``, west to east on the north and south edges
and south to north on the east and west edges.

==========  ============================================================  ======
Edge        Pins                                                          Layer
==========  ============================================================  ======
north       ``clk_core``, ``rst_core_n``, ``rc_req_*``, ``rc_rsp_*``      M5
south       ``res_*``                                                     M5
west        ``clk_ahb``, ``rst_ahb_n``, ``ahb_*``                         M4
east        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``         M4
==========  ============================================================  ======

4. Clocks and resets
====================

``clk_core`` (850 MHz) and ``clk_ahb`` (400 MHz) are asynchronous and must be
kept in separate clock groups at the top. Every crossing between them inside
the block goes through its own synchronizers and handshakes.

Each reset pin is synchronized on both edges inside the block, so its clock
must run for at least four cycles while the pin is low, and every output
changes on a clock edge. While a domain is in reset no port of that domain
accepts a transfer. The table gives what each reset alone does at the ports
(``doc/interface.rst``, sections 5 and 6).

==============  =================================================================
Reset           Outcome at the ports
==============  =================================================================
``rst_core_n``  ``rc_req_valid``, ``rc_rsp_ready`` and ``res_valid`` fall on the
                edge the core enters reset. A running job ends and the AHB side
                shows ABORTED. After the reset one flush request (tag 0) goes out
                from the second cycle, beats still arriving are dropped, and a
                beat offered in the first cycle is accepted and dropped. The AHB
                registers keep their values.
``rst_ahb_n``   The AHB slave drives ``ahb_hreadyout`` high with OKAY and ignores
                transfers; the registers return to their defaults. A running job
                finishes with the settings it captured and its job record still
                leaves on the result stream, but the AHB side shows neither BUSY
                nor DONE for it. An access in the first cycle after the reset is
                served and reads the reset values.
==============  =================================================================

5. Port budgets
===============

The block was closed against the budgets in the table, as outside delay
counted from the mean clock arrival at its boundary registers, with 35 ps of
setup and 10 ps of hold uncertainty and 5% OCV. The top must keep each
input's minimum outside delay at 0 ps or more from that same arrival. It is
the hold budget of every input: the block has no margin of its own beyond the
slack in the table. The table gives ECO 1's sign-off slack of run 017, the
worst over each interface's inputs and outputs, at SS for setup and FF for
hold (``make budgets``); the scan row is shift mode at 100 MHz.

================  =====  =======  ====================  ==================
Interface         Edge   Budget   Setup at SS,          Hold at FF,
                                  in / out (ps)         in / out (ps)
================  =====  =======  ====================  ==================
reference cache   north  530 ps   +146.4 / +197.8       +32.6 / +102.8
result stream     south  470 ps   +248.6 / +408.9       +47.0 / +51.3
AHB-Lite          west   1.25 ns  +578.9 / +959.7       +15.6 / +69.6
scan, shift mode  east   3 ns     +6,526.0 / +6,379.8   +43.6 / +121.3
================  =====  =======  ====================  ==================

The AHB input setup slack is 28.7 ps below the 1.2 base's (+607.6 ps), from
write data bit 2 through ECO 1's DONE_MASK logic. The table below gives the
boundary as the parent read-back of run 018 (release 1.2, ECO 1) sees
it: each corner's model in a parent netlist, on the block's functional
constraints without derates, with ideal clocks at the block's clock pins. These
figures count from the block's pins rather than from its mean register
arrival, so they are not the sign-off figures above. They show that every
interface has its arcs in each model and keeps positive slack at each
corner.

The slack is in ps, the worst over each interface.

===============  =========  ========  ========  ========  =======  =======  =======
Interface        Direction  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
===============  =========  ========  ========  ========  =======  =======  =======
reference cache  input      +220.5    +354.0    +425.2    +199.9   +141.6   +105.6
reference cache  output     +312.8    +425.6    +487.2    +246.3   +169.9   +126.6
result stream    input      +298.4    +425.0    +492.2    +250.9   +170.7   +125.0
result stream    output     +517.1    +581.0    +616.0    +134.0   +94.5    +72.1
AHB-Lite         input      +609.1    +807.2    +914.2    +50.1    +29.6    +18.3
AHB-Lite         output     +977.8    +1,059.9  +1,106.8  +173.7   +111.7   +77.0
scan             input      +1,370.8  +1,479.2  +1,538.7  +264.7   +184.3   +135.8
scan             output     +1,163.1  +1,344.4  +1,441.5  +517.0   +359.9   +265.3
===============  =========  ========  ========  ========  =======  =======  =======

No parent design has yet timed the block in place, balanced its own tree to
the block's insertion delay, or checked the block's abstract in a top-level
route.

6. Routing over the block
=========================

Every third M7 track is left free of the block's metal over the whole die,
1,481 tracks in all in releases 1.1 and 1.2 (1,497 at release 1.0), for the chip's
video buses. The LEF abstract blocks each
used layer over the block, with M7 open on those tracks: 1,481 strips keep a
wire's spacing from each reserved track (``flow/abstract_tracks.py``), and
``scripts/check_reserved_tracks.py --lef`` holds the abstract to the same
tracks as the routed DEF. M8 and M9 are the block's supply straps and are not
available to the top.

7. Power
========

The block's supply pins are ``VDD`` and ``VSS`` straps on M9, 1.6 um wide,
each rail every 10.8 um. The static drop was analysed with the parent's feed
reaching each M9 strap every 43.2 um along its length (four mesh pitches), at
the power of the sustained workload. Run 017 gives 1.16% (8.13 mV) on VDD and
1.64% (11.5 mV) on VSS, for the base and ECO 1 alike (release 1.1: 1.16% and 1.64%), of the 3% per rail that the specification allows the whole
chain. The drops of the levels add, so the top's grid and package together
must stay within the remainder, and a coarser feed than 43.2 um raises the
block's share. The workload power is 154.1 mW at TT (run 017; 154.3 mW at release 1.1). Both figures rest
on the SRAMs' typical-only models and the specification's macro powers (3 mW
for each 256x64, 5 mW for each 256x128 or 64x256, 1 mW for each 64x28), so they
are estimates.

8. Scan and test mode
=====================

Every flop except the reset synchronizers' is a scan flop, in eight chains:
chains 0 to 6 shift on ``clk_core`` and chain 7 on ``clk_ahb``. ECO 1's
DONE_MASK flop joined chain 7 after IRQ_EN, which made it 253 flops long and
inverting. The unused spare flops are on no chain. ``scan_in[N]``
enters and ``scan_out[N]`` leaves chain N. The scan flops have only an
inverted output, so a chain passes a pattern inverted or not according to
its length; ``make scan-sim`` shifts a pattern through all eight chains of
the final netlist and reports the phase of each.

The rules for the tester are:

* ``test_mode`` at 1 for the whole test. It takes each reset straight from its
  pin, bypassing the synchronizers, so the reset pins act as scan-controlled
  resets.
* Both clocks at 100 MHz or slower in test.
* ``scan_en`` at 1 shifts every chain, at 0 captures. It is timed as an input
  with 3 ns of outside delay in shift mode, and it reaches every SE and TE pin
  within one 100 MHz cycle (run 014, section 5's table).
* The clock gates pass the clock whenever ``scan_en`` is 1.
* The scan outputs are driven in both modes; the top may leave them open in
  functional mode.

9. System requirements
======================

* The reference cache returns beats in request order with the request's tag,
  and must be able to take one request and return one beat a cycle. The
  throughput figure assumes 12 cycles from request to beat.
* The weighted pass fetches the first vectors of the unweighted pass through
  the cache port (request kind 2). The encoder must keep the type 1 records of
  each quadrant and reference in memory where the cache can serve them.
* The result stream consumer may hold ``res_ready`` low at any time.
