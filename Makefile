# keighley-trc

include tools/tools.mk

SHELL := /bin/bash
DESIGN := keighley_trc
NUM_COMPARATORS ?=
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/$(DESIGN).sdc
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_LIB := build/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SRAM_PIN_SLEW := 0.15
SRAM_LEF_SOURCE := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_LEF := build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef
SRAM_GATE_AREA := 0.06
# A speed grade runs this Makefile in a workspace of its own with GRADE_SETTINGS, which flow/settings.tcl reads
# last, and without the metal description (keighley-trc plan, Release 1.4)
GRADE_SETTINGS ?=
FLOW_METAL_DESCRIPTION ?= eco/metal/description.tsv
export GRADE_SETTINGS
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC) $(SRAM_LIB) $(SRAM_LEF) $(PNR_OPTIONS) $(GRADE_SETTINGS)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LAYER_MAP := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map
GDS_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
OPENROAD := openroad -no_init -threads 4 -exit
STAGE_CPUS ?= 0-7
PINNED := taskset -c $(STAGE_CPUS)

export NUM_COMPARATORS

.DELETE_ON_ERROR:
.PHONY: test ci signoff record release synth floorplan scan place stitch cts grt route gds views clock-report check-floorplan check-floorplan-routed check-floorplan-broken equivalence equivalence-routed early ci-flow clean-flow FORCE

# Hash a stage's inputs into its stamp
# The stamp is rewritten only when the hash changes, so a stage runs again only when the content of its
# inputs changes, whatever their dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@D) has new inputs"; fi
endef

# Time a stage and keep its log
define run_stage
	@echo "$(1): started"
	@start=$$(date +%s); set -o pipefail; $(2) 2>&1 | tee $(@D)/$(1).log; status=$$?; \
	if [ $$status -ne 0 ]; then echo "$(1): failed with exit $$status"; exit $$status; fi; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(@D)/$(1).log
endef

# Copy the SRAM view with a reachable pin slew limit, and its LEF with a gate area on the inputs
build/lib/stamp: $(SRAM_SOURCE) $(SRAM_LEF_SOURCE) flow/sram_liberty.py flow/sram_lef.py FORCE
	$(call stamp,$(SRAM_PIN_SLEW) $(SRAM_GATE_AREA))

$(SRAM_LIB): build/lib/stamp
	python3 flow/sram_liberty.py $(SRAM_SOURCE) $@ $(SRAM_PIN_SLEW)

$(SRAM_LEF): build/lib/stamp
	python3 flow/sram_lef.py $(SRAM_LEF_SOURCE) $@ $(SRAM_GATE_AREA)

# Synthesize and count the cells by module
synth: build/synth/$(DESIGN).v

# A derivative (keighley-trc plan, Release 1.5) runs no synthesis: NETLIST_FROM names the base's synthesis
# folder, whose netlist it takes, held to release 1.5's digest, with the stages that the equivalence reads.
NETLIST_FROM ?=
RELEASED_NETLIST_DIGEST := runs/release-1.5-netlist.sha256

ifeq ($(NETLIST_FROM),)
build/synth/stamp: $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC) $(SRAM_LIB) $(SRAM_LEF) $(GRADE_SETTINGS) FORCE
	$(call stamp,$(NUM_COMPARATORS))

build/synth/$(DESIGN).v: build/synth/stamp
	@rm -rf build/synth/stages
	$(call run_stage,synth,SYNTH_DIR=build/synth RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE))
	python3 scripts/cell_counts.py build/synth/cells_by_module.txt | tee build/synth/cell_counts.txt
else
build/synth/stamp: $(NETLIST_FROM)/$(DESIGN).v $(RELEASED_NETLIST_DIGEST) FORCE
	$(call stamp,$(NETLIST_FROM))

build/synth/$(DESIGN).v: build/synth/stamp
	@$(call check_digest,$(RELEASED_NETLIST_DIGEST),$(NETLIST_FROM)/$(DESIGN).v,build/synth/$(DESIGN).v)
	@rm -rf build/synth/stages && cp -r $(NETLIST_FROM)/stages build/synth/stages
	cp $(NETLIST_FROM)/$(DESIGN).v $@
endif

# Plan the floor, pins and power grid
floorplan: build/floorplan/$(DESIGN).odb

build/floorplan/stamp: build/synth/$(DESIGN).v flow/floorplan.tcl flow/pdn.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

build/floorplan/$(DESIGN).odb: build/floorplan/stamp
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)

# Swap the registers for scan flops
scan: build/scan/$(DESIGN).odb

build/scan/stamp: build/floorplan/$(DESIGN).odb flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

build/scan/$(DESIGN).odb: build/scan/stamp
	$(call run_stage,scan,$(PNR) flow/scan_swap.tcl)

# Place, report and draw the layout
place: build/place/$(DESIGN).def build/place/$(DESIGN).png

build/place/stamp: build/scan/$(DESIGN).odb flow/place.tcl flow/reports.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

build/place/$(DESIGN).def: build/place/stamp
	$(call run_stage,place,$(PNR) flow/place.tcl)

build/place/$(DESIGN).png: build/place/$(DESIGN).def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/picture.tcl

# Stitch the scan chains by place
stitch: build/stitch/$(DESIGN).def

build/stitch/stamp: build/place/$(DESIGN).def flow/scan_stitch.tcl flow/spares.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

build/stitch/$(DESIGN).def: build/stitch/stamp
	$(call run_stage,stitch,$(PINNED) $(PNR) flow/scan_stitch.tcl)

# Build the clock trees and repair setup and hold at both corners
cts: build/cts/$(DESIGN).def

build/cts/stamp: build/stitch/$(DESIGN).def flow/cts.tcl flow/clock_tree.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

build/cts/$(DESIGN).def: build/cts/stamp
	$(call run_stage,cts,$(PINNED) $(PNR) flow/cts.tcl)

# Route globally, repair timing and antennas on the global routes
grt: build/grt/$(DESIGN).def

build/grt/stamp: build/cts/$(DESIGN).def flow/global_route.tcl flow/decap.tcl $(FLOW_METAL_DESCRIPTION) $(FLOW_COMMON) FORCE
	$(call stamp)

build/grt/$(DESIGN).def: build/grt/stamp
	$(call run_stage,grt,$(PINNED) $(PNR) flow/global_route.tcl)

# Repair rounds on parasitics extracted afresh from the DEF that each round starts from:
# $(call repair_rounds,FOLDER,START_DATABASE,START_DEF,CLOCK_PERIOD,ROUNDS,RESULT,SETTINGS)
# The rounds end once one finds nothing to repair; after the last repair one more round only times the result.
define repair_rounds
	@rm -rf $(1)/round* $(1)/rounds.txt; mkdir -p $(1)
	@start_def=$(3); \
	for round in $$(seq 1 $$(( $(5) + 1 ))); do \
		echo "$(1): round $$round started from $$start_def"; start=$$(date +%s); \
		EXTRACT_DEF=$$start_def EXTRACT_PREFIX=$(1)/round$$round/start_ EXTRACT_CORNERS="slow fast" \
			$(PINNED) $(OPENROAD) flow/extract.tcl > $(1)/extract$$round.log 2>&1 || \
			{ tail -20 $(1)/extract$$round.log; echo "$(1): extraction for round $$round failed"; exit 1; }; \
		repair=1; if [ $$round -gt $(5) ]; then repair=0; fi; \
		ECO_DIR=$(1) ECO_START_DB=$(2) ECO_CORE_PERIOD=$(4) ECO_ROUND=$$round ECO_REPAIR=$$repair $(7) \
			$(PINNED) $(PNR) eco/eco_round.tcl > $(1)/round$$round.log 2>&1 || \
			{ tail -20 $(1)/round$$round.log; echo "$(1): round $$round failed, log in $(1)/round$$round.log"; exit 1; }; \
		grep "^eco round $$round:" $(1)/round$$round.log; \
		echo "$(1): round $$round done in $$(( $$(date +%s) - start )) s"; \
		status=$$(cat $(1)/round$$round/status); \
		if [ "$$status" != repaired ]; then break; fi; \
		start_def=$(1)/round$$round/$(DESIGN).def; \
	done; \
	if [ "$$status" = missed ]; then echo "$(1): timing still missed after $(5) rounds of repair"; \
		if [ "$(KEEP_MISSED)" != 1 ]; then exit 1; fi; echo "$(1): the result is kept with its miss, for sign-off to record"; fi; \
	if [ "$$status" = margin ]; then echo "$(1): every slack is positive, but some lie inside the repair margin"; fi; \
	for kind in odb v def; do cp $(1)/round$$round/$(DESIGN).$$kind $(6).$$kind || exit 1; done; \
	echo "$(1): round $$round written to $(6).odb, .def and .v"
endef

# A speed grade keeps its best routed database when timing is missed (KEEP_MISSED=1)
KEEP_MISSED ?= 0

# Route in detail and fill the rows, then repair timing on extracted parasitics
# The repair is an ECO round at the base clock: it balances the clock trees again and holds the flow's hold
# margin on the parasitics that sign-off extracts, which the global routes only estimate. Unlike the ECO, it
# may resize and move the cells that it starts from, and it keeps the decap where it is.
BASE_CORE_PERIOD ?= 12.5
route: build/route/$(DESIGN).def

build/route/stamp: build/grt/$(DESIGN).def flow/route.tcl flow/extract.tcl eco/eco_round.tcl eco/settings.tcl \
	$(FLOW_COMMON) FORCE
	$(call stamp,$(BASE_CORE_PERIOD))

build/route/$(DESIGN).def: build/route/stamp
	$(call run_stage,route,$(PINNED) $(PNR) flow/route.tcl)
	$(call repair_rounds,build/route/repair,build/route/routed.odb,build/route/routed.def,$(BASE_CORE_PERIOD),$(ECO_MAX_ROUNDS),build/route/$(DESIGN),ECO_BALANCE=1 ECO_FROZEN=0)

build/route/$(DESIGN).v: build/route/$(DESIGN).def

# Merge the routed DEF with the layouts of the cells and SRAMs
gds: build/gds/$(DESIGN).gds

build/gds/stamp: build/route/$(DESIGN).def flow/gds_merge.py $(SRAM_LEF) FORCE
	$(call stamp,$(GDS_CELLS))

