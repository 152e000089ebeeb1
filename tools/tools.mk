# keighley-trc tools

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
POPPY ?= poppy

# Synthesis: SYNTH_DIR, RTL_FILES and NUM_COMPARATORS come from the environment
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Place and route: one stage script, exiting at its end
PNR = $(LAYPNR) -no_init -no_splash -exit

# Equivalence: the RTL as a word-level reference without the scan outputs, and a job file
REFERENCE = $(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(SRAM_LIB) \
	$(if $(NUM_COMPARATORS),-G NUM_COMPARATORS=$(NUM_COMPARATORS)) --remove-port scan_out

define EQCHECK_JOB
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
export EQCHECK_JOB
