..
   ==========================================================================
   interface.rst : Ogee-WPE ports, records and registers
   ==========================================================================

##########################
Ogee-WPE interface
##########################

1. Ports
========

Port names carry the prefix of their interface. Data inputs of ``rc_`` and
``res_`` are registered at the block boundary with no logic before the
register, and every output comes straight from a register. The AHB slave
decodes ``ahb_haddr``, ``ahb_hsize`` and ``ahb_hwdata`` ahead of its registers,
because a zero-wait read must load ``ahb_hrdata`` at the end of the address
phase. These paths use at most 940 ps of the 1,250 ps left inside the block. The handshake
inputs ``rc_req_ready``, ``res_ready``, ``ahb_hsel``, ``ahb_htrans``,
``ahb_hwrite`` and ``ahb_hready`` also drive the enables of the output stages
and the AHB address phase, so that a transfer can complete in every cycle. The
table lists every port.

==================  ====  =====  ==========  ===============================
Port                Dir   Width  Clock       Function
==================  ====  =====  ==========  ===============================
clk_core            in    1                  core clock, 850 or 1,000 MHz
rst_core_n          in    1      clk_core    core reset, active low
clk_ahb             in    1                  AHB clock, 400 MHz
rst_ahb_n           in    1      clk_ahb     AHB reset, active low
rc_req_valid        out   1      clk_core    request valid
rc_req_ready        in    1      clk_core    request accepted by the cache
rc_req_tag          out   2      clk_core    job tag, 0 for the flush
rc_req_kind         out   2      clk_core    0 reference, 1 current, 2 vectors
rc_req_ref          out   4      clk_core    reference index (kinds 0, 2)
rc_req_quadrant     out   2      clk_core    quadrant slice
rc_req_comp         out   2      clk_core    0 Y, 1 Cb, 2 Cr
rc_req_row          out   11     clk_core    picture row, or strip (kind 2)
rc_req_group        out   7      clk_core    16-sample group, or beat (kind 2)
rc_rsp_valid        in    1      clk_core    beat valid
rc_rsp_ready        out   1      clk_core    beat accepted
rc_rsp_tag          in    2      clk_core    tag of the beat's request
rc_rsp_data         in    256    clk_core    16 samples of 16 bits
res_valid           out   1      clk_core    record valid
res_ready           in    1      clk_core    record accepted
res_data            out   64     clk_core    result record
ahb_hsel            in    1      clk_ahb     slave select
ahb_haddr           in    12     clk_ahb     byte address
ahb_htrans          in    2      clk_ahb     transfer type
ahb_hwrite          in    1      clk_ahb     write
ahb_hsize           in    3      clk_ahb     transfer size
ahb_hwdata          in    32     clk_ahb     write data
ahb_hready          in    1      clk_ahb     bus ready
ahb_hrdata          out   32     clk_ahb     read data
ahb_hreadyout       out   1      clk_ahb     slave ready
ahb_hresp           out   1      clk_ahb     0 OKAY, 1 ERROR
ahb_irq             out   1      clk_ahb     interrupt, active high
scan_en             in    1                  scan shift enable
test_mode           in    1                  test mode, resets bypass
scan_in             in    8                  scan chain inputs
scan_out            out   8                  scan chain outputs
==================  ====  =====  ==========  ===============================

2. Reference cache port
=======================

2.1 Requests
------------

A request is transferred in a cycle in which ``rc_req_valid`` and
``rc_req_ready`` are both high. Once ``rc_req_valid`` is high, it and the
request fields hold until the request is transferred. It asks for one beat.
The fields are listed below.

==============  ===============================  ============================
Field           Kind 0 and 1 (pictures)          Kind 2 (first vectors)
==============  ===============================  ============================
rc_req_ref      reference index (kind 1: 0)      reference index
rc_req_comp     component                        0
rc_req_row      row, 0 to 1079                   strip, 0 to 33
rc_req_group    group, 0 to 119 (Y), 0 to 59     beat, 0 to 14
==============  ===============================  ============================

Group ``g`` of a row holds samples ``16g`` to ``16g+15`` of that component.
Kind 2 reads the first vectors of the unweighted pass against that reference,
which the encoder keeps in memory from the type 1 records. Beat ``b`` of strip ``s`` holds blocks
``16b`` to ``16b+15`` in block order.

2.2 Beats
---------

A beat is transferred in a cycle in which ``rc_rsp_valid`` and
``rc_rsp_ready`` are both high. Beats return in request order, each with the
tag of its request. Sample ``i`` of a beat is ``rc_rsp_data[16i+9:16i]``, and
sample 0 is the leftmost. In a kind 2 beat, container ``i`` holds the vector
of one block, ``x`` in bits [6:0] and ``y`` in bits [14:8]. Other bits are not
read.

