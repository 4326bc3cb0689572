# ==========================================================================
# config.mk : layout settings of ogee_wpe by stage
# ==========================================================================

export DESIGN_NAME           := ogee_wpe
export PLATFORM              := asap7
export THREADS               := 4

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
export CORE_UTILIZATION      := 52
export CORE_ASPECT           := 1.25
export CORE_MARGIN           := 2.16
export MACRO_ROW_HALO        := 1.08
export PIN_CHANNEL           := 14
export BAND_HEIGHT           := 169.44
export MACRO_STACK_GAP       := 0.48
export TAP_DISTANCE          := 25

# --------------------------------------------------------------------------
# Pins and routing layers
# --------------------------------------------------------------------------
export PIN_LAYER_HORIZONTAL  := M4
export PIN_LAYER_VERTICAL    := M5
export MIN_ROUTING_LAYER     := M2
export MAX_ROUTING_LAYER     := M7
export MIN_CLK_ROUTING_LAYER := M4
export RESERVED_LAYER        := M7
export RESERVED_EVERY        := 3
export SUPPLY_PIN_LAYER      := M9

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
export SCAN_CHAINS_CORE      := 7
export SCAN_CHAINS_AHB       := 1

# Setup bound of the scan enable in core periods: shift mode allows it 7 ns
# (10 ns less its 30% input budget); six periods less the functional budget
# give 6.7 ns
export SCAN_ENABLE_CYCLES    := 6

# --------------------------------------------------------------------------
# Spare cells (um): islands on a square grid, so that no point of the core
# lies more than pitch / sqrt(2) = 22.9 um from a grid point; a register
# still beyond the reach after the first placement gets an island of its own.
# Islands keep clear of each memory's pin edge by the clearance.
# --------------------------------------------------------------------------
export SPARE_PITCH           := 32.4
export SPARE_REACH           := 24
export SPARE_PIN_CLEARANCE   := 4

# --------------------------------------------------------------------------
# Placement and repair
# --------------------------------------------------------------------------
export PLACE_DENSITY         := 0.60
export SETUP_MARGIN          := 0
export HOLD_MARGIN           := 15
# An ECO round repairs hold when it is under this on extracted wires
export ECO_HOLD_FLOOR        := 10

# --------------------------------------------------------------------------
# Clock trees (ps)
# --------------------------------------------------------------------------
export CTS_MAX_SKEW          := 30
export CTS_MAX_SLEW          := 50
export SRAM_CLOCK_PIN        := clk
export SRAM_CLOCK_BUFFER     := BUFx12f_ASAP7_75t_L
export SRAM_PIN_BUFFER       := BUFx4_ASAP7_75t_L
export SRAM_CLOCK_REACH      := 30
export CLOCK_GATE_OUTPUT     := GCLK
# A clock gate that drives at most this many pins is placed at their centre
export GATE_QUERY_MAX        := 32
# Leaves whose earliest register leads the latest by more than the aim get a
# delay buffer before their clock input, up to three rounds; a step is about
# one such buffer's delay at SS
export BALANCE_AIM           := 40
export BALANCE_STEP          := 20
export BALANCE_ROUNDS        := 3
export BALANCE_BUFFER        := BUFx2_ASAP7_75t_R

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
export ROUTE_ADJUSTMENTS     := 
export ROUTE_SETUP_MARGIN    := 20
export ROUTE_THREADS         := 8
export ROUTE_TIME_LIMIT      := 5100
export FILL_CELLS            := FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
