# keighley-trc tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis: SYNTH_DIR, RTL_FILES and NUM_COMPARATORS come from the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Place and route: one stage script, exiting at its end, with the options of laypnr's own
PNR = $(LAYPNR) -no_init -no_splash -exit
export PNR_OPTIONS := tools/pnr_options.tcl
export METAL_OPTIONS := tools/metal_options.tcl

# Equivalence: the RTL as a word-level reference without the scan outputs, and a job file
REFERENCE = $(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	$(if $(NUM_COMPARATORS),-G NUM_COMPARATORS=$(NUM_COMPARATORS)) --remove-port scan_out

# Prove a netlist against the reference with a job file; read the verdict from its log, and whether it found
# the designs different
PROVE = $(EQCHECK) --config
PROVE_VERDICT = grep "Verdict:"
PROVE_DIFFERS = grep -q "Verdict: NOT-EQUIVALENT"

define EQUIVALENCE_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/placed.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 3600
threads: 4
report_json: 'report.json'
endef
export EQUIVALENCE_JOB

# The routed netlist holds copies of the SRAM write gates and spare flops that no port shows, so its
# registers are compared from a reset held for 6 rounds of both clocks
define EQUIVALENCE_ROUTED_JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/routed.v', 'in/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: ['in/cells.lib', 'in/sram.lib']
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core', 'clk_cfg']
control_rule: off
constants: {scan_en: 0}
reset: {rst_core_n: 0, rst_cfg_n: 0}
reset_cycles: 6
settle_on: each_clock
hints: ['in/stages']
budget_wall_s: 3600
threads: 4
report_json: 'report.json'
endef
export EQUIVALENCE_ROUTED_JOB

# Simulation in four states, where every register and SRAM word starts at X, with the kit's cell models
# and the project's SRAM model read as libraries in their functional form
SIMULATE = $(POPPY) sim --threads 4 --build-threads 4 --timescale 1ns/1ps -DFUNCTIONAL \
	$(addprefix -v ,$(CELL_MODELS) $(SRAM_MODEL))

# Reset bench on the RTL, one run a case: $(call XCHECK,CASE)
XCHECK = $(SIMULATE) -DUNIT_DELAY= $(RTL_FILES) tb/reset_xcheck_tb.sv --top reset_xcheck_tb --seed 1 \
	+reset_case=$(1)

# Shift bench on a netlist, the flops' outputs delayed by 1 ns: $(call SCAN_SHIFT,NETLIST)
SCAN_SHIFT = $(SIMULATE) -DUNIT_DELAY=\#1 -nospecify $(1) build/scan_shift/scan_shift_tb.sv \
	--top scan_shift_tb --seed 1
