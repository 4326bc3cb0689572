..
   ==========================================================================
   022_handoff_completion.rst : release 1.3's hand-off completed
   ==========================================================================

###################################################
Run 022: hand-off checks on release 1.3's layout
###################################################

Run 022 is the working build of release 1.3.1 on a new machine. It rebuilt
release 1.3's layout from commit ``0b31796`` and judged it again, then ran the
checks that release 1.3's hand-off left open: a parent that routes over the
abstract, further DRC draws, proofs for the two surviving mutants, a manifest
of the views and the port budgets of each grade. No file of ``rtl/``,
``constraints/``, the layout stages or the lock changed.

1. Layout and sign-off
======================

``make gds`` from an empty ``build/`` took 13 minutes. Its final DEF
(SHA-256 ``27f7102b5a44...``) and GDS (``0515df26fc5a...``) are byte for byte
those of runs 020 and 021. ``make signoff SIGNOFF_RECORD=--record
SIGNOFF_JOBS=6`` then judged both grades, beside two DRC draws:

::

    PASS  lock         3 of 3 items passed, 0 s
    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ogee_wpe_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    pass  clock skew: 40.9 ps against 60 ps
    pass  clock insertion delay: 326.8 ps against 400 ps
    spare_distance: pass, 58 whole islands, 13798 registers, median 11.4 um, farthest 22.9 um
    scan gate fault: pass, failing chains 1
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles
    largest difference 0.2 ps over 40 register ends
    every output port reads no better in the flow than in sign-off

The record option wrote both grades' figures again, and ``runs/signoff.csv``
came out unchanged, so the records of release 1.3 stand. The whole run took
138 minutes with six sign-off jobs and eight cores of DRC draws beside it.

2. Routing over the abstract
============================

``make parent-route`` (``flow/parent_route.tcl``) places one instance of the
abstract at (3.84, 3.84) um in a parent die of 291.936 x 234.480 um, so that
the block's M4, M5 and M7 grids fall on the parent's. It adds one bus net on
each of the 1,481 reserved M7 tracks, from a parent pin beyond the north edge
to one beyond the south edge, and one net from each of the 467 signal pins to
a parent pin on the same edge. The router routes them on M2 to M7 with four
threads, and ``scripts/check_parent_route.py`` reads the routed parent.

Release 1.3's abstract failed on every net. Its M7 strips are wide
obstructions, and the technology reads an obstruction at its own width, so
M7's spacing table asks 0.072 um beside them where they leave 0.032 um to a
bus wire: the router left 2,946 M7 spacing violations after 469 s. Every
signal pin also lay inside its own layer's obstruction, so each pin net
shorted to it. The router reported none of those shorts, and the check found
them.

Both faults lie in the abstract writer, not in the layout. The block's own
M7 wires beside the reserved tracks are 0.032 um wide, and its M4 and M5 wires
near each pin are 0.024 um wide. ``flow/abstract_tracks.py`` now gives the
obstructions of M4, M5 and M7 the layer's least width as design-rule width
and cuts every signal pin out of its obstruction with 0.024 um of clearance
(107 pins on M4, 360 on M5). It stops if any metal of the routed DEF near an
opening is wider than that design-rule width, or if metal of another net lies
inside a cut-out. On 16 pins another net's wire runs on the next track, one
spacing from the pin, at the edge of the cut-out and still under the
obstruction. That metal is legal, and a parent wire inside the cut-out cannot
come nearer to it than the pin itself. ``scripts/check_reserved_tracks.py
--lef`` now reads M7's spacing table from the technology LEF, and its former
good case (the wide strips) is a failing case.

The table compares the two abstracts in the parent.

=========================  ======================  ======================
Figure                     Release 1.3 abstract    Abstract of 1.3.1
=========================  ======================  ======================
Router violations          2,946 (M7 spacing)      0
Nets failing the check     1,948                   0
Detailed route             469 s                   1.8 s
Wire                       348,931 um              349,017 um
=========================  ======================  ======================