build/gds/$(DESIGN).gds: build/gds/stamp
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds_merge.py build/route/$(DESIGN).def $@ --map $(LAYER_MAP) \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) $(addprefix --cells ,$(GDS_CELLS)))

# Write the abstract, netlist, constraints, parasitics and a timing model of each corner
VIEW_CORNERS := slow typical fast
views: build/views/$(DESIGN).lef

build/views/stamp: build/route/$(DESIGN).def flow/extract.tcl flow/views.tcl flow/timing_model.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

# The parasitics are extracted by OpenROAD, whose capacitances equal sign-off's (tools/README.rst)
build/views/$(DESIGN).lef: build/views/stamp
	$(call run_stage,extract,EXTRACT_DEF=build/route/$(DESIGN).def EXTRACT_PREFIX=build/views/$(DESIGN)_ \
		EXTRACT_CORNERS="$(VIEW_CORNERS)" $(PINNED) $(OPENROAD) flow/extract.tcl)
	$(call run_stage,views,$(PINNED) $(PNR) flow/views.tcl)
	@for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner $(PNR) flow/timing_model.tcl > build/views/timing_model_$$corner.log 2>&1 || \
			{ tail -20 build/views/timing_model_$$corner.log; exit 1; }; \
		grep "timing model" build/views/timing_model_$$corner.log; \
	done

# Report the insertion delay and skew of both trees, and the skew between them, at every corner
CLOCK_GAP_LIMIT ?= 0.1

clock-report: build/views/$(DESIGN).lef scripts/clock_report.tcl
	@rm -f build/views/reports/clocks.txt
	@set -o pipefail; for corner in $(VIEW_CORNERS); do \
		CLOCK_CORNER=$$corner CLOCK_DEF=build/route/$(DESIGN).def CLOCK_SPEF=build/views/$(DESIGN)_$$corner.spef \
		CLOCK_GAP_LIMIT=$(CLOCK_GAP_LIMIT) CLOCK_REPORT=build/views/reports/clocks.txt \
		$(OPENROAD) scripts/clock_report.tcl | grep "^clocks:" || exit 1; \
	done

# Hold the placed design to the floorplan and scan targets, and see the check fail on a broken copy
check-floorplan: build/stitch/$(DESIGN).def
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-routed: build/route/$(DESIGN).def
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl

FLOORPLAN_FAULTS := sram pin cluster spare_input capture

check-floorplan-broken: build/stitch/$(DESIGN).def
	@mkdir -p build/check
	@for fault in $(FLOORPLAN_FAULTS); do \
		python3 scripts/break_floorplan.py $< build/check/broken_$$fault.def --fault $$fault || exit 1; \
		if CHECK_DEF=build/check/broken_$$fault.def $(OPENROAD) scripts/check_floorplan.tcl > build/check/broken_$$fault.log 2>&1; then \
			echo "check-floorplan-broken: the check passed the floorplan broken by '$$fault'"; exit 1; \
		fi; \
		grep "check: FAIL" build/check/broken_$$fault.log; \
		echo "check-floorplan-broken: the check failed on the floorplan broken by '$$fault', as it must"; \
	done

# Prove the placed netlist equal to the RTL with scan held off
equivalence: build/equivalence/report.json

build/equivalence/stamp: $(RTL_FILES) build/place/$(DESIGN).def build/synth/$(DESIGN).v tools/tools.mk flow/drop_ports.py FORCE
	$(call stamp,$(NUM_COMPARATORS))

build/equivalence/report.json: build/equivalence/stamp
	@rm -rf build/equivalence/in && mkdir -p build/equivalence/in
	$(REFERENCE) --findings build/equivalence/in/reference.findings -o build/equivalence/in/reference.v $(RTL_FILES)
	python3 flow/drop_ports.py build/place/$(DESIGN).v build/equivalence/in/placed.v scan_out
	cp -r build/synth/stages build/equivalence/in/stages
	cp $(SLOW_LIB) build/equivalence/in/cells.lib
	cp $(SRAM_LIB) build/equivalence/in/sram.lib
	echo "$$EQUIVALENCE_JOB" > build/equivalence/job.yaml
	$(call run_stage,equivalence,(cd $$(realpath build/equivalence) && $(PROVE) job.yaml))

# Prove the routed base netlist equal to the RTL, from a reset of both clocks
equivalence-routed: build/equivalence_routed/report.json

build/equivalence_routed/stamp: $(RTL_FILES) build/route/$(DESIGN).def build/synth/$(DESIGN).v tools/tools.mk flow/drop_ports.py FORCE
	$(call stamp,$(NUM_COMPARATORS))

build/equivalence_routed/report.json: build/equivalence_routed/stamp
	@rm -rf build/equivalence_routed/in && mkdir -p build/equivalence_routed/in
	$(REFERENCE) --findings build/equivalence_routed/in/reference.findings -o build/equivalence_routed/in/reference.v $(RTL_FILES)
	python3 flow/drop_ports.py build/route/$(DESIGN).v build/equivalence_routed/in/routed.v scan_out
	cp -r build/synth/stages build/equivalence_routed/in/stages
	cp $(SLOW_LIB) build/equivalence_routed/in/cells.lib
	cp $(SRAM_LIB) build/equivalence_routed/in/sram.lib
	echo "$$EQUIVALENCE_ROUTED_JOB" > build/equivalence_routed/job.yaml
	$(call run_stage,equivalence,(cd $$(realpath build/equivalence_routed) && $(PROVE) job.yaml))

# Report setup slack by path group with the worst 20 paths of each, at placement (ideal clocks), after the
# tree, on the global routes or on the routed block's extraction: PATH_STAGE is place, cts, grt or route
PATH_STAGE ?= place
.PHONY: path-groups
path-groups: build/$(PATH_STAGE)/$(DESIGN).odb scripts/path_groups.tcl
	@mkdir -p build/$(PATH_STAGE)/reports
	@set -o pipefail; PATH_DB=$< PATH_STAGE=$(PATH_STAGE) PATH_REPORT=build/$(PATH_STAGE)/reports/path_groups.txt \
		PATH_SPEF=build/views/$(DESIGN)_slow.spef $(PNR) scripts/path_groups.tcl | grep "^paths:"

# Judge the constraints and taps before routing by sign-off
early: build/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Run synthesis through placement with every check, from a clean checkout
ci-flow: place check-floorplan check-floorplan-broken equivalence early

# Judge the RTL and testbench of both versions by sign-off: lock, design, bench, coverage and mutants
TEST_CHECKS := lock,design,bench,coverage,mutants

test: test-metal
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff/test -j 8

# Simulate the RTL in four states through both resets and hold every control output known
CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
SRAM_MODEL := model/sky130_sram_2kbyte_1rw1r_32x512_8.v
XCHECK_CASES := together core_first cfg_first

.PHONY: xcheck scan-shift scan-check-broken decap-report timing-compare

xcheck: $(RTL_FILES) tb/reset_xcheck_tb.sv
	@mkdir -p build/xcheck
	@failed=0; for case in $(XCHECK_CASES); do \
		start=$$(date +%s); \
		if $(call XCHECK,$$case) > build/xcheck/$$case.log 2>&1; then result=passed; else result=failed; failed=1; fi; \
		grep "xcheck $$case:" build/xcheck/$$case.log || tail -20 build/xcheck/$$case.log; \
		echo "xcheck: $$case $$result in $$(( $$(date +%s) - start )) s, log in build/xcheck/$$case.log"; \
	done; exit $$failed

# Trace the stitched chains in the netlist and shift a pattern through every one of them
SCAN_NETLIST ?= build/route/$(DESIGN).v
CELL_PORTS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd__blackbox.v
# The reset synchronizers stay off the chains and hold their state through a shift
SCAN_OFF_CHAIN := u_core_reset.* u_cfg_reset.*

scan-shift: $(SCAN_NETLIST) scripts/scan_chains.py
	@mkdir -p build/scan_shift
	python3 scripts/scan_chains.py $(SCAN_NETLIST) --top $(DESIGN) --cells $(CELL_PORTS) --cells $(SRAM_MODEL) \
		--clock clk_core --clock clk_cfg --hold scan_mode=1 --hold rst_core_n=1 --hold rst_cfg_n=1 \
		$(foreach pattern,$(SCAN_OFF_CHAIN),--off-chain '$(pattern)') $(if $(SCAN_USED_SPARES),--used-spares $(SCAN_USED_SPARES)) \
		--bench build/scan_shift/scan_shift_tb.sv
	@start=$$(date +%s); status=0; \
	$(call SCAN_SHIFT,$(SCAN_NETLIST)) > build/scan_shift/scan_shift.log 2>&1 || status=$$?; \
	grep "scan_shift:" build/scan_shift/scan_shift.log || tail -20 build/scan_shift/scan_shift.log; \
	echo "scan-shift: simulation ended with exit $$status in $$(( $$(date +%s) - start )) s, log in build/scan_shift/scan_shift.log"; \
	exit $$status

# See the chain trace fail on a netlist whose spare flop takes a signal
scan-check-broken: $(SCAN_NETLIST) scripts/scan_chains.py scripts/break_netlist.py
	@mkdir -p build/scan_shift
	python3 scripts/break_netlist.py $(SCAN_NETLIST) build/scan_shift/broken.v
	@if python3 scripts/scan_chains.py build/scan_shift/broken.v --top $(DESIGN) --cells $(CELL_PORTS) --cells $(SRAM_MODEL) \
		--clock clk_core --clock clk_cfg $(foreach pattern,$(SCAN_OFF_CHAIN),--off-chain '$(pattern)') \
		> build/scan_shift/broken.log 2>&1; then \
		echo "scan-check-broken: the trace passed a netlist with an untied spare flop"; exit 1; \
	fi; \
	grep "scan_chains: FAULT spare_" build/scan_shift/broken.log || { tail -5 build/scan_shift/broken.log; exit 1; }; \
	echo "scan-check-broken: the trace failed on the netlist with an untied spare flop, as it must"

