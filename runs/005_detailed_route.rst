..
   ==========================================================================
   005_detailed_route.rst : detailed route, stacked macros and filler cells
   ==========================================================================

#############################################
Run 005: detailed route and the macro walls
#############################################

1. Cause
========

The first detailed route, on the global route of run 004 with 8 threads,
ended after 223 s and nine rounds with 13 violations that no new start
removed::

    [WARNING DRT-9934] 11 pins can be entered only through a routing blockage or too near one
    [WARNING DRT-9910] 13 violations are left after 9 rounds; this layout does not close.
    violation type: Metal Spacing
        srcs: net:u_search.u_window.g_luma\[2\].u_bank._002_ inst:u_search.u_window.g_luma\[3\].u_bank.u_macro
        bbox = (18.8560, 102.9600) - (18.8800, 103.0080) on Layer M4

Every one lay where two macros of a wall abut: the lowest read pin
(``rd_out[0]``, 48 nm above the macro's edge) of the upper macro against the
M4 obstruction of the one below, in the luma walls (6), the chroma walls (2)
and the region store (3 spacing, 2 shorts). The fill step then stopped,
because only RVT fillers were listed and the LVT rows need their own
(``DPL-0050 No fillers found for LVTN``).

2. Fix
======

The macros of each wall now stand 0.48 um apart, ten M4 pitches, so that the
pin can be reached from below. A first gap of 0.54 um put 3,202 macro pins
off their M4 tracks and the router refused them (``DRT-0073``); the gap must be
whole M4 pitches, and the floorplan script now stops on any other value. The
luma band grows from 168.00 to 169.44 um (``BAND_HEIGHT``), the chroma walls
and the region stacks by 0.48 um. The filler list holds the RVT and LVT
fillers of one and two sites; no decap cells are used after routing.

3. Results
==========

The table compares the two routes.

===================================  =============  =============
Figure                               Abutted walls  0.48 um gaps
===================================  =============  =============
Violations by round                  18,737 ... 13  18,482 ... 0
Rounds                               9              9
Detailed route wall time             223 s          97 s
Router violations at the end         13             0
Filler cells                         stopped        953,101
Signal wire (um)                     956,155        934,677
Vias                                 982,324        946,825
M7 segments, none on reserved        --             22,864
===================================  =============  =============

Placement met +77.8 ps (run 002: +51.1) on the new floorplan. The router's
own extraction of the final route gives +113.6 ps of setup at SS, and hold
misses of -32.3 ps at SS and -48.4 ps at FF, all into the write data of the
region store from the moments' totals::

    u_moments.g_component[2].total_xx[8]$_DFF_P_/QN  u_moment_store.g_component[2].g_half[1].u_bank.u_macro/wd_in[48]  -48.37

These are left to the ECO round on the sign-off extraction (run 006).

4. Open points
==============

* The specification gives the luma walls as 168 um tall and abutted; it
  needs the 0.48 um gaps and the band of 169.44 um.
* Fillers are one and two sites wide, so the layout holds 953,101 of them.
