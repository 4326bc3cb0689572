..
   ==========================================================================
   025_release_1_3_2.rst : release 1.3.2 from a clean checkout
   ==========================================================================

################################################
Run 025: release 1.3.2 from a clean checkout
################################################

Release 1.3.2 is commit ``e6f9cb6``: the RTL mends of ``25c0bb6``, the
further bench case of ``473737c`` and run 024's record of both grades in
``runs/signoff.csv``. A clone of ``473737c`` with an empty ``build/``, beside
a copy of the locked files as CI's checkout has them, built the layout with
``make gds`` while run 024 was still judging its working build. The clone
was then moved forward to ``e6f9cb6``, whose changes from ``473737c`` are
run 024's record, ``runs/runs.rst``, ``runs/signoff.csv`` and
``tb/README.rst``, none of them an input of a layout stage; ``make -q gds``
then reported everything up to date, and the clone's tree was a clean
checkout of ``e6f9cb6``. On it ran, side by side:

* ``signoff run signoff/ogee_wpe_1ghz.toml --release -j 5 --out
  build/signoff/full_1ghz``, the 1,000 MHz grade with the release bars,
  which also runs every check of a plain sign-off run;
* ``make signoff GRADES=ogee_wpe SIGNOFF_JOBS=5``, the 850 MHz grade without
  the record option and the project's own checks, whose flow correlation
  reads the 1,000 MHz run above;
* ``signoff run signoff/ogee_wpe.toml --release -j 4 --out
  build/signoff/release``, the 850 MHz release bars;
* ``make views``.

The grades were judged side by side, not one after the other as ``make
signoff`` alone does, to end within the session.

1. Layout
=========

The clean build rebuilt the technology views, synthesis and every layout
stage in 21 minutes. Its final DEF (SHA-256 ``e38b55cf24b4...``) and GDS
(``fc83cd7c2030...``) are byte for byte those of run 024's working build.

2. Verdicts
===========

The sign-off runs had not ended when this record was first written; their
verdicts follow in a later commit.

3. Views
========

``make views`` ran beside the sign-off runs on the same final database and
passed in 8 minutes. It wrote every view of both grades, held each written
constraint file to its mode, read each model back in the parent netlist,
routed the parent trial over the abstract and wrote the manifest:

::

    check_reserved_tracks: build/views/ogee_wpe.lef: pass (1481 M7 obstructions, 1481 reserved tracks open at the spacing table's distance)
    check_sdc_view: build/views/ogee_wpe_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_1ghz_func.sdc: pass (467 ports, 2 clocks, 2 held ports)
    check_sdc_view: build/views/ogee_wpe_shift.sdc: pass (467 ports, 2 clocks, 1 held ports)
    check_parent_route: build/views/parent_route/good/parent.def: 467 pin nets, 1481 bus nets, 349016.7 um of wire
    check_parent_route: pass, every net routed and connected, no router violation, ...
    check_parent_route: fails on video_740 alone, as it must
    check_parent_route: fails on rc_req_valid alone, as it must

The abstract is byte for byte release 1.3.1's (``bd21ddf5f756...``). The
parent read-back of each model kept positive slack on every interface at every
corner; ``doc/integration.rst`` section 5 gives the table. The manifest is
``runs/025_views_manifest.txt``, written from commit ``e6f9cb6`` and the
final database ``ab8594f34b44...``.
