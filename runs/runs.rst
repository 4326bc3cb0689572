..
   ==========================================================================
   runs.rst : table of the implementation runs
   ==========================================================================

############
Run table
############

Each row is one run of the flow, with the commit of its inputs. Slack is at
the slow corner with 5% OCV and the specification's uncertainty, in ps, from
the flow's own timing unless the row names sign-off. Area is standard-cell
area without fill. A record of each run that decided something stands beside
this table.

====  =======  ==============  ======  ======  =====  ========  ======  ==========  =======================
Run   Commit   Stage reached   WNS     TNS     Hold   Overflow  DRC     Cell area   Record
====  =======  ==============  ======  ======  =====  ========  ======  ==========  =======================
001a  54a7dbe  synthesis       -219    -46054  --     --        --      9,880 um2   001_first_synthesis
001b  210c077  synthesis       -381    -58669  --     --        --      9,251 um2   001_first_synthesis
002   7f9d596  placement       +51.1   0       -8.5   --        --      10,921 um2  002_first_placement
002   7f9d596  clock trees     +45.7   0       +5.4   --        --      11,088 um2  002_first_placement
003   72b6756  clock trees     +7.6    0       +14.8  --        --      --          003_clock_trees
004   72b6756  global route    +56.0   0       +15.0  0         --      11,375 um2  004_global_route
005   72b6756  detailed route  +113.6  0       -48.4  0         0       11,339 um2  005_detailed_route
006   72b6756  ECO             +71.0   0       +15.0  0         0       11,408 um2  006_eco_round
008   72b6756  sign-off        +71.2   0       +4.0   0         22,993  11,408 um2  008_first_signoff
007   594abab  ECO, new grid   +82.6   0       +15.0  0         0       --          007_supply_grid
009   9e1fc4b  placement       +81.3   0       -8.5   --        --      --          009_rtl_freeze
009   6629671  placement       +63.4   0       -8.5   --        --      10,924 um2  009_rtl_freeze
011   594abab  sign-off        +82.9   0       +5.1   0         0       --          011_second_signoff
012   bf32cf2  sign-off        +80.5   0       +1.3   0         0       11,362 um2  012_release_signoff
013a  4c25d40  timing checks   +63.9   0       +15.0  0         --      --          013_closure
013b  94b52d4  timing checks   +63.9   0       +14.9  0         --      11,324 um2  013_closure
014   2a1cc69  sign-off        +63.9   0       +14.9  0         0       11,324 um2  014_release
015   8cd0c24  final           +74.8   0       +15.0  --        --      --          015_clock_gating
016   94324cf  sign-off        +74.8   0       +15.0  0         0       10,844 um2  016_release_1_1
017a  4d449b3  sign-off, base  +64.6   0       +15.0  0         0       10,819 um2  017_spares_eco1
017b  4d449b3  sign-off ECO 1  +64.6   0       +15.0  0         0       10,819 um2  017_spares_eco1
018a  4d449b3  sign-off, base  +64.6   0       +15.0  0         0       10,819 um2  018_release_1_2
018b  4d449b3  sign-off ECO 1  +64.6   0       +15.0  0         0       10,819 um2  018_release_1_2
019a  4d449b3  placement, 1G   -116.8  -18748  --     --        --      --          019_speed_grade_profile
019b  4d449b3  final, 1G       -111.4  -27402  --     --        --      --          019_speed_grade_profile
020a  d0edb7f  synthesis, 1G   -191.8  -67473  --     --        --      8,422 um2   019_speed_grade_profile
020b  d0edb7f  placement, 1G   +25.7   0       -8.5   --        --      10,063 um2  019_speed_grade_profile
020c  d0edb7f  final, 1G       +43.1   0       +14.9  0         --      --          019_speed_grade_profile
020d  d0edb7f  sign-off, 850   +188.3  0       +14.9  0         0       11,046 um2  019_speed_grade_profile
020e  8ece3dd  placement, 1G   +43.6   0       -8.5   --        --      10,139 um2  019_speed_grade_profile
020f  8ece3dd  global rt., 1G  +32.5   0       +15.0  0         --      --          019_speed_grade_profile
020g  8ece3dd  final, 1G       +46.1   0       +15.0  0         --      --          019_speed_grade_profile
020h  938885e  sign-off, 850   +169.5  0       +15.0  0         0       10,970 um2  020_speed_grade_signoff
020i  938885e  sign-off, 1G    +46.2   0       +15.0  0         0       10,970 um2  020_speed_grade_signoff
021a  938885e  sign-off, 850   +169.5  0       +15.0  0         0       10,970 um2  021_release_1_3
021b  938885e  sign-off, 1G    +46.2   0       +15.0  0         0       10,970 um2  021_release_1_3
022a  0b31796  sign-off, 850   +169.5  0       +15.0  0         0       10,970 um2  022_handoff_completion
022b  0b31796  sign-off, 1G    +46.2   0       +15.0  0         0       10,970 um2  022_handoff_completion
023a  8ffaf31  sign-off, 850   +169.5  0       +15.0  0         0       10,970 um2  023_release_1_3_1
024a  473737c  sign-off, 850   +225.7  0       +15.0  0         0       11,000 um2  024_three_port_faults
024b  473737c  sign-off, 1G    +61.1   0       +15.0  0         0       11,000 um2  024_three_port_faults
025a  e6f9cb6  sign-off, 850   +225.7  0       +15.0  0         0       11,000 um2  025_release_1_3_2
025b  e6f9cb6  sign-off, 1G    +61.1   0       +15.0  0         0       11,000 um2  025_release_1_3_2
027a  5522f6f  sign-off, 850   +225.7  0       +15.0  0         0       11,000 um2  027_release_1_3_2_bench
027b  5522f6f  sign-off, 1G    +61.1   0       +15.0  0         0       11,000 um2  027_release_1_3_2_bench
====  =======  ==============  ======  ======  =====  ========  ======  ==========  =======================

