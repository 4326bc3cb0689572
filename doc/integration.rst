..
   ==========================================================================
   integration.rst : notes for integrating Ogee-WPE in the encoder
   ==========================================================================

#############################
Ogee-WPE integration notes
#############################

1. Block
========

``ogee_wpe`` is delivered as a hardened block of release 1.3.2 (commit
``5522f6f``, runs 024, 025 and 027), in two speed grades of one layout: 850 MHz,
the specification's grade, and 1,000 MHz. Both grades run the same function cycle
for cycle and differ only in the clock period and the port budgets that the
top must keep. The die is 284.256 x 226.800 um, with the core 279.936 x
222.480 um inside a 2.16 um margin. Signals use M1 to M7 and every third M7
track is left free over the whole block. M8 and M9 carry the supplies, and
the supply pins ``VDD`` and ``VSS`` are straps on M9. The block holds 73,922
standard cells of RVT and LVT flavours (sign-off's count of run 024), 855 of
them spare cells in 57 islands, and 22 SRAM macros.

Release 1.3.2 is a new layout of release 1.3's design with three faults at
the ports mended; the register map and the ID are release 1.3's. The
revisions are in the table.

=======  ==========  ==========================================================
Release  ID          Change seen at the ports and registers
=======  ==========  ==========================================================
1.0      0x57504501  first release
1.1      0x57504501  clock gates on the register banks, new outline; none
1.2      0x57504502  ECO 1: ``CTRL[2]`` DONE_MASK keeps DONE out of ``ahb_irq``
1.3      0x57504502  none; a 1,000 MHz grade beside the 850 MHz one
1.3.1    0x57504502  none; release 1.3's layout with a new abstract and manifest
1.3.2    0x57504502  DONE and the end of BUSY wait until the job record has left
                     on ``res_*``; STRIP_CYCLES and JOB_CYCLES keep the last
                     completed counts across a core reset; neighbours above
                     only from the same quadrant and reference
                     (``doc/interface.rst``, section 4; specification section 2)
=======  ==========  ==========================================================

Releases 1.3 and 1.3.2 drop into release 1.2's footprint. The floorplan stage places
every signal pin from ``flow/pin_positions.cfg``, a table generated from
release 1.2's final DEF, and ``scripts/pin_shift.py`` on the abstracts of
release 1.2 and 1.3 gives 0 um of shift on every edge, with the same pin
order (run 021). The power share is not 1.2's at 1,000 MHz (section 7).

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

``make views`` builds the views from the final database into
``build/views/``, after ``make signoff`` has built and judged it. Timing
models and functional constraints come in one set for each grade: the
850 MHz files carry the block's name, and the 1,000 MHz files add ``_1ghz``.
The table lists them.

==========================  ==========================================================
View                        Contents
==========================  ==========================================================
``ogee_wpe.gds``            layout, with the macros as the kit's abstracts
``ogee_wpe.v``              final netlist with scan, no supply pins
``ogee_wpe.lef``            abstract: pins on M4 and M5, supply pins on M9, every
                            used layer blocked but the reserved M7 tracks and
                            each signal pin (section 6)
``ogee_wpe_SS.lib``         timing model at SS, 0.63 V, 100 C, on the 850 MHz
                            constraints (``_TT`` 0.7 V, 25 C and ``_FF`` 0.77 V,
                            0 C alike); ``ogee_wpe_1ghz_SS.lib`` and the rest on
                            the 1,000 MHz constraints
``ogee_wpe.spef``           parasitics of the final layout, as sign-off extracts them
``ogee_wpe_func.sdc``       functional constraints at 850 MHz with the tree built
                            (``ogee_wpe_1ghz_func.sdc`` at 1,000 MHz,
                            ``ogee_wpe_shift.sdc`` for scan shift in both grades)
``setup_tech.py``           the set-up script that builds the technology views from
                            the installed kit, RVT and LVT only
``pin_order.cfg``           pin order along each edge
==========================  ==========================================================

Each timing model is written in a session that holds its own corner alone,
because a model written with several corners loaded takes the slow
clock-to-output at the fast corner and hides hold misses at the top.
``make views`` checks each grade's three models with
``scripts/check_model_corners.py``: every clock-to-output table is in all
three, and its smallest value rises from FF to TT to SS. On release 1.3.2's
models (runs 026 and 027) it passed in both
grades, 560 tables on 140 outputs, smallest values 105 to 390 ps at FF, 142
to 493 ps at TT and 208 to 685 ps at SS. The
models are written without a driving cell on the input ports, since that
cell's delay would count into every arc. Their clock arcs include the block's
own tree (mean insertion 321 ps at SS, run 024; 327 ps at release 1.3).

The written constraints stand alone: ``scripts/check_sdc_view.py`` holds each
one to its mode's clocks, with the periods read from the project's own
constraints of that mode and grade, its held ports, a minimum and a maximum
delay on every port, uncertainty and derates, and no sourced file, procedure
or variable. The port delays count from one of the block's own register
clock pins, the one nearest the mean clock arrival at the registers.

``make views`` also reads the abstract and each model back in a parent netlist
that holds one instance of ``ogee_wpe`` (``flow/parent.tcl``), timed on its
grade's functional constraints. In run 025 the abstract's 467 signal pins
and each model's pins agreed (section 5).

``make views`` also writes ``build/views/manifest.txt``, which gives each
view's size, SHA-256 and the step that wrote it, with the final database and
the commit that the views come from. ``tools/README.rst`` (section 5) gives the
tool and version of each step. ``scripts/view_manifest.py check MANIFEST
FOLDER`` holds a set of received views to a manifest and fails on any changed
byte. The table gives the manifest of release 1.3.2 from run 027, written from
commit ``5522f6f`` and the final database ``ab8594f34b44...``; the whole
manifest, with full checksums, is ``runs/027_views_manifest.txt``.

==========================  ===========  ===================  =================
View                              Bytes  SHA-256              Written by
==========================  ===========  ===================  =================
``ogee_wpe.gds``            190,879,752  ``fc83cd7c2030...``  GDS merge
``ogee_wpe.lef``                171,392  ``bd21ddf5f756...``  abstract
``ogee_wpe.spef``           158,344,393  ``f51f907222fc...``  extraction
``ogee_wpe.v``               48,967,183  ``7d6f4c456ace...``  layout database
``ogee_wpe_1ghz_FF.lib``      1,183,965  ``8c278c10b932...``  timing model
``ogee_wpe_1ghz_SS.lib``      1,194,654  ``584b1d61258e...``  timing model
``ogee_wpe_1ghz_TT.lib``      1,188,466  ``b1169160d8e8...``  timing model
``ogee_wpe_1ghz_func.sdc``      214,877  ``23483e244a4c...``  layout database
``ogee_wpe_FF.lib``           1,183,960  ``0e9a4c007a76...``  timing model
``ogee_wpe_SS.lib``           1,194,649  ``ea6ba7158074...``  timing model
``ogee_wpe_TT.lib``           1,188,461  ``769a11b8ded4...``  timing model
``ogee_wpe_func.sdc``           214,877  ``3db13c96fde2...``  layout database
``ogee_wpe_shift.sdc``          215,291  ``90cf5ac6d6da...``  layout database
``pin_order.cfg``                   780  ``1794be99c912...``  repository copy
``setup_tech.py``                 8,798  ``6e1b1c796d6f...``  repository copy
==========================  ===========  ===================  =================

The abstract is byte for byte release 1.3.1's (``bd21ddf5f756...``): the
die, the pins and the reserved tracks are unchanged. At release 1.3.1 a
second build gave every view byte for byte but the SPEF, whose header carries
the time of its extraction.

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

``clk_core`` (850 MHz, or 1,000 MHz in the faster grade) and ``clk_ahb``
(400 MHz) are asynchronous and must be kept in separate clock groups at the
top. The clock targets of each grade are in the table, as sign-off measures
them at SS in run 024 (specification section 11).

==============================  =========  =========  =========  =========
Figure                          Target     Run 024    Target     Run 024
                                850 MHz    850 MHz    1,000 MHz  1,000 MHz
==============================  =========  =========  =========  =========
Register arrival spread         60 ps      38.5 ps    50 ps      38.5 ps
Mean insertion delay            400 ps     321.2 ps   400 ps     321.2 ps
Port-register skew (sign-off)   58.8 ps    13.4 ps    50.0 ps    13.4 ps
==============================  =========  =========  =========  =========

The trees are those of one layout, so both grades see the same arrivals; no
useful skew is applied. Every crossing between them inside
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
setup and 10 ps of hold uncertainty and 5% OCV. At 1,000 MHz the chip keeps
the same share of the core period outside the block as at 850 MHz: 45% on the
cache ports and 40% on the result stream. The top must keep each input's
minimum outside delay at 0 ps or more from that same arrival. It is the hold
budget of every input: the block has no margin of its own beyond the slack in
the table. The table gives sign-off's slack of run 024, the worst over each
interface's inputs and outputs, at SS for setup and FF for hold, as ``make
budgets`` prints it. The budget of each row is read from that grade's own
constraints, and the scan row is shift mode at 100 MHz, which both grades
share.

=======================  =====  ========  ====================  ==================
Interface and grade      Edge   Budget    Setup at SS,          Hold at FF,
                                          in / out (ps)         in / out (ps)
=======================  =====  ========  ====================  ==================
reference cache, 850     north  530 ps    +241.8 / +282.5       +18.1 / +95.7
result stream, 850       south  470 ps    +225.7 / +397.9       +49.9 / +54.6
AHB-Lite, 850            west   1,250 ps  +642.8 / +957.3       +16.1 / +70.8
scan, 850                east   3,000 ps  +6,558.8 / +6,390.0   +31.3 / +89.2
reference cache, 1,000   north  450 ps    +148.4 / +186.5       +18.1 / +95.7
result stream, 1,000     south  400 ps    +119.7 / +291.9       +49.9 / +54.6
AHB-Lite, 1,000          west   1,250 ps  +642.8 / +957.3       +16.1 / +70.8
scan, 1,000              east   3,000 ps  +6,558.8 / +6,390.0   +31.3 / +89.2
=======================  =====  ========  ====================  ==================

Hold is the same in both grades, since the layout and the hold budgets are
one.

The table below gives the boundary as the parent read-back of run 025 sees
it: each corner's model in a parent netlist, on its grade's functional
constraints without derates, with ideal clocks at the block's clock pins.
These figures count from the block's pins rather than from its mean register
arrival, so they are not the sign-off figures above. They show that every
interface has its arcs in each model and keeps positive slack at each
corner. Hold does not depend on the grade.

The slack is in ps, the worst over each interface.

======================  =========  ========  ========  ========  =======  =======  =======
Interface and grade     Direction  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
======================  =========  ========  ========  ========  =======  =======  =======
reference cache, 850    input      +318.2    +417.0    +467.3    +158.7   +105.0   +74.9
reference cache, 850    output     +371.2    +455.0    +498.2    +229.6   +157.9   +117.6
result stream, 850      input      +287.6    +406.6    +468.9    +204.7   +143.4   +110.7
result stream, 850      output     +484.5    +557.5    +600.7    +161.0   +106.3   +74.2
AHB-Lite, 850           input      +673.6    +847.2    +943.0    +54.5    +34.1    +21.6
AHB-Lite, 850           output     +976.2    +1,058.0  +1,103.0  +177.5   +114.6   +79.3
scan, 850               input      +1,368.8  +1,477.7  +1,539.6  +252.8   +179.8   +134.5
scan, 850               output     +1,173.8  +1,351.7  +1,449.4  +506.9   +351.1   +258.5
reference cache, 1,000  input      +222.2    +321.0    +371.3    +158.7   +105.0   +74.9
reference cache, 1,000  output     +275.2    +359.0    +402.2    +229.6   +157.9   +117.6
result stream, 1,000    input      +181.6    +300.6    +362.9    +204.7   +143.4   +110.7
result stream, 1,000    output     +378.5    +451.5    +494.7    +161.0   +106.3   +74.2
AHB-Lite, 1,000         input      +673.6    +847.2    +943.0    +54.5    +34.1    +21.6
AHB-Lite, 1,000         output     +976.2    +1,058.0  +1,103.0  +177.5   +114.6   +79.3
scan, 1,000             input      +1,368.8  +1,477.7  +1,539.6  +252.8   +179.8   +134.5
scan, 1,000             output     +1,173.8  +1,351.7  +1,449.4  +506.9   +351.1   +258.5
======================  =========  ========  ========  ========  =======  =======  =======

No parent design has yet timed the block in place or balanced its own tree
to the block's insertion delay.

6. Routing over the block
=========================

Every third M7 track is left free of the block's metal over the whole die,
1,481 tracks in all in releases 1.1 to 1.3.2 (1,497 at release 1.0), for the
chip's video buses. M8 and M9 are the block's supply straps and are not
available to the top.

The LEF abstract blocks each used layer over the block and is opened where
the top must reach (``flow/abstract_tracks.py``). On M7 it leaves the reserved
tracks open between 1,481 strips. Each signal pin is cut out of its layer's
obstruction with 0.024 um of clearance. The obstructions of M4, M5 and M7
carry the layer's least width as design-rule width, because the block's
metal beside every opening is of that width, and the writer stops if the
routed DEF has wider metal there. ``scripts/check_reserved_tracks.py --lef``
holds the abstract to M7's spacing table. Release 1.3's abstract had wide M7
strips and covered pins; the abstracts of releases 1.3.1 and 1.3.2, which are
one file, route clean.

A parent trial of the abstract (``make parent-route``, runs 022, 023,
025 and 027) routed one bus net on each reserved track from beyond the north
edge to beyond the south edge, and one net from each of the 467 signal pins
to a parent pin on the same edge, on M2 to M7. Every net routed with no open
and no router violation, no wire came nearer an obstruction than the spacing
table allows, and every bus net ran on its own track over the whole block
with no jog and no via. The parent must still plan its own grid on M8 and
M9, which the block blocks entirely, and judge crosstalk on the buses, since
the block's own M7 wires run at minimum spacing beside the reserved tracks.
The trial judges neither.

7. Power
========

The block's supply pins are ``VDD`` and ``VSS`` straps on M9, 1.6 um wide,
each rail every 10.8 um. The static drop was analysed with the parent's feed
reaching each M9 strap every 43.2 um along its length (four mesh pitches), at
the power of the sustained workload at each grade's clock. The SRAM powers
are the specification's at 850 MHz (3 mW for each 256x64, 5 mW for each
256x128 or 64x256, 1 mW for each 64x28) and scaled by 1,000/850 at
1,000 MHz (3.53, 5.89, 5.89 and 1.18 mW). The table gives the block's share of
the 3% per rail that the specification allows the whole chain, and the
remainder left to the top's grid and package.

