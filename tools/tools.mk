# ==========================================================================
# tools.mk : tool commands of the build
# ==========================================================================

SYNTH_TOOL    := gatesyn
LAYOUT_TOOL   := laypnr
PICTURE_TOOL  := openroad
EQUIV_TOOL    := eqcheck

# No run may take longer than 15 minutes, but for detailed routing (90)
TOOL_TIMEOUT  := timeout 900
ROUTE_TIMEOUT := timeout 5400

SYNTH_SCRIPT  := tools/synth.tcl

# run_synthesis VIEWS,SDC,OUT,TOP,SOURCES,LOG
run_synthesis = $(TOOL_TIMEOUT) $(SYNTH_TOOL) $(SYNTH_SCRIPT) $(1) $(2) $(3) $(4) $(5) > $(6) 2>&1 \
                || (tail -20 $(6); exit 1)

# Timer settings that the stage timing reports source (flow/timing.tcl)
export TIMER_SETTINGS := $(abspath tools/timer.tcl)

# run_layout SCRIPT,LOG
run_layout    = $(TOOL_TIMEOUT) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
                || (tail -20 $(2); exit 1)

# run_route SCRIPT,LOG
run_route     = $(ROUTE_TIMEOUT) $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1 \
                || (tail -20 $(2); exit 1)

# run_stream SCRIPT,DEF,GDS,LOG: the routed DEF merged with the cell layouts
GDS_TOOL      := klayout
LAYER_MAP     := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
run_stream    = $(TOOL_TIMEOUT) $(GDS_TOOL) -zz -rd def_file=$(2) -rd out=$(3) -rd top=$(DESIGN_NAME) \
                -rd tech=$(LAYER_MAP) -rd 'allow_empty=fakeram.*' \
                -rd "lefs=$$(sed -n 's/^set tech(\(lef\|cell_lef\|macro_lef\)) *{\(.*\)}/\2/p' $(TECH) | tr '\n' ' ')" \
                -rd "cells=$$(sed -n 's/^set tech(gds) *{\(.*\)}/\1/p' $(TECH))" \
                -r $(1) > $(4) 2>&1 || (tail -20 $(4); exit 1)

# run_extract SCRIPT,LOG: the router's own extraction reads 20% more
# capacitance than sign-off's and no cut resistance (run 013), so routed
# stages are extracted by OpenROAD's, as sign-off extracts them
EXTRACT_TOOL  := openroad
run_extract   = $(TOOL_TIMEOUT) $(EXTRACT_TOOL) -threads 1 -no_splash -no_init -exit $(1) > $(2) 2>&1 \
                || (tail -20 $(2); exit 1)

# run_picture SCRIPT,LOG
run_picture   = QT_QPA_PLATFORM=offscreen $(TOOL_TIMEOUT) $(PICTURE_TOOL) -threads $(THREADS) -no_splash -exit $(1) > $(2) 2>&1 \
                || (tail -20 $(2); exit 1)

# --------------------------------------------------------------------------
# Equivalence
# --------------------------------------------------------------------------
# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs one level below.
EQUIV_LIBRARIES = $(shell ls $(abspath $(BUILD))/tech/lib/SS/* $(abspath $(BUILD))/tech/lib/macros/* | sed "s/.*/'&'/" | paste -sd, )

EQUIV_SYNTH_JOB  := tools/equiv/synth.yaml.in
EQUIV_PLACED_JOB := tools/equiv/placed.yaml.in
EQUIV_DROP_PORT  := tools/equiv/without_port.py

# run_equiv TEMPLATE,FOLDER,REFERENCE,NETLIST,STAGES
define run_equiv
	rm -rf $(2) && mkdir -p $(2)/in
	cp $(3) $(2)/in/reference.v && cp $(3).boxes $(2)/in/reference.v.boxes
	cp $(4) $(2)/in/netlist.v && cp -r $(5) $(2)/in/stages
	sed -e "s|@REFERENCE@|in/reference.v|; s|@BOXES@|in/reference.v.boxes|g; s|@NETLIST@|in/netlist.v|" \
	    -e "s|@LIBRARIES@|$(EQUIV_LIBRARIES)|; s|@STAGES@|in/stages|; s|@REPORT@|report.json|; s|@LOG@|equiv.log|" \
	    $(1) > $(2)/job.yaml
	cd $$(realpath $(2)) && $(TOOL_TIMEOUT) $(EQUIV_TOOL) --config job.yaml > run.txt 2>&1 \
	  || (tail -5 run.txt; exit 1)
	grep -h "Verdict" $(2)/run.txt
endef

# reference_without_scan OUT,SOURCES
run_reference_without_scan = $(TOOL_TIMEOUT) $(SYNTH_TOOL) ref --top $(DESIGN_NAME) \
	$(addprefix --lib ,$(wildcard $(BUILD)/tech/lib/SS/* $(BUILD)/tech/lib/macros/*)) \
	--remove-port scan_out -o $(1) $(2)

# --------------------------------------------------------------------------
# Presence of the tools
# --------------------------------------------------------------------------
.PHONY: tool-check
tool-check:
	@for tool in $(SYNTH_TOOL) $(LAYOUT_TOOL) $(PICTURE_TOOL) $(EQUIV_TOOL) $(SIM_TOOL); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------
comma := ,

# run_signoff CONFIG,OPTIONS,OUT: one whole run at a time, it takes up to 36 GB
SIGNOFF_JOBS ?= $(THREADS)
run_signoff = signoff run $(1) -j $(SIGNOFF_JOBS) $(2) --out $(3)

# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------
SIM_TOOL      := poppy

# run_simulation FILES,PLUSARGS,TOP,SEED,LOG: four states, from unknown, with
# the cell models' paths and timing checks off
run_simulation = $(TOOL_TIMEOUT) $(SIM_TOOL) sim -f $(1) $(if $(2),-f $(2)) --top $(3) --seed $(4) \
                 -nospecify --timescale 1ns/1ps --threads $(THREADS) > $(5) 2>&1 \
                 || (grep -v "has no time unit" $(5) | tail -30; exit 1)