Synthesis slack is the synthesis estimate with ideal clocks and fan-out wires,
before any repair. Rows 005 to 007 are the flow's own timing after routing,
which run 013 found to rest on estimates for rerouted nets and on port budgets
counted from a register chosen on estimated clock arrivals; row 008 and the
later sign-off rows are sign-off's extraction and timing, with hold at FF. The DRC count of row 008
is the markers of the kit's deck beyond those of stock blocks. Run 008 judged
the layout of runs 005 and 006. Run 010 (scan shift and four-state
simulation) has a record but no row, since it places nothing. Row 012 is
the build of a clean checkout of ``bd47789`` judged at ``bf32cf2`` (only the
pending list changed); it gave SIGNOFF PASS.

Rows 013a and 013b are the working build judged by sign-off's timing checks
alone (``--only``), with the ECO fix of ``94b52d4`` between them; 013b's
layout is the release's. Row 014 is release 1.0: a clean checkout of
``2a1cc69``, ``make signoff SIGNOFF_RECORD=--record``, ``signoff run
--release`` and ``make views``. Its record landed in ``42a71d2``, which
names release 1.0: ``2a1cc69`` holds run 012's record, so ``make signoff``
without the record option fails the record check on a clean checkout of it.

Row 015 is the working build of the clock-gating change (commit
``8cd0c24``'s layout) in the flow's own final timing; its ``make signoff
SIGNOFF_RECORD=--record`` wrote the record that ``94324cf`` holds. Row 016
is release 1.1: a clean checkout of ``94324cf`` with an empty ``build/``,
``make signoff`` without the record option, ``signoff run --release`` and
``make views``. Run 015's record was written on an earlier machine; run 016's
sign-off held all 16 recorded figures, and its final DEF and GDS are byte for
byte those of a rebuild of the working build on the release machine.

Rows 017a and 017b are the working build of release 1.2: the base with spare
cells (``signoff/ogee_wpe.toml``) and ECO 1 on it
(``signoff/ogee_wpe_eco1.toml``), from one ``make signoff
SIGNOFF_RECORD=--record``, whose records ``4d449b3`` holds.
Rows 018a and 018b are release 1.2: a clean checkout of ``4d449b3`` with an
empty ``build/``, ``make signoff`` without the record option, ``signoff run
--release`` for each configuration and ``make views``; its layouts are byte
for byte run 017's.

``runs/signoff.csv`` holds the main figures of run 017, one set for each
configuration, written by the sign-off command (``make signoff
SIGNOFF_RECORD=--record``); its record check holds later runs to them.

Rows 019a and 019b time release 1.2's base layout against the 1,000 MHz
constraints (``1G``) before any change, at placement and on the final
extraction; they decide nothing on their own but set the classes of run 019.
Rows 020a to 020g are the flow's own timing of the folded RTL built against
1,000 MHz, with synthesis mapped against 1,000 ps. Rows 020a to 020d are the
first layout, whose pins the pin placer had moved, and 020d its 850 MHz
sign-off; rows 020e to 020g are the layout with the pins of release 1.2.
Rows 020h and 020i are sign-off of that one layout at 850 MHz
(``signoff/ogee_wpe.toml``) and at 1,000 MHz (``signoff/ogee_wpe_1ghz.toml``),
from one ``make signoff SIGNOFF_RECORD=--record`` in the working build.
Rows 021a and 021b are release 1.3: a clean checkout of ``938885e`` with an
empty ``build/``, ``make signoff`` without the record option (both grades),
``signoff run --release`` for each grade and ``make views``; its layout is
byte for byte run 020's.
Rows 022a and 022b rebuild release 1.3's layout on a new machine and judge it
again, in the working build of release 1.3.1; its DEF and GDS are byte for
byte run 021's, and the record option left ``runs/signoff.csv`` unchanged.
Row 023a is release 1.3.1 at 850 MHz: a clean checkout of ``8ffaf31`` with
an empty ``build/`` beside a copy of the locked files, ``make signoff``
without the record option, ``signoff run --release`` and ``make views``, with
the parent trial and the manifest. Its 1,000 MHz runs had not ended when the
record was written.
Rows 024a and 024b are the new layout with the three port faults mended
(``25c0bb6``, with the further bench case of ``473737c``), built from
synthesis with an empty ``build/`` and judged in both grades by one ``make
signoff SIGNOFF_RECORD=--record`` in the working build.
Rows 025a and 025b are release 1.3.2's layout before the locked case
``context_above`` was extended: a clean checkout of ``e6f9cb6`` beside a copy
of the locked files, ``make signoff GRADES=ogee_wpe`` without the
record option, ``signoff run --release`` for each grade (the 850 MHz one failed on the
mutant bar alone) and ``make views``; its layout is byte for byte run 024's.
Rows 027a and 027b are release 1.3.2: a clean checkout of ``5522f6f``, with
the locked case ``context_above`` extended, beside a copy of the locked
files, ``signoff run --release`` for each grade and ``make views``; its layout
is byte for byte run 024's.
