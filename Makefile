# ==========================================================================
# Makefile : ogee_wpe from RTL to routed layout and sign-off
# ==========================================================================

include flow/config.mk
include flow/synth.mk
include tools/tools.mk

BUILD      := build
LOGS       := $(BUILD)/logs
TECH       := $(BUILD)/tech/views.tcl
TECH_LEFS   = $(wildcard $(BUILD)/tech/lef/*.lef)
RTL        := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
# The layout is built against the 1,000 MHz grade; sign-off also times it
# at 850 MHz on the specification's constraints
SDC_FUNC   := constraints/ogee_wpe_1ghz_func.sdc
SDC_850    := constraints/ogee_wpe_func.sdc
SYNTH_SDC  ?= $(SDC_FUNC)
SDC_SHIFT  := constraints/ogee_wpe_shift.sdc
SDC_ALL    := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/common.tcl flow/config.mk $(TECH) $(SDC_ALL)

OUTLINE    := flow/outline.tcl
NETLIST    := $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN  := $(BUILD)/floorplan/$(DESIGN_NAME).odb
PLACED     := $(BUILD)/place/$(DESIGN_NAME).odb
CLOCKED    := $(BUILD)/cts/$(DESIGN_NAME).odb
GROUTED    := $(BUILD)/groute/$(DESIGN_NAME).odb
ROUTED     := $(BUILD)/route/$(DESIGN_NAME).odb
ECOED      := $(BUILD)/eco/$(DESIGN_NAME).odb
ECOED2     := $(BUILD)/eco2/$(DESIGN_NAME).odb
ECOED3     := $(BUILD)/eco3/$(DESIGN_NAME).odb
FINAL      := $(BUILD)/final/$(DESIGN_NAME).odb
GDS        := $(BUILD)/final/$(DESIGN_NAME).gds
SIGNOFF_CONFIG := signoff/$(DESIGN_NAME).toml

export TECH_VIEWS := $(abspath $(TECH))

.PHONY: all setup synth counts outline floorplan place cts groute route eco eco2 eco3 gds final ir image check equiv \
        timing signoff views clean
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
synth: $(NETLIST) $(BUILD)/synth/unit_counts.txt $(BUILD)/synth/gates.txt

$(NETLIST): $(TECH) design.json $(RTL) $(SDC_ALL) $(SYNTH_SCRIPT) flow/synth.mk
	@mkdir -p $(LOGS) $(BUILD)/synth
	$(call run_synthesis,$(TECH),$(SYNTH_SDC),$(BUILD)/synth,$(DESIGN_NAME),$(RTL),$(LOGS)/synth.log)
	python3 scripts/check_no_slvt.py $@

# Clock gates of the synthesized netlist; their test pins are still tied low
$(BUILD)/synth/gates.txt: $(NETLIST) scripts/clock_gates.py
	python3 scripts/clock_gates.py $< --json $(BUILD)/synth/gates.json | grep -v "^test pin" > $@
	cat $@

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
              flow/pin_order.cfg flow/pin_positions.cfg flow/pdn.tcl flow/scan_swap.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	NETLIST=$(NETLIST) SDC=$(SDC_FUNC) OUTLINE=$(OUTLINE) STAGE_DIR=$(BUILD)/floorplan \
	  $(call run_layout,flow/floorplan.tcl,$(LOGS)/floorplan.log)
	python3 scripts/check_floorplan.py $(BUILD)/floorplan/$(DESIGN_NAME).def --stage floorplan \
	  > $(BUILD)/floorplan/check.txt || (grep -v '^pass' $(BUILD)/floorplan/check.txt; exit 1)

# --------------------------------------------------------------------------
# Placement: first placement, scan stitch, placement, repair, legalisation
# --------------------------------------------------------------------------
place: $(PLACED)

$(PLACED): $(FLOORPLAN) flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	FLOORPLAN_DB=$(FLOORPLAN) SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/place \
	  $(call run_layout,flow/place.tcl,$(LOGS)/place.log)
	python3 scripts/check_no_slvt.py $(BUILD)/place/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN_NAME).def --stage place \
	  > $(BUILD)/place/check.txt || (grep -v '^pass' $(BUILD)/place/check.txt; exit 1)
	python3 scripts/clock_gates.py $(BUILD)/place/$(DESIGN_NAME).v --check > $(BUILD)/place/gates.txt \
	  || (cat $(BUILD)/place/gates.txt; exit 1)
	cat $(BUILD)/place/summary.txt

$(BUILD)/place/$(DESIGN_NAME).v: $(PLACED)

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

# --------------------------------------------------------------------------
# Global route: repair on routed wires, antennas
# --------------------------------------------------------------------------
groute: $(GROUTED)

$(GROUTED): $(CLOCKED) flow/groute.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	CLOCKED_DB=$(CLOCKED) SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/groute \
	  $(call run_layout,flow/groute.tcl,$(LOGS)/groute.log)
	python3 scripts/check_no_slvt.py $(BUILD)/groute/$(DESIGN_NAME).def
	cat $(BUILD)/groute/summary.txt $(BUILD)/groute/corners.txt

# --------------------------------------------------------------------------
# Detailed route and filler cells
# --------------------------------------------------------------------------
route: $(ROUTED)

$(ROUTED): $(GROUTED) flow/route.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	GROUTED_DB=$(GROUTED) GUIDES=$(BUILD)/groute/$(DESIGN_NAME).guide SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/route \
	  $(call run_route,flow/route.tcl,$(LOGS)/route.log)
	python3 scripts/check_no_slvt.py $(BUILD)/route/$(DESIGN_NAME).def
	python3 scripts/check_reserved_tracks.py $(BUILD)/route/$(DESIGN_NAME).def \
	  --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY)
	cat $(BUILD)/route/summary.txt

# --------------------------------------------------------------------------
# Extraction and timing of each routed stage: the extractor and the cut
# resistances that sign-off uses, read before the constraints
# --------------------------------------------------------------------------
$(BUILD)/%/$(DESIGN_NAME).spef: $(BUILD)/%/$(DESIGN_NAME).odb flow/extract.tcl
	@mkdir -p $(dir $(LOGS)/extract_$*.log)
	STAGE_DEF=$(BUILD)/$*/$(DESIGN_NAME).def SPEF=$@ \
	  $(call run_extract,flow/extract.tcl,$(LOGS)/extract_$*.log)

$(BUILD)/%/timing/corners.txt: $(BUILD)/%/$(DESIGN_NAME).odb $(BUILD)/%/$(DESIGN_NAME).spef flow/timing.tcl tools/timer.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(dir $(LOGS)/timing_$*.log)
	STAGE_DB=$(BUILD)/$*/$(DESIGN_NAME).odb SPEF=$(BUILD)/$*/$(DESIGN_NAME).spef SDC=$(SDC_FUNC) \
	  STAGE_DIR=$(BUILD)/$*/timing ENDPOINTS=$(ENDPOINTS) \
	  $(call run_layout,flow/timing.tcl,$(LOGS)/timing_$*.log)
	cat $@

# The final stage on the shift constraints: the scan enable at every SE pin
# and at the clock gates' test pins, as shift mode times it
$(BUILD)/final/timing_shift/corners.txt: $(FINAL) $(BUILD)/final/$(DESIGN_NAME).spef flow/timing.tcl tools/timer.tcl flow/clocked.tcl $(FLOW_COMMON)
	STAGE_DB=$(FINAL) SPEF=$(BUILD)/final/$(DESIGN_NAME).spef SDC=$(SDC_SHIFT) SHIFT_TIMING=1 \
	  STAGE_DIR=$(BUILD)/final/timing_shift \
	  $(call run_layout,flow/timing.tcl,$(LOGS)/timing_final_shift.log)
	cat $@

# Failing setup paths at SS of a stage, sorted into classes by start and
# end (make profile): the placed stage on estimated wires, a routed stage on
# its extraction
PROFILE_STAGES ?= place final

.PHONY: profile
profile: $(foreach stage,$(PROFILE_STAGES),$(BUILD)/$(stage)/profile/classes.txt)

# run_profile STAGE,SPEF
define run_profile
	@mkdir -p $(BUILD)/$(1)/profile
	STAGE_DB=$(BUILD)/$(1)/$(DESIGN_NAME).odb SDC=$(SDC_FUNC) SPEF=$(2) OUT=$(BUILD)/$(1)/profile/paths.txt \
	  $(call run_layout,flow/profile.tcl,$(LOGS)/profile_$(1).log)
	python3 scripts/timing_profile.py $(BUILD)/$(1)/profile/paths.txt > $(BUILD)/$(1)/profile/classes.txt
	cat $(BUILD)/$(1)/profile/classes.txt
endef

PROFILE_NEEDS := flow/profile.tcl scripts/timing_profile.py tools/timer.tcl $(FLOW_COMMON)

$(BUILD)/place/profile/classes.txt: $(PLACED) $(PROFILE_NEEDS)
	$(call run_profile,place,)

$(BUILD)/%/profile/classes.txt: $(BUILD)/%/$(DESIGN_NAME).odb $(BUILD)/%/$(DESIGN_NAME).spef $(PROFILE_NEEDS)
	$(call run_profile,$*,$(BUILD)/$*/$(DESIGN_NAME).spef)

# ENDPOINTS names a file of ends whose paths timing.tcl writes out
ENDPOINTS ?=

# --------------------------------------------------------------------------
# ECO: repair rounds on the routed block, each against the extraction of the
# round before.  A round repairs only what is under the floor or over a
# limit, and passes a clean block on unchanged.
# --------------------------------------------------------------------------
eco: $(ECOED)

$(ECOED): $(ROUTED) $(BUILD)/route/$(DESIGN_NAME).spef $(BUILD)/route/timing/corners.txt flow/eco.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	ROUTED_DB=$(ROUTED) ECO_SPEF=$(BUILD)/route/$(DESIGN_NAME).spef SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/eco \
	  $(call run_route,flow/eco.tcl,$(LOGS)/eco.log)
	python3 scripts/check_no_slvt.py $(BUILD)/eco/$(DESIGN_NAME).def
	cat $(BUILD)/eco/corners_before.txt

eco2: $(ECOED2)

$(ECOED2): $(ECOED) $(BUILD)/eco/$(DESIGN_NAME).spef $(BUILD)/eco/timing/corners.txt flow/eco.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	ROUTED_DB=$(ECOED) ECO_SPEF=$(BUILD)/eco/$(DESIGN_NAME).spef SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/eco2 \
	  $(call run_route,flow/eco.tcl,$(LOGS)/eco2.log)
	python3 scripts/check_no_slvt.py $(BUILD)/eco2/$(DESIGN_NAME).def
	cat $(BUILD)/eco2/corners_before.txt

# Buffers added for slew in one round can meet longer routes than their
# estimate (run 013: a 363 ps slew after the second round), so a third
# round repairs on the second's extraction
eco3: $(ECOED3)

$(ECOED3): $(ECOED2) $(BUILD)/eco2/$(DESIGN_NAME).spef $(BUILD)/eco2/timing/corners.txt flow/eco.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	ROUTED_DB=$(ECOED2) ECO_SPEF=$(BUILD)/eco2/$(DESIGN_NAME).spef SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/eco3 \
	  $(call run_route,flow/eco.tcl,$(LOGS)/eco3.log)
	python3 scripts/check_no_slvt.py $(BUILD)/eco3/$(DESIGN_NAME).def
	cat $(BUILD)/eco3/corners_before.txt

# --------------------------------------------------------------------------
# Final database, DEF, netlist, GDS and picture
# --------------------------------------------------------------------------
final: $(FINAL)

$(FINAL): $(ECOED3) flow/final.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	STAGE_DB=$(ECOED3) SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/final \
	  $(call run_layout,flow/final.tcl,$(LOGS)/final.log)
	python3 scripts/check_no_slvt.py $(BUILD)/final/$(DESIGN_NAME).def $(BUILD)/final/$(DESIGN_NAME).v
	python3 scripts/check_reserved_tracks.py $(BUILD)/final/$(DESIGN_NAME).def \
	  --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY)

