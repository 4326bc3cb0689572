..
   ==========================================================================
   021_release_1_3.rst : release 1.3 from a clean checkout
   ==========================================================================

##############################################
Run 021: release 1.3 from a clean checkout
##############################################

Release 1.3 is commit ``938885e``, which holds run 020's records of both
grades. A clean clone of it, with an empty ``build/``, ran ``make signoff
SIGNOFF_JOBS=12`` without the record option, then ``signoff run --release``
for each grade with its own ``--out``, then ``make views``. The clone stood
outside the folder that holds the locked files, so the lock check had nothing
to compare there (N/A); it passed in run 020 and in CI.

1. Layout
=========

The clean build rebuilt the technology views, synthesis and every layout
stage. Its final DEF is byte for byte that of run 020's working build
(SHA-256 ``27f7102b5a44...``), and so is its GDS (``0515df26fc5a...``).

2. Verdicts
===========

``make signoff`` judged the layout in both grades and ran the own checks:

::

    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  record       16 of 16 items passed, 0 s
    targets of ogee_wpe
    pass  clock skew: 40.9 ps against 60 ps
    pass  clock insertion delay: 326.8 ps against 400 ps
    targets of ogee_wpe_1ghz
    pass  clock skew: 40.9 ps against 50 ps
    pass  clock insertion delay: 326.8 ps against 400 ps
    spare_distance: pass, 58 whole islands, 13798 registers, median 11.4 um, farthest 22.9 um
    scan gate fault: pass, failing chains 1
    xprop: pass, no unknown output in 5121 core and 2407 AHB cycles
    largest difference 0.2 ps over 40 register ends
    every output port reads no better in the flow than in sign-off

Every figure of both records matched: setup +169.5 ps at 850 MHz and
+46.2 ps at 1,000 MHz at SS, hold +15.0 ps at FF, power 154.15 mW and
180.89 mW at TT.

``signoff run --release`` then ran every check again against the record:

::

    signoff run signoff/ogee_wpe.toml --release -j 6 --out build/signoff/release
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    signoff run signoff/ogee_wpe_1ghz.toml --release -j 8 --out build/signoff/release_1ghz
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS ogee_wpe_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The 850 MHz release run went beside the 1,000 MHz run of ``make signoff``,
and the 1,000 MHz release run beside ``make views`` and a DRC draw; the
machine's peak memory with two runs side by side was 36 GB of 47.

3. Views
========

``make views`` built the GDS, netlist, LEF abstract, SPEF, the Liberty
models of both grades at SS, TT and FF, and the constraints of ``func`` at
850 MHz, ``func`` at 1,000 MHz and ``shift``, and read each model back in a
parent netlist on its grade's constraints.

::

    abstract_tracks: build/views/ogee_wpe.lef: 1481 reserved M7 tracks open, 1481 strips
    check_reserved_tracks: build/views/ogee_wpe.lef: pass (1481 M7 obstructions, 1481 reserved tracks open)
    check_sdc_view: build/views/ogee_wpe_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_1ghz_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_shift.sdc: pass (467 ports, 2 clocks, 1 held ports)
    parent: 467 signal pins in both the abstract and the SS model   (and so on, for each of the six models)

``scripts/pin_shift.py`` against release 1.2's abstract:

::

    old  284.256 x 226.800 um, 467 signal pins
    new  284.256 x 226.800 um, 467 signal pins
    edge    pins    least     mean  largest  um along the edge
    north    294    0.000    0.000    0.000
    south     66    0.000    0.000    0.000
    west      89    0.000    0.000    0.000
    east      18    0.000    0.000    0.000
    pin order: same on every edge

The old abstract is release 1.2's, built by ``make views`` from a clean
checkout of ``4d449b3`` (run 018).

The parent read-back gives the worst boundary slack of each interface in ps
(setup in the model's grade; hold is the same in both grades).

======================  =========  ========  ========  ========  =======  =======  =======
Interface and grade     Direction  Setup SS  Setup TT  Setup FF  Hold SS  Hold TT  Hold FF
======================  =========  ========  ========  ========  =======  =======  =======
reference cache, 850    input      +335.1    +422.9    +465.6    +119.4   +86.7    +69.5
reference cache, 850    output     +389.3    +471.0    +518.9    +192.5   +131.9   +96.2
result stream, 850      input      +223.0    +377.3    +459.5    +262.1   +170.6   +123.1
result stream, 850      output     +496.4    +560.9    +600.7    +147.3   +103.8   +77.9
AHB-Lite, 850           input      +676.1    +856.8    +956.3    +79.2    +49.5    +33.9
AHB-Lite, 850           output     +965.7    +1,050.4  +1,098.9  +171.8   +111.4   +77.2
scan, 850               input      +1,307.3  +1,430.0  +1,498.0  +310.0   +223.2   +168.0
scan, 850               output     +1,186.6  +1,357.7  +1,452.1  +493.1   +343.0   +251.5
reference cache, 1,000  input      +239.1    +326.9    +369.6    +119.4   +86.7    +69.5
reference cache, 1,000  output     +293.3    +375.0    +422.9    +192.5   +131.9   +96.2
result stream, 1,000    input      +117.0    +271.3    +353.5    +262.1   +170.6   +123.1
result stream, 1,000    output     +390.4    +454.9    +494.7    +147.3   +103.8   +77.9
AHB-Lite, 1,000         input      +676.1    +856.8    +956.3    +79.2    +49.5    +33.9
AHB-Lite, 1,000         output     +965.7    +1,050.4  +1,098.9  +171.8   +111.4   +77.2
scan, 1,000             input      +1,307.3  +1,430.0  +1,498.0  +310.0   +223.2   +168.0
scan, 1,000             output     +1,186.6  +1,357.7  +1,452.1  +493.1   +343.0   +251.5
======================  =========  ========  ========  ========  =======  =======  =======

Every interface keeps positive slack at every corner in both grades. These
figures count from the block's pins without derates, so they are not
sign-off's (``doc/integration.rst`` section 5).

4. DRC windows
==============

Each sign-off run on one GDS draws the same 134 of the die's 667 windows.
After the release runs, two more draws on this GDS (``signoff run
signoff/ogee_wpe.toml --only drc --seed 41`` and ``--seed 42``) passed, with
no marker beyond the stock rules. ``scripts/drc_coverage.py`` counts them,
keyed to the GDS's checksum::

    build/signoff/full: 134 windows, 134 of 667 checked so far
    build/signoff/drc_41: 134 windows, 204 of 667 checked so far
    build/signoff/drc_42: 134 windows, 247 of 667 checked so far
    coverage: 247 of 667 windows

The other 420 windows were never drawn and stay open.

5. Not done
===========

No parent design timed the block in place or routed over its abstract. The
power and drop figures rest on typical-only SRAM models and are estimates.
