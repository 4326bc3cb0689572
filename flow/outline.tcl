# ==========================================================================
# outline.tcl : die and core outline, written by flow/outline.py
# ==========================================================================
#
# netlist          build/synth/ogee_wpe.v
# standard cells      52089  (13797 flops at scan size)
# cell area            9262.4 um2
# macros                 22
# macro area          22950.5 um2
# tap estimate         6261     182.6 um2
# target           52.0 % at 1.25 : 1
# core             279.936 x 222.480 um, 824 rows
# utilization      52.02 %

set outline(core_width)  279.936
set outline(core_height) 222.480
set outline(margin)      2.160
set outline(core) {2.160 2.160 282.096 224.640}
set outline(die)  {0 0 284.256 226.800}