# Report the decap of the routed block, draw where it lies, and see the report fail on a master without a value
decap-report: build/route/$(DESIGN).def scripts/decap_report.py flow/settings.tcl flow/picture.tcl
	@mkdir -p build/check
	python3 scripts/decap_report.py $< --out build/check/decap.txt
	PICTURE_DEF=$< PICTURE_FILE=build/check/decap.png PICTURE_HIGHLIGHT='decap_*' QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) flow/picture.tcl
	sed '/__decap_12 /d' flow/settings.tcl > build/check/settings_without_decap_12.tcl
	@if python3 scripts/decap_report.py $< --settings build/check/settings_without_decap_12.tcl > build/check/decap_broken.log 2>&1; then \
		echo "decap-report: the report passed a decap master without a capacitance"; exit 1; \
	fi; \
	grep FAIL build/check/decap_broken.log; echo "decap-report: the report failed on a master without a capacitance, as it must"

# Compare the router's worst slack at every mode and corner with sign-off's, on sign-off's parasitics
timing-compare: build/route/$(DESIGN).def scripts/timing_compare.py scripts/timing_compare.tcl $(FLOW_COMMON)
	python3 scripts/timing_compare.py --command "$(PINNED) $(PNR)" --def $< \
		--signoff build/signoff/$(DESIGN) --out build/timing_compare

# Build the three revisions to GDS and their views from a clean checkout, run the project's own checks,
# sign each revision off, and gather the hand-off views of all three; then build, check, sign off and hand
# off the 100 MHz speed grade and the compact derivative, whose misses stand in signoff/pending and stop
# none of the others
ECO_SIGNOFF_CONFIG := signoff/$(DESIGN)_eco.toml
SIGNOFF_FLAGS ?=
OWN_CHECKS := check-floorplan check-floorplan-routed check-floorplan-broken clock-report scan-shift scan-check-broken \
	decap-report xcheck eco-check eco-check-broken eco-trial eco-trial-dense equivalence-routed
METAL_CHECKS := equivalence-metal equivalence-metal-broken metal-digest-broken layout-digest-check layout-digest-broken \
	netlist-digest-check netlist-digest-broken metal-table-broken metal-eco-check \
	metal-eco-check-broken metal-release-digest-check metal-release-digest-broken

# Sign the five levels off, SIGNOFF_PARALLEL at a time, each on SIGNOFF_CORES cores with its log in
# build/signoff: $(call signoff_levels,OPTIONS,GRADE OPTIONS,DERIVATIVE OPTIONS). A level that fails makes
# the run fail, unless it is the grade or the derivative and signoff/pending lists a row of it; the status
# is kept in build/signoff/levels.status, so that every hand-off is written first. Five levels side by side
# on three cores each ran out of memory: one routing check's process was killed at 8.7 GB.
SIGNOFF_PARALLEL ?= 1
SIGNOFF_CORES ?= $(shell nproc)

define signoff_levels
	@mkdir -p build/signoff; rm -f build/signoff/levels.status; jobs=""; status=0; \
	finish() { \
		job=$${jobs%% *}; jobs=$${jobs#* }; [ "$$job" = "$$jobs" ] && jobs=""; \
		result=0; wait $${job%%:*} || result=$$?; name=$${job#*:}; \
		grep "^SIGNOFF " build/signoff/$$name.log || tail -3 build/signoff/$$name.log; \
		if [ $$result -ne 0 ]; then \
			if [ "$$name" != $(DESIGN) ] && [ "$$name" != $(DESIGN)_eco ] && [ "$$name" != $(DESIGN)_metal_eco ] && \
				grep -q "^$$name:" signoff/pending 2>/dev/null; then \
				echo "signoff: $$name ended with exit $$result, with its misses in signoff/pending"; \
			else \
				echo "signoff: $$name failed sign-off with exit $$result"; status=1; \
			fi; \
		fi; \
	}; \
	running=0; \
	for level in "$(SIGNOFF_CONFIG) $(1)" "$(ECO_SIGNOFF_CONFIG) $(1)" "$(METAL_SIGNOFF_CONFIG) $(1)" \
		"$(GRADE_CONFIG) $(2)" "$(COMPACT_CONFIG) $(3)"; do \
		if [ $$running -ge $(SIGNOFF_PARALLEL) ]; then finish; running=$$((running - 1)); fi; \
		name=$$(basename $${level%% *} .toml); \
		signoff run $$level -j $(SIGNOFF_CORES) > build/signoff/$$name.log 2>&1 & jobs="$${jobs:+$$jobs }$$!:$$name"; \
		running=$$((running + 1)); \
		echo "signoff: $$name started on $(SIGNOFF_CORES) cores, log in build/signoff/$$name.log"; \
	done; \
	while [ -n "$$jobs" ]; do finish; done; echo $$status > build/signoff/levels.status
endef

signoff: gds views eco metal-eco grade compact $(OWN_CHECKS) $(METAL_CHECKS)
	$(MAKE) scan-shift SCAN_NETLIST=build/eco/$(DESIGN).v
	$(MAKE) scan-shift SCAN_NETLIST=build/metal_eco/$(DESIGN).v SCAN_USED_SPARES=$(METAL_TABLE)
	$(MAKE) grade-checks grade-release-digest-check grade-release-digest-broken
	$(MAKE) compact-checks
	@if [ -n "$(filter --release,$(SIGNOFF_FLAGS))" ] && [ "$(GRADE_PENDING)" != 0 ]; then \
		echo "signoff: $(GRADE_NAME) has $(GRADE_PENDING) pending rows, so it is signed off without the release bars"; fi
	@if [ -n "$(filter --release,$(SIGNOFF_FLAGS))" ] && [ "$(COMPACT_PENDING)" != 0 ]; then \
		echo "signoff: $(COMPACT_NAME) has $(COMPACT_PENDING) pending rows, so it is signed off without the release bars"; fi
	$(call signoff_levels,$(SIGNOFF_FLAGS),$(GRADE_FLAGS),$(COMPACT_FLAGS))
	$(MAKE) power-breakdown power-breakdown-broken
	$(MAKE) handoff
	$(MAKE) grade-power-breakdown grade-handoff
	$(MAKE) compact-power-breakdown compact-handoff
	@if [ "$$(cat build/signoff/levels.status)" != 0 ]; then echo "signoff: a level failed sign-off"; exit 1; fi

# Sign the three revisions, the speed grade and the derivative off and write their main figures to
# runs/signoff.csv, to be committed (sign-off locks the file while it writes a level's rows)
record: gds views eco metal-eco grade compact
	$(call signoff_levels,--record,--record,--record)
	$(MAKE) power-breakdown power-breakdown-broken
	$(MAKE) grade-power-breakdown
	$(MAKE) compact-power-breakdown
	@if [ "$$(cat build/signoff/levels.status)" != 0 ]; then echo "record: a level failed sign-off"; exit 1; fi

# Break the base's power at the workload down by class from sign-off's instance table, and see the sum
# check fail on a table without one unit's instances
POWER_RUN := build/signoff/$(DESIGN)
POWER_BASE ?=
POWER_BREAKDOWN = python3 scripts/power_breakdown.py $(1) --def $(POWER_RUN)/layout/final.def \
	--spef $(POWER_RUN)/parasitics/tt_025C_1v80.spef --liberty $(TYPICAL_LIB) --report $(POWER_RUN)/report.json --out $(2) \
	$(if $(POWER_BASE),--base $(POWER_BASE))
TYPICAL_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib

.PHONY: power-breakdown power-breakdown-broken
power-breakdown: scripts/power_breakdown.py
	@mkdir -p build/power
	$(call POWER_BREAKDOWN,$(POWER_RUN)/power/instances.tsv,build/power/breakdown.txt)

power-breakdown-broken: scripts/power_breakdown.py
	@mkdir -p build/power
	@awk '$$1 !~ /^u_buffer\./' $(POWER_RUN)/power/instances.tsv > build/power/instances_short.tsv
	@if $(call POWER_BREAKDOWN,build/power/instances_short.tsv,build/power/breakdown_short.txt) > build/power/broken.log 2>&1; then \
		echo "power-breakdown-broken: a table without the u_buffer instances passed"; exit 1; fi
	@grep "FAIL the classes sum" build/power/broken.log || { cat build/power/broken.log; exit 1; }
	@echo "power-breakdown-broken: the table without the u_buffer instances fails, as it must"

# Sign the three revisions off with the release bars, under which nothing may be pending, and the speed
# grade and the derivative with them only when nothing of each is pending
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# Everything that continuous integration runs
ci: test ci-flow grade-early compact-ci

# Remove the flow's results
clean-flow:
	rm -rf build/lib build/synth build/floorplan build/scan build/place build/stitch build/cts build/grt build/route \
		build/gds build/views build/check build/equivalence build/equivalence_routed build/eco build/handoff \
		build/eco_trial build/eco_dense build/metal_eco build/100mhz build/compact

# Take the routed database to 83.2 MHz by timing ECO rounds, then write its GDS and views
ECO_SETTING = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' eco/settings.tcl)
ECO_CORE_PERIOD := $(call ECO_SETTING,eco_core_period)
ECO_MAX_ROUNDS := $(call ECO_SETTING,eco_max_rounds)
ECO_TOUCH_LIMIT := $(call ECO_SETTING,eco_touch_limit)
ECO_BASE_DEF := build/route/$(DESIGN).def

.PHONY: eco eco-check eco-check-broken handoff

eco: build/eco/$(DESIGN).def build/eco/$(DESIGN).gds build/eco/views/$(DESIGN).lef build/eco/start/$(DESIGN).odb

build/eco/stamp: $(ECO_BASE_DEF) eco/eco_round.tcl flow/extract.tcl eco/settings.tcl $(FLOW_COMMON) FORCE
	$(call stamp)

build/eco/$(DESIGN).def: build/eco/stamp
	$(call repair_rounds,build/eco,build/route/$(DESIGN).odb,$(ECO_BASE_DEF),$(ECO_CORE_PERIOD),$(ECO_MAX_ROUNDS),build/eco/$(DESIGN))

build/eco/$(DESIGN).odb build/eco/$(DESIGN).v: build/eco/$(DESIGN).def

build/eco/gds/stamp: build/eco/$(DESIGN).def flow/gds_merge.py $(SRAM_LEF) FORCE
	$(call stamp,$(GDS_CELLS))

build/eco/$(DESIGN).gds: build/eco/gds/stamp
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds_merge.py build/eco/$(DESIGN).def $@ --map $(LAYER_MAP) \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) $(addprefix --cells ,$(GDS_CELLS)))

# Write the base routed database as the start of the ECO's frozen check
build/eco/start/stamp: $(ECO_BASE_DEF) eco/start_database.tcl flow/settings.tcl $(SRAM_LEF) FORCE
	$(call stamp)

