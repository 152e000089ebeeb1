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
FLOW_COMMON := flow/settings.tcl flow/common.tcl $(SDC) $(SRAM_LIB)
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
OPENROAD := openroad -no_init -threads 4 -exit

export NUM_COMPARATORS

.DELETE_ON_ERROR:
.PHONY: test ci synth floorplan scan place check-floorplan check-floorplan-broken eqcheck early ci-flow clean-flow FORCE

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
	@start=$$(date +%s); set -o pipefail; $(2) 2>&1 | tee $(@D)/$(1).log; \
	echo "$(1): done in $$(( $$(date +%s) - start )) s" | tee -a $(@D)/$(1).log
endef

# Copy the SRAM view with a reachable pin slew limit
build/lib/stamp: $(SRAM_SOURCE) flow/sram_liberty.py FORCE
	$(call stamp,$(SRAM_PIN_SLEW))

$(SRAM_LIB): build/lib/stamp
	python3 flow/sram_liberty.py $(SRAM_SOURCE) $@ $(SRAM_PIN_SLEW)

# Synthesize and count the cells by module
synth: build/synth/$(DESIGN).v

build/synth/stamp: $(RTL_FILES) tools/synth.tcl flow/settings.tcl $(SDC) $(SRAM_LIB) FORCE
	$(call stamp,$(NUM_COMPARATORS))

build/synth/$(DESIGN).v: build/synth/stamp
	@rm -rf build/synth/stages
	$(call run_stage,synth,SYNTH_DIR=build/synth RTL_FILES="$(RTL_FILES)" $(SYNTHESIZE))
	python3 scripts/cell_counts.py build/synth/cells_by_module.txt | tee build/synth/cell_counts.txt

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

# Hold the placed design to the floorplan and scan targets, and see the check fail on a broken copy
check-floorplan: build/place/$(DESIGN).def
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-broken: build/place/$(DESIGN).def
	@mkdir -p build/check
	python3 scripts/break_floorplan.py $< build/check/broken.def
	@if CHECK_DEF=build/check/broken.def $(OPENROAD) scripts/check_floorplan.tcl; then \
		echo "check-floorplan-broken: the check passed a broken floorplan"; exit 1; \
	else echo "check-floorplan-broken: the check failed on the broken floorplan, as it must"; fi

# Prove the placed netlist equal to the RTL with scan held off
eqcheck: build/eqcheck/report.json

build/eqcheck/stamp: $(RTL_FILES) build/place/$(DESIGN).def build/synth/$(DESIGN).v tools/tools.mk flow/drop_ports.py FORCE
	$(call stamp,$(NUM_COMPARATORS))

build/eqcheck/report.json: build/eqcheck/stamp
	@rm -rf build/eqcheck/in && mkdir -p build/eqcheck/in
	$(REFERENCE) --findings build/eqcheck/in/reference.findings -o build/eqcheck/in/reference.v $(RTL_FILES)
	python3 flow/drop_ports.py build/place/$(DESIGN).v build/eqcheck/in/placed.v scan_out
	cp -r build/synth/stages build/eqcheck/in/stages
	cp $(SLOW_LIB) build/eqcheck/in/cells.lib
	cp $(SRAM_LIB) build/eqcheck/in/sram.lib
	echo "$$EQCHECK_JOB" > build/eqcheck/job.yaml
	$(call run_stage,eqcheck,(cd $$(realpath build/eqcheck) && $(EQCHECK) --config job.yaml))

# Judge the constraints and taps before routing by sign-off
early: build/place/$(DESIGN).def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Run synthesis through placement with every check, from a clean checkout
ci-flow: place check-floorplan check-floorplan-broken eqcheck early

# Judge the RTL and testbench by sign-off: lock, design, bench, coverage and mutants
TEST_CHECKS := lock,design,bench,coverage,mutants

test:
	signoff run $(SIGNOFF_CONFIG) --only $(TEST_CHECKS) --out build/signoff/test -j 8

# Everything that continuous integration runs
ci: test ci-flow

# Remove the flow's results
clean-flow:
	rm -rf build/lib build/synth build/floorplan build/scan build/place build/check build/eqcheck