gds: $(GDS) $(BUILD)/final/$(DESIGN_NAME).png $(BUILD)/final/$(DESIGN_NAME)_floorplan.png $(BUILD)/final/timing/corners.txt \
     $(BUILD)/final/timing_shift/corners.txt

$(GDS): $(FINAL) flow/stream_gds.py
	$(call run_stream,flow/stream_gds.py,$(BUILD)/final/$(DESIGN_NAME).def,$@,$(LOGS)/gds.log)

# Units coloured, macros named and ports on their edges, for the README
$(BUILD)/final/$(DESIGN_NAME)_floorplan.png: $(FINAL) flow/picture.py
	python3 flow/picture.py $(BUILD)/final/$(DESIGN_NAME).def $@ --lef $(TECH_LEFS) --width 1000

$(BUILD)/final/$(DESIGN_NAME).png: $(FINAL) flow/image.tcl
	IMAGE_DEF=$(BUILD)/final/$(DESIGN_NAME).def IMAGE_PNG=$@ \
	  $(call run_picture,flow/image.tcl,$(LOGS)/final_image.log)

# --------------------------------------------------------------------------
# Sign-off: timing between layouts, and the whole run with own checks
# --------------------------------------------------------------------------
timing: $(FINAL)
	$(call run_signoff,signoff/$(DESIGN_NAME)_1ghz.toml,--only slack$(comma)electrical,$(BUILD)/signoff/timing_1ghz)
	$(call run_signoff,$(SIGNOFF_CONFIG),--only slack$(comma)electrical,$(BUILD)/signoff/timing)

# The flow's final timing against sign-off's on the worst 20 hold ends at FF
# and setup ends at SS of the 1,000 MHz run, which the flow is built for, and
# on the worst output port of each interface; CORRELATE_RUN names another run
CORRELATE_RUN   ?= $(BUILD)/signoff/full_1ghz
CORRELATE_LIMIT ?= 3

.PHONY: correlate
correlate: $(FINAL) $(BUILD)/final/$(DESIGN_NAME).spef flow/timing.tcl scripts/correlate_timing.py
	@mkdir -p $(BUILD)/final/correlation
	python3 scripts/correlate_timing.py ends --signoff $(CORRELATE_RUN) --out $(BUILD)/final/correlation/ends.txt
	STAGE_DB=$(FINAL) SPEF=$(BUILD)/final/$(DESIGN_NAME).spef SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/final/correlation \
	  ENDPOINTS=$(BUILD)/final/correlation/ends.txt $(call run_layout,flow/timing.tcl,$(LOGS)/correlate.log)
	python3 scripts/correlate_timing.py table --signoff $(CORRELATE_RUN) --ends $(BUILD)/final/correlation/ends.tsv \
	  --spef final=$(BUILD)/final/$(DESIGN_NAME).spef --limit $(CORRELATE_LIMIT) > $(BUILD)/final/correlation/table.rst \
	  || (cat $(BUILD)/final/correlation/table.rst; exit 1)
	cat $(BUILD)/final/correlation/table.rst

# Sign-off's worst port slack of each interface in each grade, under the
# grade's own budgets as its constraints set them
.PHONY: budgets
budgets:
	python3 scripts/port_budgets.py \
	  ogee_wpe=$(SIGNOFF_DIR_ogee_wpe):$(SDC_850),$(SDC_SHIFT) \
	  ogee_wpe_1ghz=$(SIGNOFF_DIR_ogee_wpe_1ghz):$(SDC_FUNC),$(SDC_SHIFT)

