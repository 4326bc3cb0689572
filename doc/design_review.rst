..
   ==========================================================================
   design_review.rst : review findings on the plan and their cover
   ==========================================================================

############################
Ogee-WPE design review table
############################

1. Findings
===========

The plan was reviewed against the requirements before design work, by reading
and arithmetic only. A second set of cases (DR-13 to DR-17) came from a later
reading of the plan and the requirements. Each row gives the failing case, its
severity, the fix now in the specification or the reason for none, and the
testbench run or flow run that covers it. Run names are those of the
testbench's plusargs (``case=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-1
     - A start toggle replays after a core reset alone, an AHB reset while idle
       starts a job with default settings, and a settings write just after
       START tears the captured value.
     - high
     - Four-phase start and done handshakes. The AHB side sees the core's reset
       state. A reset can end a handshake but never start a job. A job ended by
       a core reset reads ABORTED. A job-register write while busy gets ERROR
       and changes nothing.
     - ``case=dr1_resets``
   * - DR-2
     - A core reset with beats outstanding lets the stale beats fill the next
       job's window, every later beat one place off, and the return buffer
       overruns.
     - high
     - Job tag on every request and beat, tag 0 flush after every core reset
       (DR-14), and no transfer accepted in reset.
     - ``case=dr2_stale``
   * - DR-3
     - With every handshake input going only into a bare register, requests
       issue every other cycle (strip about 82,000 cycles) and AHB IDLE cannot
       get a zero-wait OKAY.
     - high
     - ``rc_req_ready`` and ``res_ready`` enable two-entry output stages, and the
       AHB control inputs feed the address phase and the next ``ahb_hreadyout``.
     - ``case=dr3_rate``, placed timing of the port paths
   * - DR-4
     - A sequential multiplier per component makes the fit 10,000 to 25,000
       cycles.
     - high
     - One pipelined multiplier per component, four products a region slot, fit
       about 2,900 cycles.
     - cycle model, ``case=workload`` (``FIGURE strip_cycles``)
   * - DR-5
     - Single-port window banks written one beat at a time cost a read cycle a
       beat.
     - medium
     - The fill gathers four rows and writes all eight banks in one cycle, 2,048
       write cycles a pass.
     - assertion in ``wpe_window`` (no bank written and read in one cycle),
       every run
   * - DR-6
     - In block-column order the paper's above-right neighbour is not yet
       searched in block rows 1 to 3, so candidates differ from the paper
       without being stated.
     - medium
     - The region of support of each block row is stated in the specification
       (section 3.2) and followed by the model.
     - every vector record compared with the model in every run
   * - DR-7
     - Strip 17 reads strip 16's bottom row as the row above, right-half column
       0 reads a left neighbour that is gone, and after reset never-written
       vector words are read.
     - medium
     - Neighbours above are used only when the strip continues the context from
       the strip directly above (section 2), with valid bits on the stored row.
       Absent neighbours count as at the picture edge.
     - ``case=dr7_context``
   * - DR-8
     - Jobs over runs of strips against interleaved references mix regions of
       two references in one table.
     - medium
     - Context register in job control. A job that does not continue the
       context clears the store. Each parameter record gives its region count.
     - ``case=dr7_context``
   * - DR-9
     - Every region rejected gives 0/0, a restoring divider returns all ones
       and the table whitens the window, and a flat reference gives a zero
       divisor.
     - medium
     - Fixed results for no region, zero divisor and all rejected, each
       flagged in the parameter record (section 6).
     - ``case=dr9_fit``
   * - DR-10
     - The current-block buffers below the luma walls do not fit once the core
       height drops with fewer moment lanes, and an outline fixed before the
       count gives the wrong utilization.
     - medium
     - ``MOMENT_LANES`` is set before the outline is derived, and the buffers sit
       side by side at the south end of the spine inside the wall band.
     - floorplan check script in CI, placement run
   * - DR-11
     - A chroma beat spans two block columns but a current buffer holds one.
     - medium
     - Refetch: 11,520 current beats in the unweighted pass, in the budget.
     - cycle model, ``case=workload``
   * - DR-12
     - Stages planned at 1,000 ps miss by 30 to 60 ps once clock-to-output,
       setup, uncertainty and derates are taken.
     - medium
     - Every stage planned at 900 ps of logic and wire at placement.
     - placed timing at SS with scan, clock gates, OCV and uncertainty
   * - DR-13
     - The plan refits after each strip, so most strips are refined with a
       provisional table that is not the slice's, and their second vectors
       and costs refer to a reference the codec will not use.
     - high
     - Two passes over the quadrant: the unweighted pass over every strip, one
       fit, then the weighted pass, whose first vectors are fetched back
       through the cache port (section 1).
     - ``case=workload``, model comparison
   * - DR-14
     - After both domains are reset the job counter restarts, so the next job
       reuses the old tag and accepts eight stale beats.
     - high
     - Tag 0 is kept for a flush after every core reset, and jobs take tags 1
       to 3.
     - ``case=dr2_stale``
   * - DR-15
     - The asynchronous reset mask drops handshake outputs inside the setup
       window of the shared cache and of mode decision.
     - high
     - Reset assertion is synchronized too, so every output changes on a
       clock edge, and the mask is gone.
     - ``case=dr1_resets``, ``case=dr2_stale`` (no transfer in reset)
   * - DR-16
     - Unity weight at denominator 7 is 128, outside the 8-bit weight range,
       and units could read it as -128.
     - medium
     - Weights are 9-bit signed and clamped to within -128 to +127 of unity,
       as the codec codes the difference from unity.
     - model unit tests, ``case=dr9_fit``
   * - DR-17
     - Two sentences disagree on whether a continuing job's first strip has
       neighbours above.
     - low
     - Neighbours above are used whenever the strip continues the context from
       the strip directly above (section 2).
     - ``case=dr7_context``