build/eco/start/$(DESIGN).odb: build/eco/start/stamp
	$(call run_stage,start_database,START_DEF=$(ECO_BASE_DEF) START_DATABASE=$@ $(PINNED) $(OPENROAD) eco/start_database.tcl)

ECO_VIEW_ENV := VIEW_DIR=build/eco/views VIEW_DATABASE=build/eco/$(DESIGN).odb CLK_CORE_PERIOD=$(ECO_CORE_PERIOD)

build/eco/views/stamp: build/eco/$(DESIGN).def flow/extract.tcl flow/views.tcl flow/timing_model.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(ECO_CORE_PERIOD))

build/eco/views/$(DESIGN).lef: build/eco/views/stamp
	$(call run_stage,extract,EXTRACT_DEF=build/eco/$(DESIGN).def EXTRACT_PREFIX=build/eco/views/$(DESIGN)_ \
		EXTRACT_CORNERS="$(VIEW_CORNERS)" $(PINNED) $(OPENROAD) flow/extract.tcl)
	$(call run_stage,views,$(ECO_VIEW_ENV) VIEW_THREADS=4 $(PINNED) $(PNR) flow/views.tcl)
	@for corner in $(VIEW_CORNERS); do \
		$(ECO_VIEW_ENV) VIEW_CORNER=$$corner $(PINNED) $(PNR) flow/timing_model.tcl > build/eco/views/timing_model_$$corner.log 2>&1 || \
			{ tail -20 build/eco/views/timing_model_$$corner.log; exit 1; }; \
		grep "timing model" build/eco/views/timing_model_$$corner.log; \
	done

# Count the instances that the ECO touched, and compare the macros and supply wiring with the base
eco-check: build/eco/$(DESIGN).def scripts/eco_changes.py scripts/eco_frozen.py
	python3 scripts/eco_changes.py $(ECO_BASE_DEF) $< --limit $(ECO_TOUCH_LIMIT) --table build/eco/changes.txt
	python3 scripts/eco_frozen.py $(ECO_BASE_DEF) $<