# Targets beyond sign-off: skew and insertion delay (ps) of each grade,
# boundary registers within a third of the core width of their pins (um)
TARGET_SKEW_ogee_wpe         := 60
TARGET_LATENCY_ogee_wpe      := 400
TARGET_SKEW_ogee_wpe_1ghz    := 50
TARGET_LATENCY_ogee_wpe_1ghz := 400
TARGET_PORT_DISTANCE         := 94

# SIGNOFF_RECORD=--record writes the run's figures to runs/signoff.csv,
# which later runs are held to
SIGNOFF_RECORD ?=

# The one layout is signed off in both grades, one whole run at a time, each
# in its own folder with its own failure marker
GRADES           := ogee_wpe ogee_wpe_1ghz
SIGNOFF_DIR_ogee_wpe      := $(BUILD)/signoff/full
SIGNOFF_DIR_ogee_wpe_1ghz := $(BUILD)/signoff/full_1ghz

signoff: $(GDS) $(BUILD)/final/$(DESIGN_NAME).png $(BUILD)/final/timing/corners.txt $(BUILD)/final/timing_shift/corners.txt
	for grade in $(GRADES); do \
	  case $$grade in ogee_wpe) out=$(SIGNOFF_DIR_ogee_wpe);; *) out=$(SIGNOFF_DIR_ogee_wpe_1ghz);; esac; \
	  $(call run_signoff,signoff/$$grade.toml,$(SIGNOFF_RECORD),$$out) || touch $$out/failed; done
	python3 scripts/check_no_slvt.py $(NETLIST) $(BUILD)/cts/$(DESIGN_NAME).v $(BUILD)/groute/$(DESIGN_NAME).v \
	  $(BUILD)/route/$(DESIGN_NAME).v $(BUILD)/eco/$(DESIGN_NAME).v $(BUILD)/eco2/$(DESIGN_NAME).v $(BUILD)/eco3/$(DESIGN_NAME).v \
	  $(BUILD)/final/$(DESIGN_NAME).v \
	  $(BUILD)/final/$(DESIGN_NAME).def $(SIGNOFF_DIR_ogee_wpe)/layout/final.v $(SIGNOFF_DIR_ogee_wpe_1ghz)/layout/final.v
	python3 scripts/check_reserved_tracks.py $(BUILD)/final/$(DESIGN_NAME).def \
	  --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY)
	for grade in $(GRADES); do \
	  case $$grade in ogee_wpe) out=$(SIGNOFF_DIR_ogee_wpe) skew=$(TARGET_SKEW_ogee_wpe) latency=$(TARGET_LATENCY_ogee_wpe);; \
	    *) out=$(SIGNOFF_DIR_ogee_wpe_1ghz) skew=$(TARGET_SKEW_ogee_wpe_1ghz) latency=$(TARGET_LATENCY_ogee_wpe_1ghz);; esac; \
	  echo "targets of $$grade"; \
	  python3 scripts/check_targets.py $(BUILD)/final/$(DESIGN_NAME).def $$out/report.json \
	    --floorplan $(BUILD)/floorplan/check.txt --utilization $(CORE_UTILIZATION) --aspect $(CORE_ASPECT) \
	    --max-skew $$skew --max-latency $$latency --port-distance $(TARGET_PORT_DISTANCE) || exit 1; done
	python3 scripts/spare_distance.py $(BUILD)/final/$(DESIGN_NAME).def --lef $(TECH_LEFS) --mix $(SPARE_MIX) \
	  --max $(SPARE_DISTANCE)
	$(MAKE) scan-gate-fault SCAN_NETLIST=$(BUILD)/final/$(DESIGN_NAME).v SCAN_DIR=$(BUILD)/scan_final \
	  SCAN_FAULT_DIR=$(BUILD)/scan_final_gate_fault
	$(MAKE) xprop
	test ! -f $(SIGNOFF_DIR_ogee_wpe)/failed
	$(MAKE) correlate CORRELATE_RUN=$(SIGNOFF_DIR_ogee_wpe_1ghz)
	test ! -f $(SIGNOFF_DIR_ogee_wpe_1ghz)/failed

# --------------------------------------------------------------------------
# Hand-off views: GDS, netlist, LEF abstract, SPEF, Liberty per grade and
# corner, SDC per mode and grade, from the final database.  Each timing model
# is written in a session of its own corner, from constraints without the
# port driving cell.
# --------------------------------------------------------------------------
VIEWS        := $(BUILD)/views
VIEW_SOURCE  := $(BUILD)/final
VIEW_DB      := $(VIEW_SOURCE)/$(DESIGN_NAME).odb
VIEW_CORNERS := SS TT FF
# Timing models and constraints of each grade: 850 MHz under the block's
# name, 1,000 MHz with _1ghz
VIEW_GRADES  := $(DESIGN_NAME) $(DESIGN_NAME)_1ghz
VIEW_MODELS  := $(foreach grade,$(VIEW_GRADES),$(foreach corner,$(VIEW_CORNERS),$(grade)_$(corner)))
VIEW_MODES   := func 1ghz_func shift
VIEW_FILES   := $(VIEWS)/$(DESIGN_NAME).gds $(VIEWS)/$(DESIGN_NAME).v $(VIEWS)/$(DESIGN_NAME).lef \
                $(VIEWS)/$(DESIGN_NAME).spef $(foreach model,$(VIEW_MODELS),$(VIEWS)/$(model).lib) \
                $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(DESIGN_NAME)_$(mode).sdc) \
                $(VIEWS)/setup_tech.py $(VIEWS)/pin_order.cfg
VIEW_CHECKS  := $(foreach model,$(VIEW_MODELS),$(VIEWS)/parent/$(model).tsv) \
                $(foreach grade,$(VIEW_GRADES),$(VIEWS)/corners_$(grade).txt)
VIEW_TECH_LEF := $(BUILD)/tech/lef/asap7_tech.lef
# Parent route over the abstract: margin in um (a multiple of 0.192), the
# router's threads and time limit (s), and the bad cases' track and pin
PARENT_ROUTE     := $(VIEWS)/parent_route
PARENT_MARGIN    := 3.84
PARENT_THREADS   := 4
PARENT_BUS       := video_
PARENT_BAD_TRACK := 740
PARENT_BAD_PIN   := rc_req_valid
PARENT_CASES     := good track pin
PARENT_CHECKS    := $(foreach case,$(PARENT_CASES),$(PARENT_ROUTE)/$(case)/check.txt)

# The functional constraints of a model's grade
view_sdc = $(if $(findstring _1ghz_,$(1)),$(SDC_FUNC),$(SDC_850))

.PHONY: views
views: $(VIEW_FILES) $(VIEW_CHECKS) $(PARENT_CHECKS) $(VIEWS)/manifest.txt
	for model in $(VIEW_MODELS); do echo "$$model"; cat $(VIEWS)/parent/$$model.tsv; done
	for grade in $(VIEW_GRADES); do echo "$$grade"; cat $(VIEWS)/corners_$$grade.txt; done
	for case in $(PARENT_CASES); do grep -h '^check_parent_route: [pf]' $(PARENT_ROUTE)/$$case/check.txt; done
	cat $(VIEWS)/manifest.txt

$(VIEWS)/setup_tech.py: flow/setup_tech.py
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(VIEWS)
	cp $< $@

# Each timing model and the abstract, read back in a parent netlist that
# holds one instance of the block, timed on its grade's constraints
$(VIEWS)/parent/$(DESIGN_NAME)_parent.v: $(VIEWS)/$(DESIGN_NAME).lef scripts/parent_netlist.py
	@mkdir -p $(@D)
	python3 scripts/parent_netlist.py $< --block $(DESIGN_NAME) --parent $(DESIGN_NAME)_parent -o $@