The block has at most 16 requests outstanding and keeps ``rc_rsp_ready`` high
except in reset. After each core reset it sends one flush request (tag 0,
quadrant 0, reference 0, luma, row 0, group 0) and drops every beat until a
beat with tag 0 returns. Outside the flush it
drops every beat whose tag is not the running job's.

3. Result stream
================

A record is transferred in a cycle in which ``res_valid`` and ``res_ready``
are both high. Once ``res_valid`` is high, it and ``res_data`` hold until the
record is transferred. ``res_ready`` may be held low for any time, and the block then
stalls its work at the next record. Bits [63:60] give the record type.

3.1 Vector records
------------------

Type 1 carries a first vector and type 2 a second vector. The fields are
listed below.

=========  ========  ======================================
Bits       Field     Meaning
=========  ========  ======================================
[63:60]    type      1 first search, 2 second search
[59:54]    strip     0 to 33
[53:46]    block     block index ``4c + r``, 0 to 239
[45:39]    x         signed, -32 to 32
[38:32]    y         signed, -32 to 32
[31:16]    cost      SAD of the vector
[15:0]     zero
=========  ========  ======================================

3.2 Parameter records
---------------------

Type 3 carries one component's fitted parameters. The fit sends Y, Cb and Cr
in that order. The fields are listed below.

=========  ==========  ===========================================
Bits       Field       Meaning
=========  ==========  ===========================================
[63:60]    type        3
[59:58]    component   0 Y, 1 Cb, 2 Cr
[57:56]    quadrant
[55:52]    reference
[51:49]    denom       log2 weight denominator ``d``
[48:40]    weight      signed, ``(1 << d) - 128`` to ``(1 << d) + 127``
[39:32]    offset      signed, -128 to 127
[31:22]    regions     regions in the final fit, 0 to 510
[21:12]    rejected    regions rejected by the second pass
[11]       CLAMPED     weight or offset clamped
[10]       REJECTED    every region rejected, first fit kept
[9]        FLAT        zero divisor
[8]        EMPTY       no region measured
[7:0]      zero
=========  ==========  ===========================================

3.3 Job records
---------------

Type 4 ends every job that is neither aborted by a core reset nor rejected. The fields are
listed below.

=========  ============  ===========================================
Bits       Field         Meaning
=========  ============  ===========================================
[63:60]    type          4
[59:58]    tag           the job's tag, 1 to 3
[57:56]    quadrant
[55:52]    reference
[51]       pass          0 unweighted, 1 weighted
[50]       fit           the job ran the fit
[49:44]    first strip
[43:38]    strips        strips completed
[37:32]    zero
[31:0]     cycles        core cycles from the cycle in which the
                         core takes START to the one in which it
                         forms the job record, a wait for the flush
                         included
=========  ============  ===========================================

The core takes a START a few cycles after the write, through the crossing, or
once a job hidden by an AHB reset has ended.

4. Register map
===============

The slave takes 32-bit aligned accesses with zero wait states. Another size
or an unaligned address gets an ERROR response. A write to CTRL while BUSY
takes one wait state, because START is only known from the write data. It
then completes with OKAY if START is 0, or with ERROR if START is 1. BUSY is
taken at the end of the wait state, so a START whose job has ended by then
completes with OKAY and starts the next job. An unmapped address reads 0
and ignores writes. The table lists the registers.

======  ============  ====  ==========  ==========================================
Offset  Name          Type  Reset       Fields
======  ============  ====  ==========  ==========================================
0x00    ID            RO    0x57504502  block identity, low byte revision
0x04    CTRL          RW    0x0         [0] START (write 1, reads 0), [1] IRQ_EN,
                                        [2] DONE_MASK
0x08    STATUS        mix   0x0         [0] BUSY, [1] DONE, [2] ABORTED,
                                        [3] REJECTED, [4] CORE_RESET
0x0C    JOB           job   0x0         [1:0] QUADRANT, [5:2] REFERENCE, [6] PASS,
                                        [7] FIT, [13:8] FIRST_STRIP,
                                        [21:16] STRIP_COUNT
0x10    SEARCH        job   0x00080200  [15:0] THRESHOLD, [19:16] URP_LIMIT
0x14    FIT           job   0x00660040  [15:0] LIMIT, [18:16] LUMA_DENOM,
                                        [22:20] CHROMA_DENOM
0x18    STRIP_CYCLES  RO    0x0         core cycles of the last completed strip pass
0x1C    JOB_CYCLES    RO    0x0         core cycles of the last completed job,
                                        as its job record's cycles field
                                        (section 3.3)
0x20    STRIPS_DONE   RO    0x0         strips completed in the current or last job
======  ============  ====  ==========  ==========================================

Bits outside the listed fields read 0 and ignore writes, and a write to a
read-only register completes with OKAY and changes nothing.

