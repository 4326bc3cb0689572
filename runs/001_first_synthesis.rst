..
   ==========================================================================
   001_first_synthesis.rst : first full synthesis and the lane count
   ==========================================================================

#################################################
Run 001: first synthesis and ``MOMENT_LANES``
#################################################

1. Runs
=======

The full RTL was synthesized twice at the slow corner with the functional
constraints, scan-ready flops, kept registers and instantiated clock gates
(``make synth`` and ``make counts``). The first run used the planned 16 moment
lanes, at commit ``54a7dbe``. The second set ``MOMENT_LANES`` to 8, the
smallest accepted value, on the RTL of commit ``210c077``. Counts are from the
synthesized netlist by instance, buffers and ties included.

2. Cells by unit
================

The table compares the plan with both runs.

===================  ========  ==========  =========
Unit                 Plan      16 lanes    8 lanes
===================  ========  ==========  =========
u_fill (with lanes)  8,500     16,460      16,276
u_search             9,000     13,276      13,130
u_moments            15,000    18,948      15,092
u_moment_store       500       1,983       1,965
u_fit                8,000     12,466      12,276
u_job_ctrl           1,500     914         901
u_ahb_regs           2,500     407         409
u_cdc                500       593         604
u_out                1,000     531         522
top level buffers                3,620       3,299
Total                about     69,205      64,481
                     49,000
===================  ========  ==========  =========

Registers: 14,439 at 16 lanes and 13,795 at 8. Cell area: 9,880 um2 and
9,251 um2, beside 22,950 um2 of macros.

3. Decision
===========

``MOMENT_LANES`` is set to 8, which comes nearest to 52,000 cells. The design
is still 12,481 cells (24%) over the planned size with the parameter at its
lower bound. The excess is in units whose cost the plan underestimated: the
return buffer of the fill (2,048 flops for 16 beats of 128 bits, plus its
write enables and read select), the three fit lanes with their multipliers
and 1,358 flops, the search aligner's 512-bit select and the region store's
registered read data (768 flops). Every ASAP7 flop has an inverted output, so
about one inverter comes with each register whose polarity is kept. None of
this is padding, and no function was cut to reach the target. The size check
of sign-off allows 1.5 times the locked 104,000 cells, so the count does not
fail it.

4. Timing estimate
==================

The synthesis estimate with ideal clocks and fan-out wires gave a worst slack
of -219 ps (16 lanes) and -381 ps (8 lanes), before any repair. These figures
are not layout timing. Placement figures are in the run table.