2. Findings on the clock-gating plan of release 1.1
===================================================

The plan for release 1.1 (clock gates on the register banks, section 9 of the
specification) was read against the requirements and release 1.0 before the
work. Each row gives the finding, its severity, the rule now in the flow and
the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RV-1
     - A release that records its figures inside the clean checkout leaves
       the release commit with the old record, so a clean checkout of that
       commit fails the record check (release 1.0's ``2a1cc69`` does).
     - high
     - The figures are recorded in the working build and committed first. A
       clean checkout of that commit with an empty ``build/`` then runs
       ``make signoff`` without the record option, and the release run and
       the views run on that build.
     - run 016 (``runs/016_release_1_1.rst``, sections 1 and 2): clean
       checkout of ``94324cf``, SIGNOFF PASS, record 16 of 16
   * - RV-2
     - A gate behind a unit gate puts two gates in series, and gates that
       layout may not size or that sit at their tree's root leave late
       enables short and the gated branches late.
     - high
     - No gate behind the RTL's unit gates, layout may size the gates (ICGx1
       to ICGx5, RVT or LVT), the best-cost register and the AHB read data
       keep their hold multiplexers, and spread, insertion and enable slack
       are judged at the clock-tree stage.
     - clock-tree stage report (``build/cts/gates.txt``) and the enable-pin
       table at SS and FF (``gate_pins.tsv``), run 015, section 4
   * - RV-3
     - Sign-off files a gate's enable and test checks as ordinary setup and
       hold and keeps five paths a group, so its worst gating slack can be
       empty or wrong.
     - medium
     - The flow's timing step reports every gate's enable pin (func, SS and
       FF) and test pin (shift) with worst slack and start point.
     - ``build/final/timing/gate_pins.tsv`` and ``timing_shift``, compared
       with sign-off on the worst gate ends of run 016 (run 015, section 4)
   * - RV-4
     - The new outline moves every pin and changes size and chain lengths,
       so hand-written figures go stale and the abstract reads as a drop-in.
     - medium
     - Every figure that follows the outline is taken again from the 1.1
       run, and the integration notes call the abstract a new footprint
       with the same pin sequence.
     - views and parent read-back of run 016, pin shift against 1.0 in
       ``doc/integration.rst`` section 1; the port-budget sign-off table
       there is still run 014's (open, README section 3)
   * - RV-5
     - DRC window coverage counted across several layouts uses 1.0's die
       for the window grid.
     - medium
     - Draws only on the final GDS of 1.1, each keyed to its checksum, with
       the new die, and the count restarted on any layout change.
     - run 016, section 4: 134 of 667 windows on one GDS; the rest open

3. Findings on the spare-cell and ECO plan of release 1.2
=========================================================

