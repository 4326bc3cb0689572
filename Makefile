# ==========================================================================
# Makefile : ogee_wpe from RTL to placed layout
# ==========================================================================

include flow/config.mk
include tools/tools.mk

BUILD      := build
LOGS       := $(BUILD)/logs
TECH       := $(BUILD)/tech/views.tcl
TECH_LEFS   = $(wildcard $(BUILD)/tech/lef/*.lef)
RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FUNC   := constraints/ogee_wpe_func.sdc
SDC_SHIFT  := constraints/ogee_wpe_shift.sdc
SDC_ALL    := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/config.mk $(TECH) $(SDC_ALL)

OUTLINE    := flow/outline.tcl
NETLIST    := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN  := $(BUILD)/floorplan/$(DESIGN_NAME).odb
PLACED     := $(BUILD)/place/$(DESIGN_NAME).odb
CLOCKED    := $(BUILD)/cts/$(DESIGN_NAME).odb

export TECH_VIEWS := $(abspath $(TECH))

.PHONY: all setup synth counts outline floorplan place cts ir image check equiv clean
.DELETE_ON_ERROR:

.DEFAULT_GOAL := all

all: place

# --------------------------------------------------------------------------
# Technology views
# --------------------------------------------------------------------------
setup: $(TECH)

$(TECH): flow/setup_tech.py
	python3 flow/setup_tech.py --out $(BUILD)/tech

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------
synth: $(NETLIST) $(BUILD)/synth/unit_counts.txt

$(NETLIST): $(TECH) design.json $(RTL) $(SDC_ALL) $(SYNTH_SCRIPT)
	@mkdir -p $(LOGS) $(BUILD)/synth
	$(call run_synthesis,$(TECH),$(SDC_FUNC),$(BUILD)/synth,$(DESIGN_NAME),$(RTL),$(LOGS)/synth.log)
	python3 scripts/check_no_slvt.py $@

counts: $(BUILD)/synth/unit_counts.txt

$(BUILD)/synth/unit_counts.txt: $(NETLIST) scripts/unit_counts.py
	python3 scripts/unit_counts.py $(NETLIST) --lef $(TECH_LEFS) > $@
	cat $@

# The outline is committed; this target derives it again from the netlist
outline: $(NETLIST)
	python3 flow/outline.py $(NETLIST) $(TECH_LEFS) -o $(OUTLINE)

# --------------------------------------------------------------------------
# Floorplan: outline, macros, pins, grid, taps, M7 reservation, scan swap
# --------------------------------------------------------------------------
floorplan: $(FLOORPLAN)

$(FLOORPLAN): $(NETLIST) flow/floorplan.tcl $(OUTLINE) flow/macros.tcl flow/blockages.tcl flow/regions.tcl flow/pins.tcl \
              flow/pin_order.cfg flow/pdn.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	NETLIST=$(NETLIST) SDC=$(SDC_FUNC) OUTLINE=$(OUTLINE) STAGE_DIR=$(BUILD)/floorplan \
	  $(call run_layout,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	python3 scripts/check_floorplan.py $(BUILD)/floorplan/$(DESIGN_NAME).def --stage floorplan \
	  > $(BUILD)/floorplan/check.txt || (grep -v '^pass' $(BUILD)/floorplan/check.txt; exit 1)

# --------------------------------------------------------------------------
# Placement: first placement, scan stitch, placement, repair, legalisation
# --------------------------------------------------------------------------
place: $(PLACED)

$(PLACED): $(FLOORPLAN) flow/place.tcl flow/scan_stitch.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	FLOORPLAN_DB=$(FLOORPLAN) SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/place \
	  $(call run_layout,flow/place.tcl,$(LOGS)/place.log)
	python3 scripts/check_no_slvt.py $(BUILD)/place/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN_NAME).def --stage place \
	  > $(BUILD)/place/check.txt || (grep -v '^pass' $(BUILD)/place/check.txt; exit 1)
	cat $(BUILD)/place/summary.txt

# --------------------------------------------------------------------------
# Clock trees and repair at both corners
# --------------------------------------------------------------------------
cts: $(CLOCKED)

$(CLOCKED): $(PLACED) flow/cts.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	PLACED_DB=$(PLACED) SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/cts \
	  $(call run_layout,flow/cts.tcl,$(LOGS)/cts.log)
	python3 scripts/check_no_slvt.py $(BUILD)/cts/$(DESIGN_NAME).def
	cat $(BUILD)/cts/summary.txt

# Static drop at the typical corner, on the placed design with its trees
ir: $(BUILD)/cts/ir.txt

$(BUILD)/cts/ir.txt: $(CLOCKED) flow/ir.tcl
	STAGE_DB=$(CLOCKED) SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/cts \
	  $(call run_layout,flow/ir.tcl,$(LOGS)/ir.log)
	grep "Percentage drop" $@

# --------------------------------------------------------------------------
# Picture and checks
# --------------------------------------------------------------------------
image: $(BUILD)/place/$(DESIGN_NAME).png

$(BUILD)/place/$(DESIGN_NAME).png: $(PLACED) flow/image.tcl
	IMAGE_DEF=$(BUILD)/place/$(DESIGN_NAME).def IMAGE_PNG=$@ \
	  $(call run_picture,flow/image.tcl,$(LOGS)/image.log)

check: $(PLACED)
	python3 scripts/check_no_slvt.py $(NETLIST) $(BUILD)/place/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN_NAME).def --stage place

# --------------------------------------------------------------------------
# Equivalence: synthesized and placed netlists against the RTL
# --------------------------------------------------------------------------
equiv: $(BUILD)/equiv/synth/report.json $(BUILD)/equiv/place/report.json

$(BUILD)/equiv/synth/report.json: $(NETLIST) $(EQUIV_SYNTH_JOB)
	$(call run_equiv,$(EQUIV_SYNTH_JOB),$(BUILD)/equiv/synth,$(BUILD)/synth/reference.v,$(NETLIST),$(BUILD)/synth/stages)

# The scan outputs are new after layout, so both sides go without them
$(BUILD)/equiv/place/report.json: $(PLACED) $(EQUIV_PLACED_JOB) $(EQUIV_DROP_PORT)
	@mkdir -p $(BUILD)/equiv/inputs
	$(call run_reference_without_scan,$(BUILD)/equiv/inputs/reference.v,$(RTL))
	python3 $(EQUIV_DROP_PORT) $(BUILD)/place/$(DESIGN_NAME).v scan_out $(BUILD)/equiv/inputs/placed.v
	$(call run_equiv,$(EQUIV_PLACED_JOB),$(BUILD)/equiv/place,$(BUILD)/equiv/inputs/reference.v,$(BUILD)/equiv/inputs/placed.v,$(BUILD)/synth/stages)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/equiv $(LOGS)

# --------------------------------------------------------------------------
# Tests: the model, the project's own checks, sign-off's function checks,
# the flow through placement, equivalence and the early sign-off run
# --------------------------------------------------------------------------
SIGNOFF      := signoff run signoff/$(DESIGN_NAME).toml
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: test model-test script-test function early

test: model-test script-test function place check equiv early

model-test:
	python3 -m unittest discover -s model
	python3 model/expected.py --check

# Each own check must fail on its bad input
script-test:
	! python3 scripts/check_no_slvt.py tests/cases/slvt_netlist_bad.v
	! python3 scripts/check_no_slvt.py tests/cases/missing_netlist.v

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early: $(PLACED)
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN_NAME).def --out $(SIGNOFF_OUT)/early
