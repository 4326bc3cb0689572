# ==========================================================================
# synth.tcl : gatesyn synthesis at the slow corner
# ==========================================================================
#
# gatesyn tools/synth.tcl VIEWS SDC OUT TOP SOURCES..

lassign $argv views sdc out top
set sources [lrange $argv 4 end]
source $views
file mkdir $out
set_thread_count 4

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
# Standard cells go first, since the first file sets the units (ps, fF)
read_liberty {*}$tech(lib,SS)
read_liberty {*}$tech(macro_lib)
read_lef {*}$tech(lef) {*}$tech(cell_lef) {*}$tech(macro_lef)

set dont_use {}
foreach line [split [string trim [read [set handle [open [file dirname $views]/dont_use_synth.txt]]]] "\n"] {
  lappend dont_use $line
}
close $handle
set_dont_use $dont_use

# --------------------------------------------------------------------------
# Design and settings
# --------------------------------------------------------------------------
read_rtl -top $top {*}$sources

# Registers keep their names and polarity, so that scan swap, the
# equivalence check and sign-off's register pairing all see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for counting only; logic is still optimised across.
# The reset synchronizers keep their borders, so that the test-mode select
# of each reset stays one gate and the pin reaches no other logic in func.
set_keep_hierarchy -all -across
set_keep_hierarchy wpe_reset_sync

read_sdc -read_dir /opt/signoff $sdc

# Clock gates on banks of flops that share a load enable (flow/synth.mk).
# -not_behind_gates keeps every flop to one gate on its clock path.  The
# gates come with their test pin tied low; the floorplan stage puts each on
# the scan enable.
set_clock_gating -cells $::env(CLOCK_GATE_CELL) \
  -min_bits $::env(CLOCK_GATE_MIN_BITS) -max_bits $::env(CLOCK_GATE_MAX_BITS) \
  -not_behind_gates -except $::env(CLOCK_GATE_EXCEPT)

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------
# The inner stages guide the equivalence check and leave the netlist alone
synthesize -stages $out/stages

report_results                    > $out/results.txt
report_cell_usage                 > $out/cells_by_module.txt
report_cell_usage -flat           > $out/cells.txt
report_estimate -path_count 4     > $out/estimate.txt
report_checks -path_count 20      > $out/paths.txt
report_self_check                 > $out/self_check.txt
write_register_record -flat       $out/registers.tsv
write_netlist -flat -paths        $out/$top.v
write_reference                   $out/reference.v