The plan for release 1.2 (spare cells in the base layers and ECO 1, a metal-only
change that adds DONE_MASK) was read against the requirements and release 1.1
before the work. Each row gives the finding, its severity, the rule now in the
flow and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RW-1
     - Spares placed after global placement and all set dont_touch, spare
       flops included, stop the clock-tree builder on a dont_touch flop, so
       the base never reaches routing and ECO 1 has no start database.
     - high
     - Logic spares and tie nets are dont_touch. Spare flops stay free, with
       clock, scan enable, scan input and data tied. Every stage checks
       before it saves that every spare is still there, unsized and unused.
     - the base's clock-tree stage and the spare check of every stage in
       run 017 (``spares: 58 islands, 870 spare cells``)
   * - RW-2
     - ``tb/xprop_tb.sv`` also expects ID ``0x57504501``. On ECO 1's patched
       RTL it fails and stops ``make signoff``, or, left on ``rtl/``, it gives
       ECO 1 no four-state evidence.
     - high
     - The test patch in ``eco/eco1`` covers every test that reads ID and
       adds a reset check of DONE_MASK to the four-state run, which runs on
       the patched copy for ECO 1. The spares' own evidence comes from the
       gate-level benches.
     - ``make eco1-xprop`` in ``make signoff`` and ``make test``
   * - RW-3
     - A configuration under a name with no locked limits file passes the
       lock check with only its files checked, so nothing holds the ECO to
       the block's limits.
     - medium
     - The locked ``signoff/ogee_wpe_eco1.limits.toml`` includes the block's
       limits, and ECO 1's configuration is named ``ogee_wpe_eco1`` and
       includes it.
     - the lock check of ECO 1's runs (``make function-eco1`` in CI, 3 of 3
       items)
   * - RW-4
     - Spare islands outside the west placement region are moved out of it
       by the detailed placer, which leaves the AHB registers over 30 um
       from an island.
     - medium
     - An island inside a region joins it and is FIXED. The distance from
       every register to the nearest whole island is measured on the final
       DEF.
     - ``scripts/spare_distance.py`` on the base's final DEF in run 017
   * - RW-5
     - The plan had the patched bench fail on the base on exactly the new
       and ID checks, but with DONE_MASK at 0 the new reset, read-back and
       interrupt checks pass on the base.
     - medium
     - The checks that must fail on the base are those that read ID or need
       DONE_MASK at 1 (``eco/eco1/base_failures.txt``), and every other new
       check must pass there.
     - ``make eco1-base-bench`` on the base's final netlist, and sign-off's
       gate-level bench on ECO 1's final netlist, run 017

ECO 1's patches, change script and configuration stand at release 1.2's
commit ``4d449b3``. Release 1.3 folded ECO 1 into the RTL and the bench, so
the covers named above are those of release 1.2.

4. Findings on the 1,000 MHz grade of release 1.3
=================================================

The plan for release 1.3 (a 1,000 MHz grade of release 1.2 in its outline
and pins, cycle for cycle, with ECO 1 folded into the RTL, and one layout
signed off at 850 MHz and at 1,000 MHz) was read against the requirements and
release 1.2 before the work. Each row gives the finding, its severity, the
rule now in the flow and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RS-1
     - The core is fixed at release 1.1's 62,280 um2 and the floorplan check
       holds the starting utilization to 52 +/- 1%. A synthesis at 1,000 ps
       that grows the cell area by more than about 612 um2 stops the
       floorplan stage, so nothing after it runs.
     - high
     - The synthesis period is a recorded choice (1,000 ps) with its area.
       The rest of the speed comes from placement, repair and the trees.
       A miss would be listed with its figures, never met by a looser band.
     - the floorplan stage of run 020: 8,422.1 um2 synthesized, 52.37%
       (run 019, section 2)
   * - RS-2
     - Useful skew of about 100 ps on the fill lanes breaks the 60 ps spread
       target, and the leaf balance delays every leaf ahead of the latest
       register, which pulls the tree towards the 400 ps insertion target.
       Port registers have 2.6 ps of skew room left.
     - medium
     - Offsets only where the profile shows a stage that can borrow from a
       neighbour, planned and applied after the leaf balance, never on port
       or crossing registers. The profile asked for none, so none is applied.
     - run 019, section 1 (wire under 24 ps on every failing class); the
       clock-tree figures and sign-off's port-register skew in run 020
   * - RS-3
     - The release asks for SIGNOFF PASS and ``--release`` on both
       configurations, yet lets the 1,000 MHz items stand pending, with
       which that configuration ends OPEN and cannot be released. Removing
       ECO 1 in one commit also changes ``tools/README.rst``.
     - medium
     - Two outcomes are written: both grades pass and are released, or,
       after three attempts, release 1.3 is the 850 MHz grade alone with
       ``ogee_wpe_1ghz`` OPEN. Each grade has its own sign-off folder and
       failure marker. The tools rows changed in a commit of their own.
     - the verdict lines of both grades in the release run (run 021)
   * - RS-4
     - At 1,000 MHz the block draws at least 18% more, so its static drop
       rises to about 1.9% on VSS, and the remainder that the top keeps
       shrinks. "Drop-in" would be wrong for the power grid.
     - medium
     - The integration notes give each grade's drop per rail and the
       remainder left to the top. The drop-in claim covers footprint and
       pins, and the power share is stated as changed.
     - the drop figures of both grades in run 020, and
       ``doc/integration.rst`` section 7