# See each ECO check fail on a copy of the ECO broken where that check looks
eco-check-broken: build/eco/$(DESIGN).def scripts/eco_break.py scripts/eco_changes.py scripts/eco_frozen.py
	@mkdir -p build/eco/check
	@for case in sram:eco_frozen strap:eco_frozen resize:eco_changes; do \
		fault=$${case%%:*}; check=$${case##*:}; \
		python3 scripts/eco_break.py $< build/eco/check/broken_$$fault.def --fault $$fault || exit 1; \
		options=; if [ $$check = eco_changes ]; then options="--limit $(ECO_TOUCH_LIMIT)"; fi; \
		status=0; python3 scripts/$$check.py $(ECO_BASE_DEF) build/eco/check/broken_$$fault.def $$options \
			> build/eco/check/broken_$$fault.log 2>&1 || status=$$?; \
		grep "FAIL\|cannot run" build/eco/check/broken_$$fault.log; \
		if [ $$status -ne 1 ]; then echo "eco-check-broken: $$check ended with exit $$status on the ECO broken by '$$fault'"; exit 1; fi; \
		echo "eco-check-broken: $$check failed on the ECO broken by '$$fault', as it must"; \
	done

# Run one ECO round on the base at the ECO clock with the hold margin raised, so that it adds buffers, and
# count what it touched; the result is a trial and goes no further
ECO_TRIAL_HOLD_MARGIN := 0.15
.PHONY: eco-trial
eco-trial: $(ECO_BASE_DEF) eco/eco_round.tcl flow/extract.tcl eco/settings.tcl scripts/eco_changes.py $(FLOW_COMMON)
	$(call repair_rounds,build/eco_trial,build/route/$(DESIGN).odb,$(ECO_BASE_DEF),$(ECO_CORE_PERIOD),1,build/eco_trial/$(DESIGN),ECO_HOLD_MARGIN=$(ECO_TRIAL_HOLD_MARGIN))
	python3 scripts/eco_changes.py $(ECO_BASE_DEF) build/eco_trial/$(DESIGN).def --limit $(ECO_TOUCH_LIMIT) \
		--table build/eco_trial/changes.txt

# Run the trial again with decap in every plain site of six or more, so that the new cells can only land
# on decap, and see the round clear decap under them and route clean
.PHONY: eco-trial-dense
eco-trial-dense: $(ECO_BASE_DEF) eco/trial_decap.tcl eco/eco_round.tcl flow/extract.tcl eco/settings.tcl \
	scripts/eco_changes.py $(FLOW_COMMON)
	@mkdir -p build/eco_dense
	TRIAL_START_DB=build/route/$(DESIGN).odb TRIAL_OUT_PREFIX=build/eco_dense/start $(PINNED) $(PNR) \
		eco/trial_decap.tcl > build/eco_dense/trial_decap.log 2>&1 || { tail -20 build/eco_dense/trial_decap.log; exit 1; }
	@grep "trial decap:" build/eco_dense/trial_decap.log
	$(call repair_rounds,build/eco_dense/rounds,build/eco_dense/start.odb,build/eco_dense/start.def,$(ECO_CORE_PERIOD),1,build/eco_dense/$(DESIGN),ECO_HOLD_MARGIN=$(ECO_TRIAL_HOLD_MARGIN))
	python3 scripts/eco_changes.py $(ECO_BASE_DEF) build/eco_dense/$(DESIGN).def --limit $(ECO_TOUCH_LIMIT) \
		--table build/eco_dense/changes.txt
	@cleared=$$(sed -n 's/^eco round 1: .* \([0-9]*\) decap cells cleared.*/\1/p' build/eco_dense/rounds/rounds.txt); \
	if [ -z "$$cleared" ] || [ "$$cleared" -eq 0 ]; then \
		echo "eco-trial-dense: the round cleared no decap, so the clearing was not exercised"; exit 1; fi; \
	echo "eco-trial-dense: the round cleared $$cleared decap cells under its new cells and routed clean"

# Gather the views and the sign-off reports of the three revisions, each from a sign-off of its own layout
handoff: gds views eco metal-eco
	python3 scripts/eco_handoff.py --def $(ECO_BASE_DEF) --gds build/gds/$(DESIGN).gds --views build/views \
		--signoff build/signoff/$(DESIGN) --out build/handoff/base
	python3 scripts/eco_handoff.py --def build/eco/$(DESIGN).def --gds build/eco/$(DESIGN).gds --views build/eco/views \
		--signoff build/signoff/$(DESIGN)_eco --out build/handoff/eco
	python3 scripts/eco_handoff.py --def $(METAL_DEF) --gds build/metal_eco/$(DESIGN).gds --views build/metal_eco/views \
		--signoff build/signoff/$(DESIGN)_metal_eco --out build/handoff/metal_eco

# Version 2 for the metal-only revision: copies of the released RTL, model and bench with the patches of
# eco/metal applied, which design_metal_eco.json names
METAL_DESIGN := design_metal_eco.json
METAL_SOURCE := build/metal_eco/src
METAL_PATCHES := eco/metal/rtl.patch eco/metal/model.patch eco/metal/bench.patch
METAL_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_SIGNOFF_CONFIG := signoff/$(DESIGN)_metal_eco.toml

.PHONY: metal-sources test-metal

metal-sources: $(METAL_SOURCE)/stamp

$(METAL_SOURCE)/stamp: $(RTL_FILES) tb/keighley_trc_tb.sv model/trc_model.sv $(METAL_PATCHES) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
	@if cmp -s $@.new $@ && [ -f $(METAL_SOURCE)/rtl/trc_regs.v ]; then rm $@.new; else \
		rm -rf $(METAL_SOURCE)/rtl $(METAL_SOURCE)/tb $(METAL_SOURCE)/model; \
		cp -r rtl tb model $(METAL_SOURCE)/ || exit 1; \
		for patch in $(METAL_PATCHES); do \
			echo "metal-sources: applying $$patch"; \
			patch -s -p1 -d $(METAL_SOURCE) --no-backup-if-mismatch < $$patch || exit 1; \
		done; \
		mv $@.new $@; \
	fi

$(METAL_RTL_FILES): $(METAL_SOURCE)/stamp

# Judge the version-2 RTL and its bench as the base's are judged, with the two other mutant draws
METAL_MUTANT_SEEDS := 2 3

test-metal: metal-sources
	signoff run $(METAL_SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff/test_metal -j 8
	@for seed in $(METAL_MUTANT_SEEDS); do \
		signoff run $(METAL_SIGNOFF_CONFIG) --only mutants --seed $$seed --out build/signoff/test_metal_seed$$seed -j 8 || exit 1; \
	done

# Synthesize version 2, the reference of the metal change and sign-off's netlist for its equivalence
METAL_SYNTH := build/metal_eco/synth/$(DESIGN).v

build/metal_eco/synth/stamp: $(METAL_SOURCE)/stamp tools/synth.tcl flow/settings.tcl $(SDC) $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(NUM_COMPARATORS))

$(METAL_SYNTH): build/metal_eco/synth/stamp
	@rm -rf build/metal_eco/synth/stages
	$(call run_stage,synth,SYNTH_DIR=build/metal_eco/synth RTL_FILES="$(METAL_RTL_FILES)" $(SYNTHESIZE))

# Prove the routed version-2 netlist equal to the version-2 RTL, from a reset of both clocks
METAL_NETLIST := build/metal_eco/$(DESIGN).v

.PHONY: equivalence-metal
equivalence-metal: build/metal_eco/equivalence/report.json

build/metal_eco/equivalence/stamp: $(METAL_SOURCE)/stamp $(METAL_NETLIST) $(METAL_SYNTH) tools/tools.mk flow/drop_ports.py FORCE
	$(call stamp,$(NUM_COMPARATORS))

build/metal_eco/equivalence/report.json: build/metal_eco/equivalence/stamp
	@rm -rf build/metal_eco/equivalence/in && mkdir -p build/metal_eco/equivalence/in
	$(REFERENCE) --findings build/metal_eco/equivalence/in/reference.findings -o build/metal_eco/equivalence/in/reference.v $(METAL_RTL_FILES)
	python3 flow/drop_ports.py $(METAL_NETLIST) build/metal_eco/equivalence/in/routed.v scan_out
	cp -r build/metal_eco/synth/stages build/metal_eco/equivalence/in/stages
	cp $(SLOW_LIB) build/metal_eco/equivalence/in/cells.lib
	cp $(SRAM_LIB) build/metal_eco/equivalence/in/sram.lib
	echo "$$EQUIVALENCE_ROUTED_JOB" > build/metal_eco/equivalence/job.yaml
	$(call run_stage,equivalence,(cd $$(realpath build/metal_eco/equivalence) && $(PROVE) job.yaml))

# Change the routed 83.2 MHz layout to version 2 in metal alone, on the spare cells named by the table
# The stage starts only from the 83.2 MHz layout of this stepping, whose digest runs/ keeps (make
# layout-digest writes it from the recorded build), so that the change is drawn over the base layers that
# the stepping fixed. The digests of releases 1.1 and 1.3 stay in runs/ as their record.
METAL_START_DEF := build/eco/$(DESIGN).def
METAL_DESCRIPTION := eco/metal/description.tsv
METAL_TABLE := build/metal_eco/connections.tsv
LAYOUT_DIGEST := runs/release-1.5-layouts.sha256
METAL_DEF := build/metal_eco/$(DESIGN).def

.PHONY: metal-eco layout-digest layout-digest-check layout-digest-broken metal-digest-broken metal-eco-check \
	metal-eco-check-broken equivalence-metal-broken netlist-digest netlist-digest-check netlist-digest-broken

# Compare a file with its line in a digest file: $(call check_digest,DIGESTS,FILE,NAME)
# NAME is the path that the digest file gives, which a broken copy stands in for.
define check_digest
	expected=$$(awk '!/^#/ && $$2 == "$(3)" {print $$1}' $(1)); \
	actual=$$(sha256sum < $(2) | cut -d' ' -f1); \
	if [ -z "$$expected" ] || [ "$$expected" != "$$actual" ]; then \
		echo "digest: FAIL $(2) is not $(3) of $(1) (sha256 $$actual, the file gives '$$expected')"; exit 1; \
	fi; \
	echo "digest: $(2) matches $(3) of $(1) (sha256 $$actual)"
endef
check_start_digest = $(call check_digest,$(LAYOUT_DIGEST),$(1),$(METAL_START_DEF))

# Write the table of the change for this stepping from its description by function
MAKE_TABLE = python3 eco/metal/make_table.py --synth build/synth/$(DESIGN).v --def $(METAL_START_DEF) \
	--lef $(CELL_LEF) --lef $(SRAM_LEF)

.PHONY: metal-table metal-table-broken
metal-table: $(METAL_TABLE)

$(METAL_TABLE): $(METAL_DESCRIPTION) build/synth/$(DESIGN).v $(METAL_START_DEF) $(SRAM_LEF) \
	eco/metal/make_table.py eco/metal/apply_connections.py scripts/scan_chains.py
	@mkdir -p $(@D)
	@$(call check_start_digest,$(METAL_START_DEF))
	$(MAKE_TABLE) $(METAL_DESCRIPTION) --out $@

# See the table fail on a pin named with another net, on a spare flop whose nearest cluster is on clk_core,
# and on a gate's pin named by its name
metal-table-broken: $(METAL_DESCRIPTION) build/synth/$(DESIGN).v $(METAL_START_DEF) $(SRAM_LEF) eco/metal/make_table.py
	@mkdir -p build/metal_eco/check
	sed 's/^nor2:wrap_old\(.*\)_4168_@/nor2:wrap_old\1_4175_@/' $< > build/metal_eco/check/other_net.tsv
	sed 's/^flop:wrapped_copy@[^ ]*/flop:wrapped_copy@u_buffer.status_wrapped$$_DFF_P_/' $< \
		> build/metal_eco/check/core_flop.tsv
	sed 's/=u_axi_slave._0790_/A1/' $< > build/metal_eco/check/pin_name.tsv
	@for name in other_net core_flop pin_name; do \
		if $(MAKE_TABLE) build/metal_eco/check/$$name.tsv --out build/metal_eco/check/$$name.out \
			> build/metal_eco/check/$$name.log 2>&1; then \
			echo "metal-table-broken: FAIL, a table was written from build/metal_eco/check/$$name.tsv"; exit 1; \
		fi; \
		grep "make_table: FAIL" build/metal_eco/check/$$name.log; \
	done
	@grep -q "Q is on synthesized net _4168_, not on _4175_" build/metal_eco/check/other_net.log || \
		{ echo "metal-table-broken: FAIL, other_net.tsv failed for another reason"; exit 1; }
	@grep -q "not from a clk_cfg leaf" build/metal_eco/check/core_flop.log || \
		{ echo "metal-table-broken: FAIL, core_flop.tsv failed for another reason"; exit 1; }
	@grep -q "is named by its pin" build/metal_eco/check/pin_name.log || \
		{ echo "metal-table-broken: FAIL, pin_name.tsv failed for another reason"; exit 1; }
	@echo "metal-table-broken: the table failed on the three broken descriptions, as it must"

# Write the digests of the two routed layouts from the recorded build
layout-digest:
	{ echo "# Generated by make layout-digest from the build of commit $$(git rev-parse --short HEAD)"; \
		sha256sum build/route/$(DESIGN).def $(METAL_START_DEF); } > $(LAYOUT_DIGEST)

# Hold both layouts of this build to the digests of the stepping
layout-digest-check:
	@$(call check_digest,$(LAYOUT_DIGEST),build/route/$(DESIGN).def,build/route/$(DESIGN).def)
	@$(call check_digest,$(LAYOUT_DIGEST),$(METAL_START_DEF),$(METAL_START_DEF))

# See the layout check fail on the base layout with one cell moved by one site
layout-digest-broken: build/route/$(DESIGN).def scripts/eco_break.py
	@mkdir -p build/check
	python3 scripts/eco_break.py $< build/check/moved_base_cell.def --fault cell
	@if ( $(call check_digest,$(LAYOUT_DIGEST),build/check/moved_base_cell.def,build/route/$(DESIGN).def) ) \
		> build/check/moved_base_cell.log 2>&1; then \
		cat build/check/moved_base_cell.log; echo "layout-digest-broken: the check passed a layout with a moved cell"; exit 1; \
	fi
	@cat build/check/moved_base_cell.log
	@echo "layout-digest-broken: the check failed on the layout with a moved cell, as it must"

# The synthesized netlist of release 1.5, whose packer holds the stop mode from arm; release 1.1's stays in
# runs/release-1.1-netlist.sha256 as its record
NETLIST_DIGEST := $(RELEASED_NETLIST_DIGEST)
NETLIST_DIGEST_FROM ?= .

# Write the netlist digest from a checkout (NETLIST_DIGEST_FROM, this one by default) whose synthesis has run
netlist-digest:
	{ echo "# Generated by make netlist-digest from the synthesis of commit $$(git -C $(NETLIST_DIGEST_FROM) rev-parse --short HEAD)"; \
		cd $(NETLIST_DIGEST_FROM) && sha256sum build/synth/$(DESIGN).v; } > $(NETLIST_DIGEST)

netlist-digest-check: build/synth/$(DESIGN).v
	@$(call check_digest,$(NETLIST_DIGEST),$<,build/synth/$(DESIGN).v)

# See the netlist check fail on a copy with one NAND gate a size larger
netlist-digest-broken: build/synth/$(DESIGN).v
	@mkdir -p build/check
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nand2_2 /' $< > build/check/changed_synth.v
	@! cmp -s $< build/check/changed_synth.v || { echo "netlist-digest-broken: the copy has no nand2_1 to change"; exit 1; }
	@if ( $(call check_digest,$(NETLIST_DIGEST),build/check/changed_synth.v,build/synth/$(DESIGN).v) ) \
		> build/check/changed_synth.log 2>&1; then \
		cat build/check/changed_synth.log; echo "netlist-digest-broken: the check passed a changed netlist"; exit 1; \
	fi
	@cat build/check/changed_synth.log
	@echo "netlist-digest-broken: the check failed on the changed netlist, as it must"

# The metal revision's routed DEF and the synthesized version-2 netlist of release 1.5; release 1.3's stay in
# runs/release-1.3-metal.sha256 as its record (keighley-trc plan, Release 1.4)
METAL_DIGEST := runs/release-1.5-metal.sha256
METAL_DIGEST_FROM ?= .

.PHONY: metal-release-digest metal-release-digest-check metal-release-digest-broken

# Write both digests from a checkout (METAL_DIGEST_FROM, this one by default) whose build has run
metal-release-digest:
	{ echo "# Generated by make metal-release-digest from the build of commit $$(git -C $(METAL_DIGEST_FROM) rev-parse --short HEAD)"; \
		cd $(METAL_DIGEST_FROM) && sha256sum $(METAL_DEF) $(METAL_SYNTH); } > $(METAL_DIGEST)

metal-release-digest-check: $(METAL_DEF) $(METAL_SYNTH)
	@$(call check_digest,$(METAL_DIGEST),$(METAL_DEF),$(METAL_DEF))
	@$(call check_digest,$(METAL_DIGEST),$(METAL_SYNTH),$(METAL_SYNTH))

# See the check fail on the metal layout with one cell moved by one site, and on the version-2 netlist with
# one NAND gate a size larger
metal-release-digest-broken: $(METAL_DEF) $(METAL_SYNTH) scripts/eco_break.py
	@mkdir -p build/check_metal
	python3 scripts/eco_break.py $(METAL_DEF) build/check_metal/moved_metal_cell.def --fault cell
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nand2_2 /' $(METAL_SYNTH) > build/check_metal/changed_synth_v2.v
	@! cmp -s $(METAL_SYNTH) build/check_metal/changed_synth_v2.v || { echo "metal-release-digest-broken: no nand2_1 to change"; exit 1; }
	@if ( $(call check_digest,$(METAL_DIGEST),build/check_metal/moved_metal_cell.def,$(METAL_DEF)) ) \
		> build/check_metal/moved_metal_cell.log 2>&1; then \
		cat build/check_metal/moved_metal_cell.log; echo "metal-release-digest-broken: the check passed a layout with a moved cell"; exit 1; \
	fi
	@cat build/check_metal/moved_metal_cell.log
	@echo "metal-release-digest-broken: the check failed on the metal layout with a moved cell, as it must"
	@if ( $(call check_digest,$(METAL_DIGEST),build/check_metal/changed_synth_v2.v,$(METAL_SYNTH)) ) \
		> build/check_metal/changed_synth_v2.log 2>&1; then \
		cat build/check_metal/changed_synth_v2.log; echo "metal-release-digest-broken: the check passed a changed netlist"; exit 1; \
	fi
	@cat build/check_metal/changed_synth_v2.log
	@echo "metal-release-digest-broken: the check failed on the changed version-2 netlist, as it must"

# See the start check fail on the layout with one cell moved by one site
metal-digest-broken: $(METAL_START_DEF) scripts/eco_break.py
	@mkdir -p build/metal_eco/check
	python3 scripts/eco_break.py $< build/metal_eco/check/moved_cell.def --fault cell
	@if ( $(call check_start_digest,build/metal_eco/check/moved_cell.def) ) > build/metal_eco/check/moved_cell.log 2>&1; then \
		cat build/metal_eco/check/moved_cell.log; echo "metal-digest-broken: the start check passed a layout with a moved cell"; exit 1; \
	fi
	@cat build/metal_eco/check/moved_cell.log
	@echo "metal-digest-broken: the start check failed on the layout with a moved cell, as it must"

build/metal_eco/stage/stamp: $(METAL_START_DEF) $(LAYOUT_DIGEST) $(METAL_TABLE) eco/metal/apply_connections.py \
	eco/metal/route_changes.tcl eco/metal/splice_routes.py $(METAL_OPTIONS) $(FLOW_COMMON) FORCE
	$(call stamp)

$(METAL_DEF): build/metal_eco/stage/stamp
	@$(call check_start_digest,$(METAL_START_DEF))
	python3 eco/metal/apply_connections.py $(METAL_START_DEF) $(METAL_TABLE) build/metal_eco/stage/connected.def \
		--lef $(CELL_LEF) --changed build/metal_eco/stage/changed_nets.txt --patches build/metal_eco/stage/patches.txt
	$(call run_stage,route,METAL_STAGE_DIR=build/metal_eco/stage $(PINNED) $(PNR) eco/metal/route_changes.tcl)
	python3 eco/metal/splice_routes.py $(METAL_START_DEF) build/metal_eco/stage/connected.def \
		build/metal_eco/stage/routed_changes.def build/metal_eco/stage/spliced.def \
		--changed build/metal_eco/stage/changed_nets.txt --released build/metal_eco/stage/released_nets.txt \
		--report build/metal_eco/rerouted.txt
	cp build/metal_eco/stage/spliced.def $@

# Write the database and the netlist of the changed layout
build/metal_eco/$(DESIGN).odb $(METAL_NETLIST): $(METAL_DEF) eco/metal/database.tcl $(METAL_OPTIONS)
	METAL_DEF=$< METAL_PREFIX=build/metal_eco/$(DESIGN) $(PINNED) $(PNR) eco/metal/database.tcl

# Time both modes at both corners on extracted parasitics, with no repair: the change closes with spares alone
build/metal_eco/timing/stamp: $(METAL_DEF) build/metal_eco/$(DESIGN).odb eco/eco_round.tcl eco/metal/timing_check.tcl \
	flow/extract.tcl eco/settings.tcl \
	$(FLOW_COMMON) FORCE
	$(call stamp,$(ECO_CORE_PERIOD))

build/metal_eco/timing/rounds.txt: build/metal_eco/timing/stamp eco/metal/timing_check.tcl
	$(call repair_rounds,build/metal_eco/timing,build/metal_eco/$(DESIGN).odb,$(METAL_DEF),$(ECO_CORE_PERIOD),0,build/metal_eco/timing/timed)
	$(call run_stage,timing_check,METAL_TIMING_DIR=build/metal_eco/timing METAL_DATABASE=build/metal_eco/$(DESIGN).odb \
		METAL_CHANGED_NETS=build/metal_eco/stage/changed_nets.txt $(PINNED) $(PNR) eco/metal/timing_check.tcl)

# Write the start database of the frozen check from the 83.2 MHz layout
build/metal_eco/start/stamp: $(METAL_START_DEF) eco/start_database.tcl flow/settings.tcl $(SRAM_LEF) FORCE
	$(call stamp)

build/metal_eco/start/$(DESIGN).odb: build/metal_eco/start/stamp
	$(call run_stage,start_database,START_DEF=$(METAL_START_DEF) START_DATABASE=$@ $(PINNED) $(OPENROAD) eco/start_database.tcl)

build/metal_eco/gds/stamp: $(METAL_DEF) flow/gds_merge.py $(SRAM_LEF) FORCE
	$(call stamp,$(GDS_CELLS))

build/metal_eco/$(DESIGN).gds: build/metal_eco/gds/stamp
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds_merge.py $(METAL_DEF) $@ --map $(LAYER_MAP) \
		$(addprefix --lef ,$(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) $(addprefix --cells ,$(GDS_CELLS)))

METAL_VIEW_ENV := VIEW_DIR=build/metal_eco/views VIEW_DATABASE=build/metal_eco/$(DESIGN).odb CLK_CORE_PERIOD=$(ECO_CORE_PERIOD)

build/metal_eco/views/stamp: $(METAL_DEF) build/metal_eco/$(DESIGN).odb flow/extract.tcl flow/views.tcl flow/timing_model.tcl \
	$(FLOW_COMMON) FORCE
	$(call stamp,$(ECO_CORE_PERIOD))

build/metal_eco/views/$(DESIGN).lef: build/metal_eco/views/stamp
	$(call run_stage,extract,EXTRACT_DEF=$(METAL_DEF) EXTRACT_PREFIX=build/metal_eco/views/$(DESIGN)_ \
		EXTRACT_CORNERS="$(VIEW_CORNERS)" $(PINNED) $(OPENROAD) flow/extract.tcl)
	$(call run_stage,views,$(METAL_VIEW_ENV) VIEW_THREADS=4 $(PINNED) $(PNR) flow/views.tcl)
	@for corner in $(VIEW_CORNERS); do \
		$(METAL_VIEW_ENV) VIEW_CORNER=$$corner $(PINNED) $(PNR) flow/timing_model.tcl > build/metal_eco/views/timing_model_$$corner.log 2>&1 || \
			{ tail -20 build/metal_eco/views/timing_model_$$corner.log; exit 1; }; \
		grep "timing model" build/metal_eco/views/timing_model_$$corner.log; \
	done

# Draw the changed nets over the cells around them
build/metal_eco/change.png: $(METAL_DEF) eco/metal/picture.tcl
	PICTURE_DEF=$< PICTURE_NETS=build/metal_eco/stage/changed_nets.txt PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) eco/metal/picture.tcl