$(VIEWS)/parent/%.tsv: $(VIEWS)/%.lib $(VIEWS)/$(DESIGN_NAME).lef $(VIEWS)/parent/$(DESIGN_NAME)_parent.v \
                       flow/parent.tcl $(SDC_ALL)
	CORNER=$(lastword $(subst _, ,$*)) MODEL=$(VIEWS)/$*.lib VIEWS_DIR=$(VIEWS) \
	  PARENT_NETLIST=$(VIEWS)/parent/$(DESIGN_NAME)_parent.v SDC=$(call view_sdc,$*) OUT=$@ \
	  $(call run_layout,flow/parent.tcl,$(LOGS)/views_parent_$*.log)

$(VIEWS)/$(DESIGN_NAME).gds: $(VIEW_SOURCE)/$(DESIGN_NAME).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(DESIGN_NAME).v: $(VIEW_DB)
	@mkdir -p $(VIEWS)
	cp $(VIEW_SOURCE)/$(DESIGN_NAME).v $@

# Every used layer blocked, then the reserved tracks and the signal pins
# opened against the routed DEF, and the tracks checked
$(VIEWS)/$(DESIGN_NAME).lef: $(VIEW_DB) flow/views.tcl flow/abstract_tracks.py scripts/check_reserved_tracks.py \
                             scripts/check_parent_route.py
	@mkdir -p $(LOGS) $(VIEWS)
	VIEW=lef VIEW_FILE=$(VIEWS)/blocked.lef FINAL_DB=$(VIEW_DB) \
	  $(call run_layout,flow/views.tcl,$(LOGS)/views_lef.log)
	python3 flow/abstract_tracks.py $(VIEWS)/blocked.lef $(VIEW_SOURCE)/$(DESIGN_NAME).def --tech $(VIEW_TECH_LEF) \
	  --lef-views $(filter-out $(VIEW_TECH_LEF),$(TECH_LEFS)) --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY) -o $@
	python3 scripts/check_reserved_tracks.py $(VIEW_SOURCE)/$(DESIGN_NAME).def \
	  --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY) --lef $@ --tech $(VIEW_TECH_LEF)

# The abstract routed over in a parent, as made and with one reserved track
# or one pin covered; each bad one must fail on its own net alone
parent_expect_track := --expect $(PARENT_BUS)$(PARENT_BAD_TRACK)
parent_expect_pin   := --expect $(PARENT_BAD_PIN)
parent_spoil_track  := --track $(PARENT_BAD_TRACK)
parent_spoil_pin    := --pin $(PARENT_BAD_PIN)

.PHONY: parent-route
.PRECIOUS: $(PARENT_ROUTE)/%/abstract.lef $(PARENT_ROUTE)/%/parent.def
parent-route: $(PARENT_CHECKS)
	cat $^

$(PARENT_ROUTE)/good/abstract.lef: $(VIEWS)/$(DESIGN_NAME).lef
	@mkdir -p $(@D)
	cp $< $@

$(PARENT_ROUTE)/%/abstract.lef: $(VIEWS)/$(DESIGN_NAME).lef scripts/check_parent_route.py
	@mkdir -p $(@D)
	python3 scripts/check_parent_route.py spoil $< --tech $(VIEW_TECH_LEF) --block-def $(VIEW_SOURCE)/$(DESIGN_NAME).def \
	  --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY) $(parent_spoil_$*) -o $@

$(PARENT_ROUTE)/%/parent.def: $(PARENT_ROUTE)/%/abstract.lef flow/parent_route.tcl flow/common.tcl
	rm -f $(@D)/drc.rpt*
	THREADS=$(PARENT_THREADS) ABSTRACT=$< PARENT_DIR=$(@D) PARENT_MARGIN=$(PARENT_MARGIN) \
	  BLOCK_DEF=$(VIEW_SOURCE)/$(DESIGN_NAME).def BUS_PREFIX=$(PARENT_BUS) \
	  $(call run_layout,flow/parent_route.tcl,$(@D)/route.log)

$(PARENT_ROUTE)/%/check.txt: $(PARENT_ROUTE)/%/parent.def scripts/check_parent_route.py
	python3 scripts/check_parent_route.py check $< --abstract $(@D)/abstract.lef --tech $(VIEW_TECH_LEF) \
	  --block-def $(VIEW_SOURCE)/$(DESIGN_NAME).def --drc $(@D)/drc.rpt $(@D)/check_drc.rpt \
	  --iteration-reports $(wildcard $(@D)/drc.rpt-*.rpt) --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY) \
	  --bus-prefix $(PARENT_BUS) --stats $(@D)/nets.json $(parent_expect_$*) > $@.tmp || (cat $@.tmp; exit 1)
	cat $(@D)/summary.txt >> $@.tmp
	mv $@.tmp $@

$(VIEWS)/$(DESIGN_NAME).spef: $(VIEW_SOURCE)/$(DESIGN_NAME).spef
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/%.lib: $(VIEW_DB) $(VIEWS)/$(DESIGN_NAME).spef flow/views.tcl $(SDC_ALL)
	VIEW=lib CORNER=$(lastword $(subst _, ,$*)) VIEW_FILE=$@ FINAL_DB=$(VIEW_DB) SPEF=$(VIEWS)/$(DESIGN_NAME).spef \
	  SDC=$(call view_sdc,$*) $(call run_layout,flow/views.tcl,$(LOGS)/views_lib_$*.log)

# Each grade's fast, typical and slow models must carry their own corner's
# clock-to-output delays, rising from FF to TT to SS
CORNER_ORDER := FF TT SS
$(VIEWS)/corners_%.txt: $(foreach corner,$(CORNER_ORDER),$(VIEWS)/%_$(corner).lib) scripts/check_model_corners.py
	python3 scripts/check_model_corners.py $(foreach corner,$(CORNER_ORDER),$(VIEWS)/$*_$(corner).lib) > $@.tmp \
	  || (cat $@.tmp; exit 1)
	mv $@.tmp $@

# The hand-off constraints must stand alone: no file sourced or named, every
# port with both delays, each mode's clocks and held ports.  The periods are
# read from the mode's own constraints.
sdc_value = $(shell sed -n 's/^set $(1) *\([0-9.]*\) *$$/\1/p' $(2))
view_clocks = --clock clk_core=$(call sdc_value,core_period,$(1)) --clock clk_ahb=$(call sdc_value,ahb_period,$(1))
VIEW_HELD_func      := --case scan_en=0 --case test_mode=0
VIEW_HELD_1ghz_func := --case scan_en=0 --case test_mode=0
VIEW_HELD_shift     := --case test_mode=1

$(VIEWS)/$(DESIGN_NAME)_%.sdc: $(VIEW_DB) $(VIEWS)/$(DESIGN_NAME).spef flow/views.tcl scripts/check_sdc_view.py $(SDC_ALL)
	VIEW=sdc VIEW_FILE=$@ FINAL_DB=$(VIEW_DB) SPEF=$(VIEWS)/$(DESIGN_NAME).spef SDC=constraints/$(DESIGN_NAME)_$*.sdc \
	  $(call run_layout,flow/views.tcl,$(LOGS)/views_sdc_$*.log)
	python3 scripts/check_sdc_view.py $@ --netlist $(VIEW_SOURCE)/$(DESIGN_NAME).v --top $(DESIGN_NAME) \
	  $(call view_clocks,constraints/$(DESIGN_NAME)_$*.sdc) $(VIEW_HELD_$*)

# Manifest of the views: size, checksum and writing step of each file, and
# the database and commit that they come from
VIEW_STEPS := --step '*.gds=GDS merge' --step '*.v=layout database' --step '*.sdc=layout database' \
              --step '*.spef=extraction' --step '*.lib=timing model' --step '*.lef=abstract' \
              --step 'setup_tech.py=repository copy' --step 'pin_order.cfg=repository copy'
VIEW_COMMIT = $$(git rev-parse HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ' with local changes')

.PHONY: manifest
manifest: $(VIEWS)/manifest.txt