5. Findings on the hand-off of release 1.3.1
============================================

The plan for release 1.3.1 (a parent that routes over the abstract, further
DRC draws, the two mutant survivors, a view manifest and the port budgets of
each grade, with release 1.3's layout unchanged) was read against the
requirements and release 1.3 before the work. Each row gives the finding,
its severity, the rule now in the flow and the run or test that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - RH-1
     - The abstract's M7 strips are 0.096 um wide obstructions, read at
       their own width, so M7's spacing table asks 0.072 um beside them where
       they leave 0.032 um to a bus wire. The reserved-track check and its
       good case used the same 0.032 um and passed. The block's own M7 metal
       is legal.
     - high
     - The abstract writer gives the M4, M5 and M7 obstructions the layer's
       least width as design-rule width and stops if the routed DEF has wider
       metal near an opening. The reserved-track check reads the spacing
       table, and the wide-strip abstract is now a failing case.
     - the parent trial of runs 022 and 023 (2,946 violations on release
       1.3's abstract, none on 1.3.1's); ``make script-test``
   * - RH-2
     - With every used layer blocked over the block, each signal pin may lie
       inside its own layer's obstruction, so a pin net shorts or finds no
       access. The parent read-back compared pin names only.
     - high
     - Each pin is cut out with 0.024 um of clearance, checked against the
       routed DEF's M4 and M5 metal. All 467 pins were covered in release
       1.3's abstract. A case with one pin covered fails on that pin alone.
     - the parent trial's pin nets and its covered-pin case (runs 022, 023)
   * - RH-3
     - The coverage script counts from clipped GDS files of draw folders that
       a machine change loses, and stops at the first draw without a passing
       report, so a draw killed for memory reads as a rule failure.
     - medium
     - One committed record a draw (seed, checksum, windows, verdict), the
       count taken from the records, a draw that could not run listed to be
       drawn again, coverage split into cell and macro windows with the open
       windows listed. Draws start only while at most one sign-off run is
       active.
     - ``runs/drc/`` and the coverage table of run 023;
       ``make script-test``
   * - RH-4
     - The plan-ready invariant fails at once on the search control alone,
       whose result inputs are free; the lost reset shows only after about
       2,600 cycles, so a shallow bounded run proves nothing; the project's
       assertions sit in ``rtl/``, which the release freezes.
     - medium
     - Induction proofs outside ``rtl/`` on copies in ``build/formal``: the
       lost reset on the fit with a written-since-reset flag a lane, the
       plan-ready invariant on the search core with the SRAM data free, each
       with a reach run and a broken copy. An undecided proof is no proof.
     - ``make formal-fit`` (proved, depth 3; record reached at step 2,573);
       ``make formal`` (plan-ready proved, depth 24, run 026; plan B end
       reached at step 24; ``tb/README.rst`` section 3)
   * - RH-5
     - A manifest that records each view's tool and version, repeated in the
       integration notes, would name the layout tool outside ``tools/``.
     - medium
     - The manifest names the step that wrote each view and points to
       ``tools/README.rst``, whose section 5 gives the tool of each step.
     - the manifest of run 023 and ``doc/integration.rst`` section 2

The shift-mode budgets are written as expressions, which ``make budgets`` now
evaluates from the constraints (run 022, section 5).