# Count the spares in use by kind and cluster
build/metal_eco/spares.txt: $(METAL_TABLE) $(METAL_DEF) eco/metal/spare_table.py
	python3 eco/metal/spare_table.py $(METAL_TABLE) $(METAL_DEF) --out $@

metal-eco: $(METAL_DEF) $(METAL_NETLIST) build/metal_eco/timing/rounds.txt build/metal_eco/start/$(DESIGN).odb \
	build/metal_eco/$(DESIGN).gds build/metal_eco/views/$(DESIGN).lef build/metal_eco/change.png build/metal_eco/spares.txt \
	$(METAL_SYNTH)
	@grep "^eco round" build/metal_eco/timing/rounds.txt
	@tail -1 build/metal_eco/rerouted.txt
	@tail -1 build/metal_eco/spares.txt

# See the proof fail on the 83.2 MHz netlist of version 1, which lacks the change
equivalence-metal-broken: $(METAL_SOURCE)/stamp build/eco/$(DESIGN).v $(METAL_SYNTH)
	@rm -rf build/metal_eco/equivalence_broken && mkdir -p build/metal_eco/equivalence_broken/in
	cp build/metal_eco/equivalence/in/reference.v* build/metal_eco/equivalence_broken/in/ 2>/dev/null || \
		$(REFERENCE) --findings build/metal_eco/equivalence_broken/in/reference.findings \
			-o build/metal_eco/equivalence_broken/in/reference.v $(METAL_RTL_FILES)
	python3 flow/drop_ports.py build/eco/$(DESIGN).v build/metal_eco/equivalence_broken/in/routed.v scan_out
	cp -r build/metal_eco/synth/stages build/metal_eco/equivalence_broken/in/stages
	cp $(SLOW_LIB) build/metal_eco/equivalence_broken/in/cells.lib
	cp $(SRAM_LIB) build/metal_eco/equivalence_broken/in/sram.lib
	echo "$$EQUIVALENCE_ROUTED_JOB" > build/metal_eco/equivalence_broken/job.yaml
	@status=0; (cd build/metal_eco/equivalence_broken && $(PROVE) job.yaml) > build/metal_eco/equivalence_broken/prove.log 2>&1 || status=$$?; \
	$(PROVE_VERDICT) build/metal_eco/equivalence_broken/prove.log | cut -c1-200; \
	if ! $(PROVE_DIFFERS) build/metal_eco/equivalence_broken/prove.log; then \
		echo "equivalence-metal-broken: the proof did not find the version-1 netlist different (exit $$status)"; exit 1; fi; \
	echo "equivalence-metal-broken: the proof failed on the version-1 netlist, as it must"

# Compare the metal revision with the 83.2 MHz one: no instance added, resized or moved, macros and supply
# wiring unchanged, every layer below mcon the same, and the floorplan and scan targets with the table's
# spares in use
.PHONY: mask-compare mask-compare-broken check-floorplan-metal scan-check-metal used-spares-broken

metal-eco-check: $(METAL_DEF) scripts/eco_changes.py scripts/eco_frozen.py mask-compare check-floorplan-metal scan-check-metal
	python3 scripts/eco_changes.py $(METAL_START_DEF) $(METAL_DEF) --limit 0 --table build/metal_eco/changes.txt
	python3 scripts/eco_frozen.py $(METAL_START_DEF) $(METAL_DEF)

metal-eco-check-broken: mask-compare-broken used-spares-broken

mask-compare: build/eco/$(DESIGN).gds build/metal_eco/$(DESIGN).gds scripts/mask_compare.py
	@mkdir -p build/check_metal
	$(PYTHON_EXE) scripts/mask_compare.py build/eco/$(DESIGN).gds build/metal_eco/$(DESIGN).gds \
		--report build/check_metal/mask_compare.txt