$(VIEWS)/manifest.txt: $(VIEW_FILES) scripts/view_manifest.py
	python3 scripts/view_manifest.py write $(VIEWS) $(VIEW_FILES) --database $(VIEW_DB) \
	  --commit "$(VIEW_COMMIT)" $(VIEW_STEPS) -o $@
	python3 scripts/view_manifest.py check $@ $(VIEWS)

# Static drop at the typical corner, on the placed design with its trees
ir: $(BUILD)/cts/ir.txt

$(BUILD)/cts/ir.txt: $(CLOCKED) flow/ir.tcl
	STAGE_DB=$(CLOCKED) SDC=$(SDC_FUNC) STAGE_DIR=$(BUILD)/cts \
	  $(call run_layout,flow/ir.tcl,$(LOGS)/ir.log)
	grep "Percentage drop" $@

# --------------------------------------------------------------------------
# DRC draws: sign-off's deck on further windows of the final GDS, with a
# committed record of each draw and the coverage counted from the records
# --------------------------------------------------------------------------
DRC_RECORDS := runs/drc
DRC_LAYOUT  := $(DRC_RECORDS)/layout.txt
DRC_JOBS    ?= 4
DRC_LIMIT   ?= 3h
SEED        ?=
DRC_RUN     ?= $(BUILD)/signoff/drc_$(SEED)
DRC_RECORD   = $(DRC_RECORDS)/$(if $(filter signoff,$(SEED)),signoff,seed_$(SEED)).txt
DRC_COMMAND  = signoff run $(SIGNOFF_CONFIG) --only drc --seed $(SEED) -j $(DRC_JOBS) --out $(DRC_RUN)

.PHONY: drc-layout drc-draw drc-record drc-coverage

# Window grid and macro placements of the final GDS
drc-layout:
	python3 scripts/drc_coverage.py layout --gds $(GDS) --def $(BUILD)/final/$(DESIGN_NAME).def \
	  --lef $(TECH_LEFS) -o $(DRC_LAYOUT)

# The draw takes the GDS as it stands and never rebuilds it. A draw that
# fails, times out or is killed still gets its record, and the target then fails.
drc-draw:
	@case "$(SEED)" in ''|*[!0-9]*) echo "drc-draw: SEED must be a number"; exit 1;; esac
	test -f $(GDS) && test -f $(DRC_LAYOUT)
	gds_sha=$$(sha256sum $(GDS) | cut -c1-64); times=$$(mktemp); \
	/usr/bin/time -v -o $$times timeout $(DRC_LIMIT) $(DRC_COMMAND); status=$$?; \
	mkdir -p $(DRC_RUN) && mv $$times $(DRC_RUN)/time.txt; \
	python3 scripts/drc_coverage.py record $(DRC_RUN) --draw $(SEED) --layout $(DRC_LAYOUT) --gds-sha $$gds_sha \
	  --exit $$status --time $(DRC_RUN)/time.txt --command "$(DRC_COMMAND)" -o $(DRC_RECORD)

# The record of a draw that has ended, such as a whole run's
# (make drc-record SEED=signoff DRC_RUN=build/signoff/full)
drc-record:
	python3 scripts/drc_coverage.py record $(DRC_RUN) --draw $(SEED) --layout $(DRC_LAYOUT) \
	  $(if $(wildcard $(DRC_RUN)/time.txt),--time $(DRC_RUN)/time.txt) -o $(DRC_RECORD)

drc-coverage:
	python3 scripts/drc_coverage.py count $(DRC_RECORDS)

# --------------------------------------------------------------------------
# Picture and checks
# --------------------------------------------------------------------------
image: $(BUILD)/place/$(DESIGN_NAME).png

$(BUILD)/place/$(DESIGN_NAME).png: $(PLACED) flow/image.tcl
	IMAGE_DEF=$(BUILD)/place/$(DESIGN_NAME).def IMAGE_PNG=$@ \
	  $(call run_picture,flow/image.tcl,$(LOGS)/image.log)

# One spare island, as flow/common.tcl builds it; every register within
# SPARE_DISTANCE um of a whole island's centre
SPARE_MIX      := tie=1 inv=3 nand2=2 nor2=2 aoi21=2 oai21=2 aoi22=1 xor2=1 buf=1 flop=1
SPARE_DISTANCE := 25

check: $(PLACED)
	python3 scripts/check_no_slvt.py $(NETLIST) $(BUILD)/place/$(DESIGN_NAME).def
	python3 scripts/check_floorplan.py $(BUILD)/place/$(DESIGN_NAME).def --stage place
	python3 scripts/spare_distance.py $(BUILD)/place/$(DESIGN_NAME).def --lef $(TECH_LEFS) --mix $(SPARE_MIX) \
	  --max $(SPARE_DISTANCE)
	! python3 scripts/spare_distance.py $(BUILD)/place/$(DESIGN_NAME).def --lef $(TECH_LEFS) --mix $(SPARE_MIX) \
	  --max 1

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
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/place $(BUILD)/cts $(BUILD)/groute $(BUILD)/route \
	  $(BUILD)/eco $(BUILD)/eco2 $(BUILD)/eco3 $(BUILD)/final $(BUILD)/equiv $(LOGS)

# --------------------------------------------------------------------------
# Tests: the model, the project's own checks, sign-off's function checks,
# the flow through placement, equivalence and the early sign-off run
# --------------------------------------------------------------------------
SIGNOFF      := signoff run signoff/$(DESIGN_NAME).toml
SIGNOFF_1GHZ := signoff run signoff/$(DESIGN_NAME)_1ghz.toml
SIGNOFF_OUT  := $(BUILD)/signoff

.PHONY: test model-test script-test function function-1ghz early

# The function checks and the four-state run go beside synthesis and
# placement; the four checks of the placed design then go side by side.
TEST_JOBS ?= 3

test:
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target model-test script-test xprop sram-sim fill-sim faults function function-1ghz place
	$(MAKE) --no-print-directory -j $(TEST_JOBS) --output-sync=target check scan-gate-fault equiv early

model-test:
	python3 -m unittest discover -s model
	python3 model/expected.py --check

