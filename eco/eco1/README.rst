..
   ==========================================================================
   README.rst : ECO 1 register change and its tests
   ==========================================================================

################
ECO 1: DONE_MASK
################

1. Patches
==========

``rtl.patch`` adds DONE_MASK as ``CTRL[2]`` in ``rtl/wpe_ahb_regs.sv``. The bit
is written and read as IRQ_EN, cleared by the AHB reset, and keeps DONE out of
``ahb_irq`` while it is 1. The patch also raises ID to ``0x57504502``.

``tests.patch`` brings the testbenches to the new register map. It sets the new
ID in ``tb/ogee_wpe_tb.sv`` and ``tb/xprop_tb.sv``, expects CTRL to read ``0x6``
after the write of all ones in the register checks of ``case=dr3_rate``, and has
the four-state run check that DONE_MASK reads 0 after reset. It adds the case
``done_mask`` in ``tests/cases``, with its expected stream from
``model/expected.py``. Each of its 18 checks prints ``check NAME: pass`` or
``check NAME: FAIL`` with the values seen, and the case runs to its end before
it fails on any failed check.

A CTRL write with START clear while BUSY completes with OKAY after one wait
state. The bench had taken every OKAY response to have none, since no case made
that write. It now allows one wait state on the single such write that
``done_mask`` makes, and the check ``busy_wait_state`` requires it.

2. Checks on the previous design
================================

With ``tests.patch`` alone, the seven checks in ``base_failures.txt`` fail.
``id_revision`` reads ``0x57504501``, and the six checks whose names begin with
``masked_`` need DONE_MASK to hold a 1, which the previous CTRL does not store.
The other eleven pass, because with DONE_MASK at 0 the block behaves as before.
Of the existing cases, ``dr1_resets``, ``dr2_stale`` and ``dr3_rate`` fail at
their first ID read and the other five pass. The four-state run fails on its ID
check.

3. Copies
=========

Neither patch is applied to the tree itself. ``make eco1-sources`` copies the
sources to ``build/eco1/src`` and applies ``rtl.patch`` and then
``tests.patch`` there, and copies the tests alone to ``build/eco1/base_src``
with ``tests.patch``. ``scripts/eco_design.py`` writes the design description
of the patched copy (``build/eco1/design.json``) with the extra run, which
ECO 1's sign-off configuration reads.

4. Change and checks
====================

``change.tcl`` makes the change on the base's final database. It finds the
logic that the change joins by name in the synthesized netlist and checks each
driver, takes the free spares of each kind nearest the AHB registers, moves
their inputs from their ties to the logic, rewires the pins that the new terms
replace, restitches the scan chain through the new flop, and routes only the
nets it touched. Nothing is placed, moved, resized or removed. It writes the
spares it used to ``spares_used.tsv``.

The table lists the make targets.

===================  ==========================================================
Target               Result
===================  ==========================================================
``eco1-synth``       the changed RTL synthesized, the equivalence reference
``eco1``             the changed layout, its GDS, picture and timing
``eco1-paths``       setup and hold through each used spare at SS and FF
``eco1-xprop``       the four-state run of the changed RTL
``eco1-base-bench``  the patched bench on the base's final netlist
``eco1-gate-bench``  the patched bench on ECO 1's final netlist
``function-eco1``    lock, design and bench of ECO 1's configuration (CI)
``eco1-signoff``     the whole sign-off of ECO 1 and the checks above
===================  ==========================================================
