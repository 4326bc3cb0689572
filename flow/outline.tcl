# ==========================================================================
# outline.tcl : die and core outline, written by flow/outline.py
# ==========================================================================
#
# netlist          build/synth/ogee_wpe.v
# standard cells      64481  (13795 flops at scan size)
# cell area           10257.0 um2
# macros                 22
# macro area          22950.5 um2
# tap estimate         6433     187.6 um2
# target           52.0 % at 1.25 : 1
# core             282.960 x 226.800 um, 840 rows
# utilization      52.04 %

set outline(core_width)  282.960
set outline(core_height) 226.800
set outline(margin)      2.160
set outline(core) {2.160 2.160 285.120 228.960}
set outline(die)  {0 0 287.280 231.120}