==========================  ====================  ================  ==================
Figure                      Release 1.2, run 017  1.3.2 at 850 MHz  1.3.2 at 1,000 MHz
==========================  ====================  ================  ==================
Workload power at TT        154.1 mW              154.27 mW         181.03 mW
Drop on VDD                 1.16%                 1.16%             1.36%
Drop on VSS                 1.64%                 1.63%             1.91%
Remainder for the top, VDD  1.84%                 1.84%             1.64%
Remainder for the top, VSS  1.36%                 1.37%             1.09%
==========================  ====================  ================  ==================

The 1.3.2 figures are sign-off's of run 024.

At 850 MHz the block keeps release 1.2's share. At 1,000 MHz its share grows,
so the 1,000 MHz grade drops into release 1.2's footprint and pins but not
into its power share: the top must plan its grid for the larger figure. A
coarser feed than 43.2 um also raises the block's share. The figures rest on
the SRAMs' typical-only models and the macro powers above, so they are
estimates.

8. Scan and test mode
=====================

Every flop except the reset synchronizers' is a scan flop, in eight chains:
chains 0 to 6 shift on ``clk_core`` and chain 7 on ``clk_ahb``. The
DONE_MASK flop is an ordinary register of the netlist and is stitched by
location like every other. The unused spare flops are on no chain. ``scan_in[N]``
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
  within one 100 MHz cycle (section 5's scan row).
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