# See the comparison fail on a copy of the 83.2 MHz GDS with one cell moved by one site
mask-compare-broken: build/eco/$(DESIGN).gds scripts/mask_compare.py scripts/gds_move_cell.py
	@mkdir -p build/check_metal
	$(PYTHON_EXE) scripts/gds_move_cell.py $< build/check_metal/moved.gds
	@status=0; $(PYTHON_EXE) scripts/mask_compare.py $< build/check_metal/moved.gds --report build/check_metal/moved.txt \
		> build/check_metal/moved.log 2>&1 || status=$$?; \
	grep "mask_compare: FAIL\|mask_compare: PASS" build/check_metal/moved.log; \
	if [ $$status -ne 1 ]; then echo "mask-compare-broken: the comparison ended with exit $$status on a moved cell"; exit 1; fi; \
	echo "mask-compare-broken: the comparison failed on the GDS with a moved cell, as it must"

USED_SPARE_TRACE = python3 scripts/scan_chains.py --top $(DESIGN) --cells $(CELL_PORTS) --cells $(SRAM_MODEL) \
	--clock clk_core --clock clk_cfg $(foreach pattern,$(SCAN_OFF_CHAIN),--off-chain '$(pattern)')

check-floorplan-metal: $(METAL_DEF) $(METAL_TABLE) scripts/check_floorplan.tcl
	CHECK_DEF=$(METAL_DEF) CHECK_USED_SPARES=$(METAL_TABLE) $(OPENROAD) scripts/check_floorplan.tcl

scan-check-metal: $(METAL_NETLIST) $(METAL_TABLE) scripts/scan_chains.py
	$(USED_SPARE_TRACE) $(METAL_NETLIST) --used-spares $(METAL_TABLE)

# See both checks fail on used spares that break their rules: $(call used_spare_case,NAME,COMMAND,MESSAGE)
define used_spare_case
	@status=0; $(2) > build/check_metal/$(1).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "used-spares-broken: $(1) passed"; exit 1; fi; \
	grep "$(3)" build/check_metal/$(1).log || { tail -5 build/check_metal/$(1).log; echo "used-spares-broken: $(1) missed '$(3)'"; exit 1; }; \
	echo "used-spares-broken: $(1) failed with exit $$status, as it must"
endef

used-spares-broken: build/route/$(DESIGN).def build/route/$(DESIGN).v build/stitch/$(DESIGN).def $(METAL_DEF) $(METAL_NETLIST) \
	$(METAL_TABLE) scripts/check_floorplan.tcl scripts/scan_chains.py scripts/break_floorplan.py scripts/break_netlist.py
	@mkdir -p build/check_metal
	printf 'spare_c000_flop D spare_lo_c000\n' > build/check_metal/off_chain.tsv
	printf 'spare_c001_nand2 A spare_lo_c001\n' > build/check_metal/other_spare.tsv
	printf 'spare_c000_flop D no_such_net\nspare_c999_inv A no_such_net\n' > build/check_metal/astray.tsv
	flop=$$(awk '$$1 ~ /^spare_c[0-9]+_flop$$/ {print $$1; exit}' $(METAL_TABLE)); \
		awk -v flop=$$flop '$$1 != flop' $(METAL_TABLE) > build/check_metal/without_flop.tsv
	python3 scripts/break_netlist.py build/route/$(DESIGN).v build/check_metal/broken.v
	python3 scripts/break_floorplan.py build/stitch/$(DESIGN).def build/check_metal/broken_spare_input.def --fault spare_input
	$(call used_spare_case,trace_off_chain,$(USED_SPARE_TRACE) build/route/$(DESIGN).v --used-spares build/check_metal/off_chain.tsv,spare_c000_flop is a used spare)
	$(call used_spare_case,check_off_chain,CHECK_DEF=build/route/$(DESIGN).def CHECK_USED_SPARES=build/check_metal/off_chain.tsv $(OPENROAD) scripts/check_floorplan.tcl,off the chains or off scan_en spare_c000_flop)
	$(call used_spare_case,trace_unnamed,$(USED_SPARE_TRACE) build/check_metal/broken.v --used-spares build/check_metal/other_spare.tsv,spare_c000_flop matches .* does not name it)
	$(call used_spare_case,check_unnamed,CHECK_DEF=build/check_metal/broken_spare_input.def CHECK_USED_SPARES=build/check_metal/other_spare.tsv $(OPENROAD) scripts/check_floorplan.tcl,take a signal spare_c000_nand2)
	$(call used_spare_case,trace_astray,$(USED_SPARE_TRACE) build/route/$(DESIGN).v --used-spares build/check_metal/astray.tsv,spare_c999_inv is a used spare)
	$(call used_spare_case,check_astray,CHECK_DEF=build/route/$(DESIGN).def CHECK_USED_SPARES=build/check_metal/astray.tsv $(OPENROAD) scripts/check_floorplan.tcl,2 pins not on their nets)
	$(call used_spare_case,trace_metal_unnamed,$(USED_SPARE_TRACE) $(METAL_NETLIST) --used-spares build/check_metal/without_flop.tsv,does not name it)
	$(call used_spare_case,check_metal_unnamed,CHECK_DEF=$(METAL_DEF) CHECK_USED_SPARES=build/check_metal/without_flop.tsv $(OPENROAD) scripts/check_floorplan.tcl,take a signal spare_c)

# The 100 MHz speed grade, keighley_trc_100mhz (keighley-trc plan, Release 1.4)
# The grade runs this Makefile in a workspace of its own, build/100mhz/work, whose build folder is the grade's
# own, build/100mhz, with the grade's design file, its settings (grade/100mhz/settings.tcl) and its clocks.
# It reads no metal description and keeps its best routed database when it misses timing.
GRADE := 100mhz
GRADE_NAME := $(DESIGN)_$(GRADE)
GRADE_DIR ?= build/$(GRADE)
GRADE_WORK := $(GRADE_DIR)/work
GRADE_DESIGN := design_$(GRADE).json
GRADE_CONFIG := signoff/$(GRADE_NAME).toml
GRADE_FILE ?= grade/$(GRADE)/settings.tcl
GRADE_SETTING = $(shell awk '$$1 == "set" && $$2 == "$(1)" {print $$3}' $(GRADE_FILE))
GRADE_LINKS := Makefile flow scripts eco tools constraints rtl model tb signoff grade design_metal_eco.json
GRADE_SIGNOFF := build/signoff/$(GRADE_NAME)
GRADE_MAKE = cd $(GRADE_WORK) && CLK_CORE_PERIOD=$(call GRADE_SETTING,grade_core_period) \
	CLK_CORE_SETUP_UNCERTAINTY=$(call GRADE_SETTING,grade_core_setup_uncertainty) \
	CLK_CFG_SETUP_UNCERTAINTY=$(call GRADE_SETTING,grade_cfg_setup_uncertainty) \
	$(MAKE) --no-print-directory GRADE_SETTINGS=$(GRADE_FILE) FLOW_METAL_DESCRIPTION= KEEP_MISSED=1 \
	BASE_CORE_PERIOD=$(call GRADE_SETTING,grade_core_period) POWER_RUN=../../signoff/$(GRADE_NAME)

.PHONY: grade-work grade grade-synth grade-place grade-path-groups grade-checks grade-compare grade-compare-broken grade-early \
	grade-signoff grade-record grade-handoff grade-power-breakdown

# Lay out the workspace: links to the project's files, the grade's design file, and its build folder, by
# absolute path, since build/ may itself be a link
grade-work:
	@mkdir -p $(GRADE_WORK)
	@for name in $(GRADE_LINKS); do ln -sfn $(CURDIR)/$$name $(GRADE_WORK)/$$name; done
	@ln -sfn $(CURDIR)/$(GRADE_DESIGN) $(GRADE_WORK)/design.json
	@ln -sfn "$$(realpath $(GRADE_DIR))" $(GRADE_WORK)/build

grade-synth: grade-work
	$(GRADE_MAKE) synth

grade-place: grade-work
	$(GRADE_MAKE) place

grade-path-groups: grade-work
	$(GRADE_MAKE) path-groups PATH_STAGE=$(PATH_STAGE)

# Build the grade to GDS and its views
grade: grade-work
	$(GRADE_MAKE) gds views

# The base's own checks on the grade: floorplan, pins and scan, the clocks at every corner, the shift through
# every chain, and the routed netlist's equivalence with the RTL
grade-checks: grade grade-compare grade-compare-broken
	$(GRADE_MAKE) check-floorplan check-floorplan-routed clock-report scan-shift equivalence-routed

# Compare the grade's pins, macros, outline and supply wiring with the 80 MHz base, and see the comparison
# fail on the grade with one pin moved
GRADE_COMPARE = python3 scripts/grade_compare.py build/route/$(DESIGN).def

grade-compare: build/route/$(DESIGN).def grade scripts/grade_compare.py
	$(GRADE_COMPARE) $(GRADE_DIR)/route/$(DESIGN).def

grade-compare-broken: build/route/$(DESIGN).def grade scripts/grade_compare.py scripts/eco_break.py
	@mkdir -p $(GRADE_DIR)/check
	python3 scripts/eco_break.py $(GRADE_DIR)/route/$(DESIGN).def $(GRADE_DIR)/check/moved_pin.def --fault pin
	@status=0; $(GRADE_COMPARE) $(GRADE_DIR)/check/moved_pin.def > $(GRADE_DIR)/check/moved_pin.log 2>&1 || status=$$?; \
	grep "grade_compare: FAIL\|grade_compare: PASS\|cannot run" $(GRADE_DIR)/check/moved_pin.log; \
	if [ $$status -ne 1 ]; then echo "grade-compare-broken: the comparison ended with exit $$status on a moved pin"; exit 1; fi; \
	echo "grade-compare-broken: the comparison failed on the grade with a moved pin, as it must"

# Judge the grade's constraints on its synthesized netlist
grade-early: grade-synth
	signoff run $(GRADE_CONFIG) --early $(GRADE_DIR)/synth/$(DESIGN).v --out $(GRADE_SIGNOFF)_early

# Sign the grade off. Under the release bars only when signoff/pending lists nothing of the grade; a grade
# with pending rows is signed off without them, and says so.
GRADE_PENDING = $(shell grep -c '^$(GRADE_NAME):' signoff/pending 2>/dev/null)
GRADE_FLAGS = $(if $(filter --release,$(SIGNOFF_FLAGS)),$(if $(filter-out 0,$(GRADE_PENDING)),,--release))

