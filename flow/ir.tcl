# ==========================================================================
# ir.tcl : static drop of both supplies at the typical corner
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_stage $::env(STAGE_DB) TT
setup_timing $::env(SDC)
setup_layers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Macro power from the limits, in mW an instance
foreach {master milliwatts} {fakeram_256x64 3.0 fakeram_256x128 5.0 fakeram7_64x256 5.0 fakeram7_64x28 1.0} {
  foreach inst [instances_of $master] {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$milliwatts * 1e-3}]
  }
}
report_power > $::env(STAGE_DIR)/power.txt

# The block is fed over its M9 pins
set_pdnsim_net_voltage -net VDD -voltage $tech(voltage,TT)
set_pdnsim_net_voltage -net VSS -voltage 0
file mkdir $::env(STAGE_DIR)
with_output_to_variable vdd {
  analyze_power_grid -net VDD -fed_at_ports -voltage_file $::env(STAGE_DIR)/vdd_voltage.csv
}
with_output_to_variable vss {
  analyze_power_grid -net VSS -fed_at_ports -voltage_file $::env(STAGE_DIR)/vss_voltage.csv
}
set handle [open $::env(STAGE_DIR)/ir.txt w]
puts $handle $vdd
puts $handle $vss
close $handle
puts $vdd
puts $vss