# Each own check must fail on its bad input
script-test:
	! python3 scripts/check_no_slvt.py tests/cases/slvt_netlist_bad.v
	! python3 scripts/check_no_slvt.py tests/cases/missing_netlist.v
	python3 scripts/check_reserved_tracks.py tests/cases/reserved_tracks.def --tech tests/cases/parent_tech.lef \
	  --lef tests/cases/abstract_m7_open.lef
	! python3 scripts/check_reserved_tracks.py tests/cases/reserved_tracks.def --tech tests/cases/parent_tech.lef \
	  --lef tests/cases/abstract_m7_blocked.lef
	! python3 scripts/check_reserved_tracks.py tests/cases/reserved_tracks.def --tech tests/cases/parent_tech.lef \
	  --lef tests/cases/parent_wide_strips.lef
	python3 scripts/correlate_timing.py table --signoff tests/cases/correlation --ends tests/cases/correlation_ends.tsv --limit 3
	! python3 scripts/correlate_timing.py table --signoff tests/cases/correlation --ends tests/cases/correlation_ends_bad.tsv --limit 3
	python3 scripts/correlate_timing.py table --signoff tests/cases/correlation --ends tests/cases/correlation_port_ends.tsv --limit 3
	! python3 scripts/correlate_timing.py table --signoff tests/cases/correlation --ends tests/cases/correlation_port_ends_bad.tsv --limit 3
	! python3 scripts/drc_coverage.py record tests/cases/correlation --draw 1 --layout tests/cases/drc_layout.txt \
	  --gds-sha $$(sed -n 's/^gds *//p' tests/cases/drc_layout.txt) -o -
	python3 scripts/drc_coverage.py count tests/cases/drc_layout.txt tests/cases/drc_passed.txt --covered 3
	python3 scripts/drc_coverage.py count tests/cases/drc_layout.txt tests/cases/drc_passed.txt \
	  tests/cases/drc_other_gds.txt tests/cases/drc_not_run.txt --covered 3
	! python3 scripts/drc_coverage.py count tests/cases/drc_layout.txt tests/cases/drc_other_gds.txt \
	  tests/cases/drc_not_run.txt
	! python3 scripts/drc_coverage.py count tests/cases/drc_layout.txt tests/cases/drc_passed.txt \
	  tests/cases/drc_malformed.txt
	! python3 scripts/drc_coverage.py count tests/cases/drc_layout.txt tests/cases/drc_passed.txt \
	  tests/cases/drc_failed.txt
	python3 scripts/check_sdc_view.py tests/cases/sdc_view_good.sdc --netlist tests/cases/sdc_view_ports.v \
	  --top sdc_view_top --clock clk_core=1176 --case scan_en=0
	! python3 scripts/check_sdc_view.py tests/cases/sdc_view_bad.sdc --netlist tests/cases/sdc_view_ports.v \
	  --top sdc_view_top --clock clk_core=1176 --case scan_en=0
	python3 scripts/lane_figures.py 16:tests/cases/lane_figure.log
	! python3 scripts/lane_figures.py 16:tests/cases/lane_figure_bad.log
	python3 scripts/clock_gates.py tests/cases/clock_gates_good.v --check
	! python3 scripts/clock_gates.py tests/cases/clock_gates_bad.v --check
	python3 scripts/pin_shift.py tests/cases/pin_shift_old.lef tests/cases/pin_shift_new.lef
	! python3 scripts/pin_shift.py tests/cases/pin_shift_old.lef tests/cases/pin_shift_bad.lef
	python3 scripts/tie_gate_test_pin.py tests/cases/clock_gate_tie.v /dev/null --chains 1
	! python3 scripts/tie_gate_test_pin.py tests/cases/clock_gate_tie.v /dev/null --gate u_bank.missing
	! python3 scripts/tie_gate_test_pin.py tests/cases/clock_gate_tie.v /dev/null --gate 'u_bank.clockgate$$_2'
	python3 scripts/port_budgets.py good=tests/cases/budgets:constraints/ogee_wpe_1ghz_func.sdc,$(SDC_SHIFT)
	! python3 scripts/port_budgets.py bad=tests/cases/budgets:tests/cases/budgets_bad.sdc,$(SDC_SHIFT)
	! python3 scripts/port_budgets.py no_shift=tests/cases/correlation:$(SDC_850),$(SDC_SHIFT)
	python3 scripts/view_manifest.py check tests/cases/manifest_views.txt tests/cases/manifest_views
	! python3 scripts/view_manifest.py check tests/cases/manifest_views.txt tests/cases/manifest_views_changed
	python3 scripts/timing_profile.py tests/cases/profile_paths.txt
	! python3 scripts/timing_profile.py tests/cases/profile_paths_bad.txt
	python3 scripts/check_model_corners.py tests/cases/model_corners_ff.lib tests/cases/model_corners_tt.lib \
	  tests/cases/model_corners_ss.lib
	! python3 scripts/check_model_corners.py tests/cases/model_corners_ss.lib tests/cases/model_corners_tt.lib \
	  tests/cases/model_corners_ss.lib
	! python3 scripts/check_model_corners.py tests/cases/model_corners_ff.lib tests/cases/model_corners_tt.lib \
	  tests/cases/model_corners_unread.lib
	python3 scripts/faults.py judge tests/cases/fault_runs/faults.tsv --dir tests/cases/fault_runs/caught --period 1.176
	! python3 scripts/faults.py judge tests/cases/fault_runs/faults.tsv --dir tests/cases/fault_runs/caught --period 1.0
	! python3 scripts/faults.py judge tests/cases/fault_runs/faults.tsv --dir tests/cases/fault_runs/escaped --period 1.176
	! python3 scripts/faults.py judge tests/cases/fault_runs/faults.tsv --dir tests/cases/fault_runs/timed_out --period 1.176
	! python3 scripts/faults.py judge tests/cases/fault_runs/faults.tsv --dir tests/cases/fault_runs/design_failed \
	  --period 1.176
	! python3 scripts/faults.py copy tests/cases/faults_moved.tsv cdc_capture_inverted --out $(BUILD)/faults_moved

function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# The 1,000 MHz grade's lock, and its bench at that core period
function-1ghz:
	$(SIGNOFF_1GHZ) --only lock,design,bench --out $(SIGNOFF_OUT)/function_1ghz

early: $(PLACED)
	$(SIGNOFF_1GHZ) --early $(BUILD)/place/$(DESIGN_NAME).def --out $(SIGNOFF_OUT)/early_1ghz
	$(SIGNOFF) --early $(BUILD)/place/$(DESIGN_NAME).def --out $(SIGNOFF_OUT)/early

