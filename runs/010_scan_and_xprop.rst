..
   ==========================================================================
   010_scan_and_xprop.rst : scan shift and unknown outputs after reset
   ==========================================================================

##############################################
Run 010: scan shift and unknown outputs
##############################################

1. Runs
=======

Two simulations cover what the sign-off command does not check. Both ran in
four states from unknown, on commit ``1573a80`` with the targets ``make
scan-sim`` and ``make xprop``, at seed 1.

* ``scan-sim`` traces the chains of the placed netlist of run 002 (RTL of
  commit ``7f9d596``) with ``scripts/scan_chains.py``, then shifts a random
  stream through every chain with ``tb/scan_shift_tb.sv``. The cells are the
  kit's behavioural models, loaded a second time under LVT names, with the
  macro models of ``tb/models``. Paths and timing checks are off, so the
  shift runs with zero delay.
* ``xprop`` runs the RTL of ``design.json`` with ``tb/xprop_tb.sv``, the
  macro models and the kit's clock gate model. It sees only the ports.

2. Scan shift
=============

The test sets ``test_mode`` and ``scan_en`` to 1, holds both reset pins high
and runs each clock at 100 MHz. It shifts in three steps: the core clock
alone for the longest core chain plus 64 bits, both clocks together for the
AHB chain plus 64 bits, and the AHB clock alone for the same. A flop of the
wrong clock in a chain therefore stops that chain in one of the single-clock
steps. After ``n`` edges of its clock, each output must equal input bit
``n - length`` (inverted on an inverting chain), and every bit from the first
full pass on is compared. The table gives the result of each chain.

=====  ========  ==============  ======  ==========  ======
Chain  Clock     Flops (traced)  Shifts  Polarity    Result
=====  ========  ==============  ======  ==========  ======
0      clk_core  1,934           2,315   in phase    pass
1      clk_core  1,934           2,315   in phase    pass
2      clk_core  1,934           2,315   in phase    pass
3      clk_core  1,935           2,315   inverting   pass
4      clk_core  1,934           2,315   in phase    pass
5      clk_core  1,934           2,315   in phase    pass
6      clk_core  1,934           2,315   in phase    pass
7      clk_ahb   252             632     in phase    pass
=====  ========  ==============  ======  ==========  ======

The trace found all 13,791 scan flops on exactly one chain each, and only the
four reset synchronizer flops without scan. Every flop output is inverted, so
a chain of odd length inverts, and the inverters that repair put on the
chains cancel out in each of them. The 6,459 flops behind the five clock
gates shifted, so the gates pass the clock with ``scan_en`` high. The run
shifted 26.3 us of simulated time in about 6 s, of which 3.5 s were the
trace.

.. code-block:: text

   scan_chains: pass, 13791 scan flops on 8 chains, 4 synchronizer flops without scan
   scan shift: pass, 8 chains, 13791 flops, 26.3 us shifted

The netlist after the clock trees (``build/cts``) was also run from a copy,
outside the target, with the same lengths, polarities and result.

3. Unknown outputs
==================

Every input except the clocks, the reset pins and the mode pins starts
unknown. Address, control and write data of the AHB port, and the tag and
data of the return port, are unknown whenever they are not qualified, and the
six unused bits of every returned sample are unknown throughout. The ready
inputs of the cache and result ports are random, and the cache returns each
beat 12 cycles after its request.

From four cycles after its pin first rises, each domain is checked at every
falling edge, through every later reset: ``rc_req_valid``, ``rc_rsp_ready``,
``res_valid``, ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_irq`` and
``scan_out`` must be 0 or 1, the request fields while ``rc_req_valid`` is
high, ``res_data`` while ``res_valid`` is high, and ``ahb_hrdata`` at the end
of every read that completes with OKAY. The table lists the steps.

=======================================  ==========================================
Step                                     Seen
=======================================  ==========================================
Both pins low, then register accesses    ID read, a byte read refused with ERROR
Job of no strips                         store clear, DONE, one job record
Job from strip 30 over 8 strips          REJECTED
One strip with the fit                   JOB and START refused while busy, two
                                         first vector records after 1,549 cycles
Core reset during that strip             ABORTED with the interrupt
Fit alone                                three parameter records and a job record
                                         after 2,870 cycles
AHB reset alone during a job             job record sent, STATUS and SEARCH at
                                         their reset values
=======================================  ==========================================

.. code-block:: text

   xprop: 5121 core and 2407 AHB cycles checked, 955 requests, 955 beats
   xprop: records: 2 first vector, 3 parameter, 3 job
   xprop: pass, no unknown output in 5121 core and 2407 AHB cycles

The run takes under a second. Seeds 2 to 5 were run by hand and passed too.

The RTL's assertions are switched off by the testbench for the first three
core edges. Their ``disable iff (rst)`` does not disable them while the reset
is still unknown, and three of them (``luma_write_read`` and
``chroma_write_read`` in ``wpe_window``, ``write_read`` in
``wpe_current_buf``) failed on the first edge of a run from unknown. The
reset is known from the third edge, and the assertions stay on from there.

4. Failing inputs
=================

Each check was shown to fail once, on copies in a scratch folder that were
not committed. The netlists and RTL went through the two targets, and the
wrong lengths through the shift testbench alone. The table gives the inputs
and the results.

=================================================  ====================================================
Input                                              Result
=================================================  ====================================================
Placed netlist, SI of the 1,001st flop of chain 4  trace fails: chain 4 stops after the 1,000th flop.
tied low                                           The shift with the good lengths fails chain 4,
                                                   185 of 382 bits wrong
Placed netlist, SE of one flop of chain 1 tied     trace passes, shift fails chain 1, 382 of 382 bits
low                                                wrong
Placed netlist, one flop of chain 0 moved from     shift fails chain 0, 382 of 382 bits wrong
its gated core clock to ``clk_ahb``
Lengths off by one (chain 0) and wrong polarity    both chains fail, with the delay and polarity that
(chain 7) given to the shift                       the outputs do follow
Netlist with one scan flop made a plain flop       trace fails on the flop without scan
RTL without the reset of ``record_valid`` in       ``res_valid`` unknown from core cycle 21, 298
``wpe_job_ctrl``                                   unknown values
RTL without the reset of ``start_req`` in          no unknown output, but the first job never starts
``wpe_cdc``                                        and the run fails on STATUS
=================================================  ====================================================

5. Not checked
==============

* Capture and test patterns: only shift was run.
* Shift timing: the simulation has no delays. Shift setup and hold are left
  to the timing of the ``shift`` constraints.
* The routed netlist, which did not exist yet.
* Unknowns that the RTL hides: an ``if`` or ``case`` on an unknown condition
  takes a defined branch, so a missing reset can show as a hang rather than
  as an unknown output (the ``start_req`` case above). A register that
  becomes known within four cycles of the release is not seen either:
  ``res_valid`` without either of its resets passed.
* The weighted pass, vector beats and a whole strip, and an AHB reset in the
  middle of an access.
