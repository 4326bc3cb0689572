# ==========================================================================
# eco1.mk : ECO 1 on the base's final database
# ==========================================================================

ECO1          := $(BUILD)/eco1
ECO1_SRC      := $(ECO1)/src
ECO1_BASE_SRC := $(ECO1)/base_src
ECO1_DESIGN   := $(ECO1)/design.json
ECO1_NETLIST  := $(ECO1)/synth/$(DESIGN_NAME).v
ECO1_FINAL    := $(ECO1)/final/$(DESIGN_NAME).odb
ECO1_GDS      := $(ECO1)/final/$(DESIGN_NAME).gds
ECO1_CONFIG   := signoff/$(DESIGN_NAME)_eco1.toml
ECO1_PATCHES  := eco/eco1/rtl.patch eco/eco1/tests.patch
ECO1_CASES    := done_mask
ECO1_COPIED   := $(RTL) $(wildcard tb/*.sv tb/models/*.sv tests/cases/*) design.json

.PHONY: eco1-sources eco1-synth eco1 eco1-paths eco1-signoff eco1-base-bench eco1-gate-bench eco1-xprop

# --------------------------------------------------------------------------
# Patched copies: the changed design, and the tests alone on the base
# --------------------------------------------------------------------------
eco1-sources: $(ECO1)/src.done $(ECO1)/base_src.done

$(ECO1)/src.done: $(ECO1_PATCHES) $(ECO1_COPIED) scripts/eco_design.py
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests design.json $(ECO1_SRC)/
	for patch in $(ECO1_PATCHES); do \
	  patch -d $(ECO1_SRC) -p1 --no-backup-if-mismatch --forward < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --copy $(ECO1_SRC) $(addprefix --case ,$(ECO1_CASES)) \
	  -o $(ECO1_DESIGN)
	touch $@

$(ECO1)/base_src.done: eco/eco1/tests.patch $(ECO1_COPIED)
	rm -rf $(ECO1_BASE_SRC) && mkdir -p $(ECO1_BASE_SRC)
	cp -r tb tests $(ECO1_BASE_SRC)/
	patch -d $(ECO1_BASE_SRC) -p1 --no-backup-if-mismatch --forward < eco/eco1/tests.patch
	touch $@

# --------------------------------------------------------------------------
# The changed RTL, synthesized as the equivalence reference
# --------------------------------------------------------------------------
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(RTL))

eco1-synth: $(ECO1_NETLIST)

$(ECO1_NETLIST): $(ECO1)/src.done $(TECH) $(SDC_ALL) $(SYNTH_SCRIPT) flow/synth.mk
	@mkdir -p $(LOGS) $(@D)
	$(call run_synthesis,$(TECH),$(SDC_FUNC),$(@D),$(DESIGN_NAME),$(ECO1_RTL),$(LOGS)/synth_eco1.log)
	python3 scripts/check_no_slvt.py $@

# --------------------------------------------------------------------------
# The change on the base's final database, its GDS and picture
# --------------------------------------------------------------------------
eco1: $(ECO1_GDS) $(ECO1)/final/$(DESIGN_NAME).png $(ECO1)/final/timing/corners.txt \
      $(ECO1)/final/timing_shift/corners.txt $(ECO1)/final/new_paths.tsv

$(ECO1_FINAL): $(FINAL) eco/eco1/change.tcl flow/clocked.tcl $(FLOW_COMMON)
	@mkdir -p $(LOGS)
	FLOW_DIR=flow BASE_DB=$(FINAL) SDC=$(SDC_FUNC) STAGE_DIR=$(ECO1)/final \
	  $(call run_route,eco/eco1/change.tcl,$(LOGS)/eco1.log)
	python3 scripts/check_no_slvt.py $(ECO1)/final/$(DESIGN_NAME).def $(ECO1)/final/$(DESIGN_NAME).v
	python3 scripts/check_reserved_tracks.py $(ECO1)/final/$(DESIGN_NAME).def \
	  --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY)
	cat $(ECO1)/final/spares_used.tsv

$(ECO1_GDS): $(ECO1_FINAL) flow/stream_gds.py
	$(call run_stream,flow/stream_gds.py,$(ECO1)/final/$(DESIGN_NAME).def,$@,$(LOGS)/gds_eco1.log)

$(ECO1)/final/$(DESIGN_NAME).png: $(ECO1_FINAL) flow/image.tcl
	IMAGE_DEF=$(ECO1)/final/$(DESIGN_NAME).def IMAGE_PNG=$@ \
	  $(call run_picture,flow/image.tcl,$(LOGS)/eco1_image.log)

$(ECO1)/final/timing_shift/corners.txt: $(ECO1_FINAL) $(ECO1)/final/$(DESIGN_NAME).spef flow/timing.tcl tools/timer.tcl \
                                         flow/clocked.tcl $(FLOW_COMMON)
	STAGE_DB=$(ECO1_FINAL) SPEF=$(ECO1)/final/$(DESIGN_NAME).spef SDC=$(SDC_SHIFT) SHIFT_TIMING=1 \
	  STAGE_DIR=$(ECO1)/final/timing_shift \
	  $(call run_layout,flow/timing.tcl,$(LOGS)/timing_eco1_shift.log)
	cat $@

# Setup and hold through each used spare at SS and FF, on the extraction
eco1-paths: $(ECO1)/final/new_paths.tsv

$(ECO1)/final/new_paths.tsv: $(ECO1_FINAL) $(ECO1)/final/$(DESIGN_NAME).spef eco/eco1/new_paths.tcl tools/timer.tcl
	FLOW_DIR=flow STAGE_DB=$(ECO1_FINAL) SPEF=$(ECO1)/final/$(DESIGN_NAME).spef SDC=$(SDC_FUNC) \
	  SPARES_USED=$(ECO1)/final/spares_used.tsv OUT=$@ \
	  $(call run_layout,eco/eco1/new_paths.tcl,$(LOGS)/eco1_paths.log)
	column -t $@

# --------------------------------------------------------------------------
# Own checks of the change
# --------------------------------------------------------------------------
# Four-state run of the changed RTL with its patched bench
eco1-xprop: $(ECO1)/src.done
	$(MAKE) --no-print-directory xprop XPROP_SOURCES="$(ECO1_RTL)" XPROP_BENCH=$(ECO1_SRC)/tb/xprop_tb.sv \
	  XPROP_DIR=$(ECO1)/xprop

# The patched bench on the base's final netlist fails exactly the checks
# that read ID or need DONE_MASK at 1, and passes every other
ECO1_BENCH_DIR := $(ECO1)/base_bench

eco1-base-bench: $(ECO1)/base_src.done $(FINAL) eco/eco1/base_failures.txt $(SIM_CELLS)/done
	@mkdir -p $(ECO1_BENCH_DIR)
	printf '%s\n' $(SIM_CELLS)/*.v $(MACRO_MODELS) $(BUILD)/final/$(DESIGN_NAME).v \
	  $(ECO1_BASE_SRC)/tb/wpe_tb_picture.sv $(ECO1_BASE_SRC)/tb/ogee_wpe_tb.sv > $(ECO1_BENCH_DIR)/files.f
	printf '%s\n' +case=done_mask +cases=$(ECO1_BASE_SRC)/tests/cases +period_ns=$(CORE_PERIOD) \
	  > $(ECO1_BENCH_DIR)/plusargs.f
	# The bench ends its failing run by $$finish, so the simulator's exit
	# status is not read here: the run must end on the failed checks' line
	( $(call run_gate_simulation,$(ECO1_BENCH_DIR)/files.f,$(ECO1_BENCH_DIR)/plusargs.f,ogee_wpe_tb,$(SIM_SEED),$(ECO1_BENCH_DIR)/run.log) ) \
	  || true
	tail -1 $(ECO1_BENCH_DIR)/run.log | grep -q "^BENCH FAIL at .*: [0-9]* of 18 DONE_MASK checks failed$$"
	sed -n 's/^check \([a-z0-9_]*\): FAIL.*/\1/p' $(ECO1_BENCH_DIR)/run.log | sort > $(ECO1_BENCH_DIR)/failed.txt
	test $$(grep -c "^check [a-z0-9_]*: \(pass\|FAIL\)" $(ECO1_BENCH_DIR)/run.log) -eq 18
	diff eco/eco1/base_failures.txt $(ECO1_BENCH_DIR)/failed.txt
	@echo "eco1 base bench: pass, $$(wc -l < $(ECO1_BENCH_DIR)/failed.txt) checks fail as expected, the rest pass"

# The same case on ECO 1's final netlist passes every check
ECO1_GATE_DIR := $(ECO1)/gate_bench

eco1-gate-bench: $(ECO1)/src.done $(ECO1_FINAL) $(SIM_CELLS)/done
	@mkdir -p $(ECO1_GATE_DIR)
	printf '%s\n' $(SIM_CELLS)/*.v $(MACRO_MODELS) $(ECO1)/final/$(DESIGN_NAME).v \
	  $(ECO1_SRC)/tb/wpe_tb_picture.sv $(ECO1_SRC)/tb/ogee_wpe_tb.sv > $(ECO1_GATE_DIR)/files.f
	printf '%s\n' +case=done_mask +cases=$(ECO1_SRC)/tests/cases +period_ns=$(CORE_PERIOD) \
	  > $(ECO1_GATE_DIR)/plusargs.f
	$(call run_gate_simulation,$(ECO1_GATE_DIR)/files.f,$(ECO1_GATE_DIR)/plusargs.f,ogee_wpe_tb,$(SIM_SEED),$(ECO1_GATE_DIR)/run.log)
	test "$$(tail -1 $(ECO1_GATE_DIR)/run.log)" = "BENCH PASS"
	test $$(grep -c "^check [a-z0-9_]*: pass" $(ECO1_GATE_DIR)/run.log) -eq 18
	@echo "eco1 gate bench: pass, 18 checks pass on the changed netlist"

# --------------------------------------------------------------------------
# Sign-off of the change
# --------------------------------------------------------------------------
.PHONY: function-eco1

# Lock, design and bench on the patched copy, as CI runs them
function-eco1: $(ECO1)/src.done
	signoff run $(ECO1_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/function_eco1

eco1-signoff: eco1 $(ECO1_NETLIST) $(ECO1)/src.done
	$(call run_signoff,$(ECO1_CONFIG),$(SIGNOFF_RECORD),$(BUILD)/signoff/eco1) || touch $(BUILD)/signoff/eco1/failed
	python3 scripts/check_no_slvt.py $(ECO1_NETLIST) $(ECO1)/final/$(DESIGN_NAME).v $(ECO1)/final/$(DESIGN_NAME).def \
	  $(BUILD)/signoff/eco1/layout/final.v
	python3 scripts/check_reserved_tracks.py $(ECO1)/final/$(DESIGN_NAME).def \
	  --layer $(RESERVED_LAYER) --every $(RESERVED_EVERY)
	$(MAKE) scan-sim SCAN_NETLIST=$(ECO1)/final/$(DESIGN_NAME).v SCAN_DIR=$(ECO1)/scan
	$(MAKE) eco1-xprop
	$(MAKE) eco1-base-bench
	$(MAKE) eco1-gate-bench
	test ! -f $(BUILD)/signoff/eco1/failed
