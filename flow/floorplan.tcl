# ==========================================================================
# floorplan.tcl : outline, macros, pins, grid, taps and scan swap
# ==========================================================================

source [file dirname [info script]]/common.tcl
load_netlist $::env(NETLIST) SS
setup_timing $::env(SDC)

# --------------------------------------------------------------------------
# Outline and rows
# --------------------------------------------------------------------------
source $::env(OUTLINE)
initialize_floorplan -die_area $outline(die) -core_area $outline(core) -site $tech(site)
source $tech(tracks)
setup_layers

# --------------------------------------------------------------------------
# Macros, blockages, regions and pins
# --------------------------------------------------------------------------
source $flow_dir/macros.tcl
source $flow_dir/blockages.tcl
source $flow_dir/regions.tcl
source $flow_dir/pins.tcl

# --------------------------------------------------------------------------
# Taps and power grid
# --------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $tech(tap_cell) -endcap_master $tech(tap_cell) \
  -halo_width_x $::env(MACRO_ROW_HALO) -halo_width_y $::env(MACRO_ROW_HALO)
source $flow_dir/pdn.tcl
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# --------------------------------------------------------------------------
# Reserved M7 tracks
# --------------------------------------------------------------------------
# Every third M7 track is kept free across the block for routes of the
# level above; supply vias may still pass through it.
set layer     [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
set tracks    [[block] findTrackGrid $layer]
set half      [expr {[microns [$layer getWidth]] / 2}]
set die       [[block] getDieArea]
set die_y0    [microns [$die yMin]]
set die_y1    [microns [$die yMax]]
set reserved  0
set index     0
foreach x [$tracks getGridX] {
  if {$index % $::env(RESERVED_EVERY) == 0} {
    set centre [microns $x]
    create_obstruction -layer $::env(RESERVED_LAYER) -except_pg \
      -region [list [expr {$centre - $half}] $die_y0 [expr {$centre + $half}] $die_y1]
    incr reserved
  }
  incr index
}
puts "floorplan: $reserved $::env(RESERVED_LAYER) tracks reserved"

# --------------------------------------------------------------------------
# Scan swap and results
# --------------------------------------------------------------------------
source $flow_dir/scan_swap.tcl
report_stage $::env(STAGE_DIR)
save_stage $::env(STAGE_DIR)