grade-signoff: grade
	@if [ -n "$(filter --release,$(SIGNOFF_FLAGS))" ] && [ "$(GRADE_PENDING)" != 0 ]; then \
		echo "grade-signoff: $(GRADE_NAME) has $(GRADE_PENDING) pending rows, so it is signed off without the release bars"; fi
	signoff run $(GRADE_CONFIG) $(GRADE_FLAGS)

grade-record: grade
	signoff run $(GRADE_CONFIG) --record

grade-power-breakdown: grade-work
	$(GRADE_MAKE) power-breakdown power-breakdown-broken

# The grade's routed DEF of release 1.5; release 1.4's stays in runs/release-1.4-grade.sha256 as its record
GRADE_DIGEST := runs/release-1.5-grade.sha256
GRADE_DIGEST_FROM ?= .
GRADE_DEF := $(GRADE_DIR)/route/$(DESIGN).def

.PHONY: grade-release-digest grade-release-digest-check grade-release-digest-broken

# Write the digest from a checkout (GRADE_DIGEST_FROM, this one by default) whose build has run
grade-release-digest:
	{ echo "# Generated by make grade-release-digest from the build of commit $$(git -C $(GRADE_DIGEST_FROM) rev-parse --short HEAD)"; \
		cd $(GRADE_DIGEST_FROM) && sha256sum $(GRADE_DEF); } > $(GRADE_DIGEST)

grade-release-digest-check: grade
	@$(call check_digest,$(GRADE_DIGEST),$(GRADE_DEF),$(GRADE_DEF))

# See the check fail on the grade's layout with one cell moved by one site
grade-release-digest-broken: grade scripts/eco_break.py
	@mkdir -p $(GRADE_DIR)/check
	python3 scripts/eco_break.py $(GRADE_DEF) $(GRADE_DIR)/check/moved_grade_cell.def --fault cell
	@if ( $(call check_digest,$(GRADE_DIGEST),$(GRADE_DIR)/check/moved_grade_cell.def,$(GRADE_DEF)) ) \
		> $(GRADE_DIR)/check/moved_grade_cell.log 2>&1; then \
		cat $(GRADE_DIR)/check/moved_grade_cell.log; echo "grade-release-digest-broken: the check passed a layout with a moved cell"; exit 1; \
	fi
	@cat $(GRADE_DIR)/check/moved_grade_cell.log
	@echo "grade-release-digest-broken: the check failed on the grade's layout with a moved cell, as it must"

# Gather the grade's hand-off views and reports from its sign-off
grade-handoff: grade
	python3 scripts/eco_handoff.py --def $(GRADE_DIR)/route/$(DESIGN).def --gds $(GRADE_DIR)/gds/$(DESIGN).gds \
		--views $(GRADE_DIR)/views --signoff $(GRADE_SIGNOFF) --out build/handoff/$(GRADE)

# The compact derivative, keighley_trc_compact (keighley-trc plan, Release 1.5)
# The derivative runs this Makefile in a workspace of its own, build/compact/work, whose build folder is its
# own, build/compact, with the base's design file and clocks and its own settings
# (derivative/compact/settings.tcl). It runs no synthesis: it lays out the base's netlist again, held to
# release 1.5's digest. It keeps its best routed database when it misses timing.
COMPACT := compact
COMPACT_NAME := $(DESIGN)_$(COMPACT)
COMPACT_DIR ?= build/$(COMPACT)
COMPACT_WORK := $(COMPACT_DIR)/work
COMPACT_CONFIG := signoff/$(COMPACT_NAME).toml
COMPACT_FILE ?= derivative/$(COMPACT)/settings.tcl
COMPACT_LINKS := Makefile flow scripts eco tools constraints rtl model tb signoff derivative runs design.json \
	design_metal_eco.json
COMPACT_SIGNOFF := build/signoff/$(COMPACT_NAME)
COMPACT_MAKE = cd $(COMPACT_WORK) && $(MAKE) --no-print-directory GRADE_SETTINGS=$(COMPACT_FILE) KEEP_MISSED=1 \
	NETLIST_FROM=$(CURDIR)/build/synth POWER_RUN=../../signoff/$(COMPACT_NAME) POWER_BASE=$(CURDIR)/build/power/breakdown.txt

.PHONY: compact-work compact compact-synth compact-floorplan compact-place compact-stitch compact-grt compact-route \
	compact-path-groups compact-track-budget compact-congestion compact-checks compact-compare compact-compare-broken compact-ci compact-signoff \
	compact-record compact-handoff compact-power-breakdown

# Lay out the workspace: links to the project's files and the derivative's build folder, by absolute path,
# since build/ may itself be a link
compact-work:
	@mkdir -p $(COMPACT_WORK)
	@for name in $(COMPACT_LINKS); do ln -sfn $(CURDIR)/$$name $(COMPACT_WORK)/$$name; done
	@ln -sfn "$$(realpath $(COMPACT_DIR))" $(COMPACT_WORK)/build

# Take the base's synthesized netlist
compact-synth: build/synth/$(DESIGN).v compact-work
	$(COMPACT_MAKE) synth

compact-floorplan: compact-synth
	$(COMPACT_MAKE) floorplan

compact-place: compact-synth
	$(COMPACT_MAKE) place

compact-stitch: compact-synth
	$(COMPACT_MAKE) stitch

compact-grt: compact-synth
	$(COMPACT_MAKE) grt

compact-route: compact-synth
	$(COMPACT_MAKE) route

compact-path-groups: compact-synth
	$(COMPACT_MAKE) path-groups PATH_STAGE=$(PATH_STAGE)

# Build the derivative to GDS and its views
compact: compact-synth
	$(COMPACT_MAKE) gds views

# Continuous integration: the derivative through scan stitching, its floorplan check and the check's failure
# on a broken floorplan, and sign-off's early check on the stitched DEF
compact-ci: compact-stitch
	$(COMPACT_MAKE) check-floorplan check-floorplan-broken
	signoff run $(COMPACT_CONFIG) --early $(COMPACT_DIR)/stitch/$(DESIGN).def --out $(COMPACT_SIGNOFF)_early

# The base's own checks on the derivative: floorplan, pins and scan against its own targets, the clocks at
# every corner, the shift through every chain, the routed netlist's equivalence with the RTL and the decap,
# and its comparison with the base
compact-checks: compact compact-compare compact-compare-broken
	$(COMPACT_MAKE) check-floorplan check-floorplan-routed check-floorplan-broken clock-report scan-shift \
		equivalence-routed decap-report

# Compare the derivative's ports, pin edges, layers and order, macro masters and count, and each macro's bank
# and slice against its row and column with the base, and see the comparison fail on a pin moved to another
# edge and on two macros swapped
COMPACT_COMPARE = python3 scripts/compact_compare.py build/route/$(DESIGN).def --settings $(COMPACT_FILE)

compact-compare: build/route/$(DESIGN).def compact scripts/compact_compare.py
	$(COMPACT_COMPARE) $(COMPACT_DIR)/route/$(DESIGN).def

compact-compare-broken: build/route/$(DESIGN).def compact scripts/compact_compare.py scripts/break_floorplan.py
	@mkdir -p $(COMPACT_DIR)/check
	@for fault in edge swap; do \
		python3 scripts/break_floorplan.py $(COMPACT_DIR)/route/$(DESIGN).def $(COMPACT_DIR)/check/compare_$$fault.def \
			--fault $$fault || exit 1; \
		status=0; $(COMPACT_COMPARE) $(COMPACT_DIR)/check/compare_$$fault.def > $(COMPACT_DIR)/check/compare_$$fault.log 2>&1 || status=$$?; \
		grep "compact_compare: FAIL\|compact_compare: PASS\|cannot run" $(COMPACT_DIR)/check/compare_$$fault.log; \
		if [ $$status -ne 1 ]; then echo "compact-compare-broken: the comparison ended with exit $$status on '$$fault'"; exit 1; fi; \
		echo "compact-compare-broken: the comparison failed on the derivative broken by '$$fault', as it must"; \
	done

# Count the tracks free across the inner column's west edge by layer, against the nets that cross it
compact-track-budget: scripts/track_budget.py
	python3 scripts/track_budget.py $(COMPACT_DIR)/$(PATH_STAGE)/$(DESIGN).def $(addprefix --lef ,$(TECH_LEF) $(CELL_LEF)) \
		--lef $(COMPACT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef | tee $(COMPACT_DIR)/$(PATH_STAGE)/track_budget.txt

# Draw the routing congestion of the derivative's placement, with its values by gcell
compact-congestion: compact-place scripts/congestion_map.tcl
	cd $(COMPACT_WORK) && MAP_DEF=build/place/$(DESIGN).def MAP_FILE=build/place/congestion.png \
		MAP_CSV=build/place/congestion.csv QT_QPA_PLATFORM=offscreen $(OPENROAD) scripts/congestion_map.tcl

# Sign the derivative off. Under the release bars only when signoff/pending lists nothing of it; with pending
# rows it is signed off without them, and says so.
COMPACT_PENDING = $(shell grep -c '^$(COMPACT_NAME):' signoff/pending 2>/dev/null)
COMPACT_FLAGS = $(if $(filter --release,$(SIGNOFF_FLAGS)),$(if $(filter-out 0,$(COMPACT_PENDING)),,--release))

compact-signoff: compact
	@if [ -n "$(filter --release,$(SIGNOFF_FLAGS))" ] && [ "$(COMPACT_PENDING)" != 0 ]; then \
		echo "compact-signoff: $(COMPACT_NAME) has $(COMPACT_PENDING) pending rows, so it is signed off without the release bars"; fi
	signoff run $(COMPACT_CONFIG) $(COMPACT_FLAGS)

compact-record: compact
	signoff run $(COMPACT_CONFIG) --record

compact-power-breakdown: compact-work
	$(COMPACT_MAKE) power-breakdown power-breakdown-broken

# Gather the derivative's hand-off views and reports from its sign-off
compact-handoff: compact
	python3 scripts/eco_handoff.py --def $(COMPACT_DIR)/route/$(DESIGN).def --gds $(COMPACT_DIR)/gds/$(DESIGN).gds \
		--views $(COMPACT_DIR)/views --signoff $(COMPACT_SIGNOFF) --out build/handoff/$(COMPACT)