# --------------------------------------------------------------------------
# Simulations beyond sign-off: scan shift through the placed netlist,
# unknown outputs of the RTL after reset, and the SRAM wrappers' read data
# --------------------------------------------------------------------------
SCAN_DIR     ?= $(BUILD)/scan
SCAN_CHAINS  := $(shell expr $(SCAN_CHAINS_CORE) + $(SCAN_CHAINS_AHB))
XPROP_DIR    ?= $(BUILD)/xprop
SRAM_DIR     := $(BUILD)/sram
SRAM_RTL     := $(filter rtl/wpe_sram_%,$(RTL))
SRAM_BAD     := tests/cases/wpe_sram_256x64_unheld.sv
FILL_DIR     := $(BUILD)/fill_sim
FILL_RTL     := $(filter rtl/wpe_pkg.sv rtl/wpe_clock_gate.sv rtl/wpe_weight_lane.sv rtl/wpe_fill.sv,$(RTL))
FILL_BAD     := tests/cases/wpe_fill_kept_stuck.sv
ICG_MODEL     = $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS  := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS := $(wildcard tb/models/*.sv)
SIM_SEED     ?= 1

.PHONY: scan-sim xprop sram-sim fill-sim

# The shift takes the netlist of the last placement as it stands and never
# runs the layout, so that it can run beside the later stages; make signoff
# runs it again on the final netlist.
SCAN_NETLIST ?= $(BUILD)/place/$(DESIGN_NAME).v

# The kit models its RVT cells only, and each LVT cell behaves as its RVT
# twin, so every model file is used twice, the second time under LVT names.
SIM_CELLS := $(BUILD)/sim_cells

.PHONY: sim-cells
sim-cells: $(SIM_CELLS)/done

$(SIM_CELLS)/done:
	@mkdir -p $(SIM_CELLS)
	for model in $(CELL_MODELS)/asap7sc7p5t_*.v $(CELL_MODELS)/empty.v; do \
	  cp $$model $(SIM_CELLS)/ && \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(SIM_CELLS)/lvt_$$(basename $$model) || exit 1; \
	done
	touch $@

scan-sim: $(SCAN_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv $(MACRO_MODELS) $(SIM_CELLS)/done
	@mkdir -p $(SCAN_DIR)
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --plusargs $(SCAN_DIR)/chains.f
	printf '%s\n' $(SIM_CELLS)/*.v $(MACRO_MODELS) $(SCAN_NETLIST) tb/scan_shift_tb.sv \
	  > $(SCAN_DIR)/files.f
	$(call run_simulation,$(SCAN_DIR)/files.f,$(SCAN_DIR)/chains.f,scan_shift_tb,$(SIM_SEED),$(SCAN_DIR)/run.log)
	grep "^scan shift:" $(SCAN_DIR)/run.log
	grep -q "^scan shift: pass" $(SCAN_DIR)/run.log

# --------------------------------------------------------------------------
# Scan shift with one clock gate's test pin tied low
# --------------------------------------------------------------------------
# The shift must fail in the chains that hold the gate's flops and in no
# other. The default gate is the first inferred one; SCAN_FAULT_GATE names
# another.
SCAN_FAULT_DIR  ?= $(BUILD)/scan_gate_fault
SCAN_FAULT_GATE ?=

.PHONY: scan-gate-fault

scan-gate-fault: scan-sim scripts/tie_gate_test_pin.py
	rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)
	python3 scripts/tie_gate_test_pin.py $(SCAN_NETLIST) $(SCAN_FAULT_DIR)/$(DESIGN_NAME).v \
	  --chains $(SCAN_CHAINS) --chain-file $(SCAN_FAULT_DIR)/expected.txt \
	  $(if $(SCAN_FAULT_GATE),--gate '$(SCAN_FAULT_GATE)')
	! $(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(SCAN_FAULT_DIR)/$(DESIGN_NAME).v \
	  SCAN_DIR=$(SCAN_FAULT_DIR)/shift
	grep -q "^scan shift: FAIL" $(SCAN_FAULT_DIR)/shift/run.log
	sed -n 's/.*scan shift: chain \([0-9]*\) of .*/\1/p' $(SCAN_FAULT_DIR)/shift/run.log \
	  | paste -sd ' ' > $(SCAN_FAULT_DIR)/failed.txt
	diff $(SCAN_FAULT_DIR)/expected.txt $(SCAN_FAULT_DIR)/failed.txt
	@echo "scan gate fault: pass, failing chains $$(cat $(SCAN_FAULT_DIR)/failed.txt)"

XPROP_SOURCES ?= $(RTL)
XPROP_BENCH   ?= tb/xprop_tb.sv

xprop: design.json $(XPROP_SOURCES) $(XPROP_BENCH) $(MACRO_MODELS)
	@mkdir -p $(XPROP_DIR)
	printf '%s\n' $(XPROP_SOURCES) $(MACRO_MODELS) $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  $(XPROP_BENCH) > $(XPROP_DIR)/files.f
	$(call run_simulation,$(XPROP_DIR)/files.f,,xprop_tb,$(SIM_SEED),$(XPROP_DIR)/run.log)
	grep "^xprop:" $(XPROP_DIR)/run.log
	grep -q "^xprop: pass" $(XPROP_DIR)/run.log

# The wrappers hold their read data between reads, which no port of the block
# shows, so they are checked alone. A wrapper that reloads in every cycle must
# fail the same run.
sram-sim: $(SRAM_RTL) $(SRAM_BAD) tb/wpe_sram_tb.sv $(MACRO_MODELS)
	@mkdir -p $(SRAM_DIR)
	printf '%s\n' $(SRAM_RTL) $(MACRO_MODELS) tb/wpe_sram_tb.sv > $(SRAM_DIR)/files.f
	$(call run_simulation,$(SRAM_DIR)/files.f,,wpe_sram_tb,$(SIM_SEED),$(SRAM_DIR)/run.log)
	grep "^sram:" $(SRAM_DIR)/run.log
	grep -q "^sram: pass" $(SRAM_DIR)/run.log
	printf '%s\n' $(SRAM_BAD) $(filter-out rtl/wpe_sram_256x64.sv,$(SRAM_RTL)) $(MACRO_MODELS) \
	  tb/wpe_sram_tb.sv > $(SRAM_DIR)/unheld.f
	! $(call run_simulation,$(SRAM_DIR)/unheld.f,,wpe_sram_tb,$(SIM_SEED),$(SRAM_DIR)/unheld.log)
	grep -q "sram: fail" $(SRAM_DIR)/unheld.log

# The return buffer fills only while the search datapath holds a vector beat,
# which the block's testbench never does, so the fill is checked alone. A fill
# that rewrites a full buffer's entry while no beat is kept must fail the same run.
fill-sim: $(FILL_RTL) $(FILL_BAD) tb/wpe_fill_tb.sv
	@mkdir -p $(FILL_DIR)
	printf '%s\n' $(FILL_RTL) $(ICG_MODEL) tb/wpe_fill_tb.sv > $(FILL_DIR)/files.f
	$(call run_simulation,$(FILL_DIR)/files.f,,wpe_fill_tb,$(SIM_SEED),$(FILL_DIR)/run.log)
	grep "^fill:" $(FILL_DIR)/run.log
	grep -q "^fill: pass" $(FILL_DIR)/run.log
	printf '%s\n' $(patsubst rtl/wpe_fill.sv,$(FILL_BAD),$(FILL_RTL)) $(ICG_MODEL) \
	  tb/wpe_fill_tb.sv > $(FILL_DIR)/kept_stuck.f
	! $(call run_simulation,$(FILL_DIR)/kept_stuck.f,,wpe_fill_tb,$(SIM_SEED),$(FILL_DIR)/kept_stuck.log)
	grep -q "^fill: fail" $(FILL_DIR)/kept_stuck.log

# --------------------------------------------------------------------------
# Formal proofs of the two mutant survivors
# --------------------------------------------------------------------------
# Each run is one task of a job in tb/formal, on copies of the RTL that
# tb/formal/formal_copy.py makes in the build folder. A proof passes only as
# a complete induction, a reach run only on its cover trace, and a broken
# copy only when its named assertion fails. A time-out, an undecided proof or
# a broken copy that passes fails the target.
FORMAL_DIR      := $(BUILD)/formal
FORMAL_JOBS     ?= 4
FORMAL_TIMEOUT  := timeout 1260
FORMAL_VARIANTS := design fit_mutant fit_broken plan_mutant plan_broken
FORMAL_SOURCES  := $(wildcard tb/formal/*.sv) tb/formal/formal_copy.py
FORMAL_RUNS     := fit_written.prove fit_written.mutant fit_written.cover fit_written.broken \
                   plan_ready.prove plan_ready.mutant plan_ready.cover plan_ready.broken plan_ready.bare

# Expected result of each run: status, then a line its log must hold
formal_expect.prove  := PASS|successful proof by k-induction
formal_expect.mutant := PASS|successful proof by k-induction
formal_expect.cover  := PASS|reached cover statement
formal_expect.broken := FAIL|failed assertion .*(record_lane_written|last_reads_apart)
formal_expect.bare   := FAIL|failed assertion .*plan_b_end_apart

# The lost reset's runs alone
FORMAL_FIT_RUNS := $(filter fit_written.%,$(FORMAL_RUNS))

.PHONY: formal formal-runs formal-fit
formal-fit: $(foreach run,$(FORMAL_FIT_RUNS),$(FORMAL_DIR)/$(run).txt)
	cat $^


formal:
	$(MAKE) --no-print-directory -j $(FORMAL_JOBS) -k formal-runs; status=$$?; \
	  cat $(foreach run,$(FORMAL_RUNS),$(FORMAL_DIR)/$(run).txt) 2>/dev/null; exit $$status

formal-runs: $(foreach run,$(FORMAL_RUNS),$(FORMAL_DIR)/$(run).txt)

$(FORMAL_DIR)/%/files.txt: design.json $(RTL) tb/formal/formal_copy.py
	python3 tb/formal/formal_copy.py $* $(@D)

$(FORMAL_DIR)/%.txt: $(foreach variant,$(FORMAL_VARIANTS),$(FORMAL_DIR)/$(variant)/files.txt) \
                     $(FORMAL_SOURCES) tb/formal/fit_written.sby tb/formal/plan_ready.sby
	@rm -f $@
	TMPDIR=/tmp $(FORMAL_TIMEOUT) sby -f -j 1 -d $(FORMAL_DIR)/$* tb/formal/$(basename $*).sby \
	  $(subst .,,$(suffix $*)) > $(FORMAL_DIR)/$*.log 2>&1 || (tail -5 $(FORMAL_DIR)/$*.log; exit 1)
	expect='$(formal_expect$(suffix $*))'; \
	  grep -q "^$${expect%%|*}" $(FORMAL_DIR)/$*/status \
	  && grep -Eq "$${expect#*|}" $(FORMAL_DIR)/$*/logfile.txt \
	  || (echo "$*: expected $${expect%%|*}, got $$(cat $(FORMAL_DIR)/$*/status)"; exit 1)
	sed -n 's/.*summary: *\(successful.*\|reached.*\|failed assertion.*\|Elapsed clock.*\)/\1/p' \
	  $(FORMAL_DIR)/$*/logfile.txt | sed 's/ at [^ ]* / /; s/^/$* /' > $@

# --------------------------------------------------------------------------
# Testbench at other moment lane counts: every case of design.json at each
# count, then the strip figure of each workload run
# --------------------------------------------------------------------------
LANES_DIR    := $(BUILD)/lanes
LANE_COUNTS  ?= 8 16 32
BENCH_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_CASES  := $(shell python3 -c 'import json; print(" ".join(a.split("=")[1] for a in json.load(open("design.json"))["bench"]["plusargs"]))')
BENCH_LIMIT  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["seconds"])')
CORE_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
LANE_THREADS ?= 3

.PHONY: lanes
.PRECIOUS: $(LANES_DIR)/%/obj/bench $(LANES_DIR)/%/ogee_wpe.sv

lanes: $(foreach count,$(LANE_COUNTS),$(LANES_DIR)/$(count)/cases.txt) scripts/lane_figures.py
	@for count in $(LANE_COUNTS); do awk -v lanes=$$count '{printf "%2s lanes  %s\n", lanes, $$0}' \
	  $(LANES_DIR)/$$count/cases.txt; done
	python3 scripts/lane_figures.py $(foreach count,$(LANE_COUNTS),$(count):$(LANES_DIR)/$(count)/workload.log)
	! grep -qv " pass$$" $(foreach count,$(LANE_COUNTS),$(LANES_DIR)/$(count)/cases.txt)

# The testbench must not set the design's parameters, and the simulator sets
# only those of the testbench, so each count builds from a copy of the top
# level with another default.
$(LANES_DIR)/%/ogee_wpe.sv: rtl/ogee_wpe.sv
	@mkdir -p $(@D)
	sed 's/^\(  parameter int MOMENT_LANES = \)8$$/\1$*/' $< > $@
	grep -q "^  parameter int MOMENT_LANES = $*$$" $@

$(LANES_DIR)/%/obj/bench: $(LANES_DIR)/%/ogee_wpe.sv design.json $(RTL) $(BENCH_FILES) $(MACRO_MODELS) tb/icg_model.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(LANE_THREADS) \
	  --top-module ogee_wpe_tb --Mdir $(LANES_DIR)/$*/obj -o bench -Irtl tb/icg_model.sv $(MACRO_MODELS) \
	  $(filter-out rtl/ogee_wpe.sv,$(RTL)) $< $(BENCH_FILES) > $(LANES_DIR)/$*/build.log 2>&1 \
	  || (tail -20 $(LANES_DIR)/$*/build.log; exit 1)

# A case passes on its BENCH PASS line and a clean exit within the limit. The
# scenarios' exact cycle counts are those of the design's own lane count, and
# are only printed at the others.
DESIGN_LANES := $(shell sed -n 's/^  parameter int MOMENT_LANES = \([0-9]*\)$$/\1/p' rtl/ogee_wpe.sv)

$(LANES_DIR)/%/cases.txt: $(LANES_DIR)/%/obj/bench $(wildcard tests/cases/*.scn tests/cases/*.exp)
	@rm -f $@.part
	for name in $(BENCH_CASES); do \
	  log=$(LANES_DIR)/$*/$$name.log; \
	  timeout $(BENCH_LIMIT) $< +verilator+seed+1 +case=$$name +period_ns=$(CORE_PERIOD) \
	    $(if $(filter $(DESIGN_LANES),$*),,+exact_cycles=0) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "^BENCH FAIL" $$log; then \
	    result=pass; \
	  elif grep -q "^BENCH FAIL" $$log; then \
	    result="fail, exit $$status, $$(grep -m1 "^BENCH FAIL" $$log)"; \
	  elif grep -q "^BENCH PASS" $$log; then \
	    result="fail, exit $$status"; \
	  else \
	    result="fail, exit $$status, no pass line"; \
	  fi; \
	  printf '%-12s %s\n' $$name "$$result" >> $@.part; \
	done
	mv $@.part $@

# --------------------------------------------------------------------------
# One-line faults that the bench must catch
# --------------------------------------------------------------------------
# Each fault of tests/cases/faults.tsv is built into a copy of the RTL beside
# the design itself, and its named case runs on both at each grade's core
# period: the design must pass and the fault must fail. The case also runs in
# sign-off's bench (a further bench of both grades).
FAULTS_DIR    := $(BUILD)/faults
FAULT_LIST    := tests/cases/faults.tsv
FAULT_NAMES   := $(shell python3 scripts/faults.py names $(FAULT_LIST))
FAULT_PERIODS := $(shell python3 -c 'import json; print(" ".join(str(json.load(open(f))["clocks"][0]["period_ns"]) for f in ("design.json", "design_1ghz.json")))')
FAULT_THREADS ?= 3

.PHONY: faults
.PRECIOUS: $(FAULTS_DIR)/%/obj/bench $(FAULTS_DIR)/%/files.f

faults: $(FAULTS_DIR)/design/obj/bench $(foreach name,$(FAULT_NAMES),$(FAULTS_DIR)/$(name)/obj/bench) \
        scripts/faults.py $(FAULT_LIST) $(wildcard tests/cases/*.scn tests/cases/*.exp)
	python3 scripts/faults.py run $(FAULT_LIST) --dir $(FAULTS_DIR) --limit $(BENCH_LIMIT) \
	  $(foreach period,$(FAULT_PERIODS),--period $(period)) > $(FAULTS_DIR)/results.txt; \
	  status=$$?; cat $(FAULTS_DIR)/results.txt; exit $$status

$(FAULTS_DIR)/design/files.f: design.json scripts/faults.py $(FAULT_LIST)
	python3 scripts/faults.py copy $(FAULT_LIST) --design --out $(@D)

$(FAULTS_DIR)/%/files.f: design.json $(RTL) scripts/faults.py $(FAULT_LIST)
	python3 scripts/faults.py copy $(FAULT_LIST) $* --out $(@D)

$(FAULTS_DIR)/%/obj/bench: $(FAULTS_DIR)/%/files.f $(RTL) $(BENCH_FILES) $(MACRO_MODELS) tb/icg_model.sv
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(FAULT_THREADS) \
	  --top-module ogee_wpe_tb --Mdir $(FAULTS_DIR)/$*/obj -o bench -Irtl tb/icg_model.sv $(MACRO_MODELS) \
	  -f $< $(BENCH_FILES) > $(FAULTS_DIR)/$*/build.log 2>&1 \
	  || (tail -20 $(FAULTS_DIR)/$*/build.log; exit 1)

# --------------------------------------------------------------------------
# Synthesis at another moment lane count, for the cell count only
# --------------------------------------------------------------------------
.PHONY: lanes-synth
LANE_SYNTH ?= 16

lanes-synth: $(LANES_DIR)/$(LANE_SYNTH)/synth/gates.txt
	sed -n '2,4p' $(LANES_DIR)/$(LANE_SYNTH)/synth/results.txt
	cat $<

$(LANES_DIR)/%/synth/gates.txt: $(LANES_DIR)/%/ogee_wpe.sv $(TECH) design.json $(RTL) $(SDC_ALL) $(SYNTH_SCRIPT) \
                                flow/synth.mk scripts/clock_gates.py
	@mkdir -p $(LOGS) $(@D)
	$(call run_synthesis,$(TECH),$(SDC_FUNC),$(@D),$(DESIGN_NAME),$(patsubst rtl/ogee_wpe.sv,$<,$(RTL)),$(LOGS)/synth_lanes_$*.log)
	python3 scripts/clock_gates.py $(@D)/$(DESIGN_NAME).v | grep -v "^test pin" > $@