STATUS bits DONE, ABORTED and REJECTED are sticky and cleared by writing 1.
BUSY and CORE_RESET are read only. ``ahb_irq`` is IRQ_EN and ((DONE and not
DONE_MASK) or ABORTED or REJECTED). A job with ``FIRST_STRIP + STRIP_COUNT``
over 34 is rejected. DONE is set once the job record has left on ``res_*``.
A rejected job sets REJECTED, not DONE. CORE_RESET follows the core's internal
reset through a two-stage synchronizer, two to three AHB cycles later, as the
core enters reset and as it leaves it.

For STRIP_CYCLES and STRIPS_DONE, a strip pass is completed when its fill,
its search and, in the unweighted pass, its moments have ended, which can be
before its last records leave the block.

DONE_MASK lets firmware that follows jobs on the result stream take interrupts
for errors alone, without clearing DONE after every job. DONE is still set and
read in STATUS while it is masked. DONE_MASK is written and read exactly as
IRQ_EN: every CTRL write that completes with OKAY loads both, a CTRL write
refused with ERROR loads neither, and a read of CTRL in the cycle after a write
sees the written value. A CTRL write that takes the wait state loads them at
the end of the wait state. With DONE_MASK at 0 the block behaves as revision 1.

The low byte of ID is the revision. The table lists the revisions.

========  ==========  ===========================================
Release   ID          Change
========  ==========  ===========================================
1.0, 1.1  0x57504501  first revision
1.2       0x57504502  CTRL[2] DONE_MASK, made in the metal layers
                      on the spare cells of the 1.2 base layers
1.3       0x57504502  DONE_MASK in the RTL and the base layers; a
                      1,000 MHz grade of the same layout, with no
                      register changed
========  ==========  ===========================================

5. Simultaneous events
======================

The table gives the outcome wherever two requests meet on one register or
resource.

==========================================  ==========================================
Case                                        Outcome
==========================================  ==========================================
Write to JOB, SEARCH or FIT while BUSY      ERROR response, register unchanged
START while BUSY                            ERROR response, no second job; BUSY is
                                            taken at the end of the wait state
Write 1 to a STATUS bit as it is set        the bit stays set
CTRL write of DONE_MASK = 1 while DONE is   ``ahb_irq`` falls at the end of the write's
set                                         data phase, or of its wait state when it
                                            takes one, unless ABORTED or REJECTED is
                                            set
DONE sets while DONE_MASK is 1              DONE reads 1, ``ahb_irq`` unchanged
START while CORE_RESET reads 1              no job, ABORTED set (software waits for
                                            CORE_RESET to read 0, section 4)
Core reset between job record and DONE      ABORTED may be set although the record
                                            was sent
Core reset during a job                     job ends, ABORTED set, BUSY cleared,
                                            no job record, CORE_RESET read 1
                                            until the core leaves reset
Core reset while no job runs                no STATUS bit is set; CORE_RESET reads 1
                                            until the core leaves reset
Core reset with beats outstanding           old beats dropped by the flush
Core reset while a record is offered        ``res_valid`` falls at the reset edge,
                                            the record is lost
AHB reset during a job                      the job finishes and its job record
                                            goes out; the registers read defaults
                                            and BUSY and DONE stay 0; STRIP_CYCLES,
                                            JOB_CYCLES and STRIPS_DONE read 0, the
                                            hidden job updates none of them, and they
                                            follow the core again once a job started
                                            after the reset runs
START while a job hidden by an AHB reset    BUSY reads 1, and the job starts when the
runs                                        hidden job has ended; its records follow
                                            the hidden job's
Core reset during a job hidden by an AHB    no STATUS bit for the hidden job; a START
reset                                       waiting behind it ends with ABORTED and
                                            no job
AHB reset during an access                  the access has no effect
``res_ready`` low during a search or fit    work stops at its next record, no
                                            record lost or reordered
Cache stops accepting requests              requests wait, results unchanged
==========================================  ==========================================

6. Reset behaviour
==================

Each domain's reset is synchronized on both edges, so every output changes on
a clock edge. The internal reset asserts and releases at the third edge after
the pin changes. The port handshake registers take the synchronizer's second
stage, so they fall on the edge on which the domain enters reset. While a domain's internal reset is asserted no port of it
accepts a transfer: ``rc_req_valid``, ``rc_rsp_ready`` and ``res_valid`` are
low, and the AHB slave drives ``ahb_hreadyout`` high with OKAY and ignores the
transfer.

In the first cycle after the core reset ends, ``rc_rsp_ready`` is high and a
beat offered then is accepted and dropped by the flush. The flush request is
offered from the second cycle on. In the first cycle after the AHB reset ends,
an access is served normally and reads the reset values.
