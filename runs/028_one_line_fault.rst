..
   ==========================================================================
   028_one_line_fault.rst : the STRIPS_DONE capture fault and its case
   ==========================================================================

#########################################################
Run 028: the STRIPS_DONE capture fault and its bench case
#########################################################

The fault is one line of ``rtl/wpe_cdc.sv``, line 134 of release 1.3.2's
RTL: ``if (capture) begin`` made ``if (!(capture)) begin``, so the AHB side's
STRIPS_DONE loads the core's report snapshot in every cycle except those of a
capture. The RTL was not changed. ``tb/README.rst`` section 6 gives the cause
of the escape and the weakness that remains.

Commit ``610ba22`` adds ``tests/cases/counters_ahb_reset.scn`` with its
expected stream from ``model/expected.py``. The case is a job of one strip,
an AHB reset while no job runs, and then a job of two strips. It runs as a
further bench of both grades (``signoff/ogee_wpe_block.toml``). The commit
also adds ``make faults`` with ``scripts/faults.py`` and
``tests/cases/faults.tsv``, and the judge's bad cases in ``make
script-test``. No RTL line, constraint, flow script or layout input changed,
so release 1.3.2's layout and records (runs 024, 025 and 027) stand.

1. Runs
=======

All runs were in the working build, on the RTL of release 1.3.2, with
Verilator 5.046.

* ``make faults``: both builds took 1 min 28 s one after the other on three
  threads each.

  ::

      caught cdc_capture_inverted (rtl/wpe_cdc.sv line 134) case=counters_ahb_reset at 1.176 ns
               design: pass
               fault:  fail: BENCH FAIL at 42234.050 ns: STRIPS_DONE after an AHB reset: register 020 reads 00000001, expected 00000000
      caught cdc_capture_inverted (rtl/wpe_cdc.sv line 134) case=counters_ahb_reset at 1.0 ns
               design: pass
               fault:  fail: BENCH FAIL at 35961.550 ns: STRIPS_DONE after an AHB reset: register 020 reads 00000001, expected 00000000
      faults: 2 of 2 runs caught, 0 missed

* The fault's build from ``make faults`` ran the twelve locked cases at
  1.176 ns and at 1.000 ns, with seed 1. All 24 runs gave ``BENCH PASS``.
* ``make function``: the sign-off command's lock, design, bench, coverage
  and mutant checks at 850 MHz. The bench check passed 16 of 16 items, on
  the twelve locked runs. Coverage was 99.56% of lines and 98.66% of
  branches. The mutant check caught 26 of 30 over all modules and 19 of 20
  in control logic, with 2 mutants proved equivalent and the five known
  survivors (1, 18, 23, 29, 93). These figures equal run 027's, since no
  drawn mutant lies on the fault's line. In the mutant check's own runs with
  no mutant on, ``case=counters_ahb_reset`` passed with 2 jobs and 112,533
  core cycles.
* ``signoff run signoff/ogee_wpe_1ghz.toml --only
  lock,design,bench,coverage,mutants``: the same at 1,000 MHz, all five
  checks passing, coverage 99.6% of lines and 98.8% of branches, mutants 26
  of 30 and 19 of 20 with the same survivors.
* ``model/expected.py --check`` passed on 13 scenarios.

2. CI trial
===========

``.ci/run`` ran on a clean clone of ``610ba22``, beside a copy of the
locked files, with an empty environment (only ``PATH`` and an empty
``HOME``). It passed in 444 s; ``make test`` took 439 s of that, and
``make faults`` in it gave the two caught runs above.

3. Not run
==========

No layout stage, whole sign-off run or release run was made, since no input
of them changed. A release's mutant count does not take further benches.
The fault was not put through the sign-off command's own bench check, which
runs the twelve locked runs alone.