With the new abstract every net routed with no open, no router violation and
no wire nearer an obstruction than the spacing table allows, and every bus
net stays on its own track over the whole block with no jog and no via. No
pin net needed a second router iteration, and each is 0.020 um longer than
the straight distance, so no pin was harder to reach than another. The check
fails on the two bad abstracts that the make target writes from the real one:

::

    check_parent_route: pass, every net routed and connected, no router violation, ...
    FAIL video_740: 0 dbu from the M7 obstruction at (145920, 230640, 145952, 232544), 32 needed; ...
    check_parent_route: fails on video_740 alone, as it must
    FAIL rc_req_valid: pin covered by the M5 obstruction at (69408, 230556, 69432, 230640); ...
    check_parent_route: fails on rc_req_valid alone, as it must

The first version of the covered-pin case added its obstruction to a pin's
port rather than to the obstructions, which shorted ``clk_core`` to
``rc_req_valid`` and failed four nets; the case now writes into the OBS
section. The global route runs with unlimited capacity, because with the
layer capacities it moved 1,104 of the bus nets off their tracks in its
guides, so only the detailed router judges the abstract. The trial does not
judge the parent's M8 and M9 grid or crosstalk on the buses.

3. DRC draws
============

The draws of run 021 stood in a clean clone whose build is gone, so seeds 41
and 42 were drawn again (``make drc-draw SEED=N``, four cores each). Each draw
now leaves a record under ``runs/drc/`` (written by
``scripts/drc_coverage.py``) with the GDS checksum, the windows, the verdict
and any marker beyond the stock rules, and ``make drc-coverage`` counts from
the records alone. A draw took 59 minutes, and its largest process peaked at
4.7 GB. The windows are split by whether macros cover more than half of a
window: 397 lie over standard cells and 270 over macros.

The earlier count placed two clips of seed 41 one column too far east and
gave 247 windows. The coverage after each draw of runs 022 and 023 is in the
release record (run 023, section 4).

4. Mutant survivors
===================

``make formal-fit`` proves the invariant behind the lost reset of
``result_clamped`` by k-induction of depth 3 on the design and on the mutant,
and the broken copy fails at step 1. The reach run shows the first record of
lane 2 leaving at step 2,573. The plan-ready invariant stays undecided, so
``make formal`` fails and that survivor stays argued only
(``tb/README.rst``, section 3).

5. Views and budgets
====================

``make views`` now writes ``build/views/manifest.txt``
(``scripts/view_manifest.py``) and checks the views against it; run 023 gives
the release manifest and which views a second build reproduces. ``make
budgets`` reads each grade's budgets from its own constraints, evaluates the
shift-mode budgets written as expressions, and printed:

::

    grade           interface         edge   budget     setup SS in / out     hold FF in / out
    ogee_wpe        reference cache   north  530 ps     +257.2 / +315.3       +15.6 / +76.1
    ogee_wpe        result stream     south  470 ps     +169.5 / +424.5       +97.5 / +58.4
    ogee_wpe        AHB-Lite          west   1,250 ps   +651.2 / +947.2       +29.2 / +71.6
    ogee_wpe        scan, shift mode  east   3,000 ps   +6,501.0 / +6,404.6   +46.0 / +125.8
    ogee_wpe_1ghz   reference cache   north  450 ps     +161.2 / +219.3       +15.6 / +76.1
    ogee_wpe_1ghz   result stream     south  400 ps     +63.5 / +318.5        +97.5 / +58.4
    ogee_wpe_1ghz   AHB-Lite          west   1,250 ps   +651.2 / +947.2       +29.2 / +71.6
    ogee_wpe_1ghz   scan, shift mode  east   3,000 ps   +6,501.0 / +6,404.6   +46.0 / +125.8

6. Not done
===========

The plan-ready proof, its reach run and its mutant run have no answer. DRC
covers only the windows that the draws chose. No parent has timed the block
in place, and the parent trial judges neither the parent's own grid on M8 and
M9 nor crosstalk on the buses.
